source flow/common.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the block's supply pins. M5 runs
# over the macros as well, where it crosses their M4 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)

# The M7 straps are the supply pins. Each net has its own set at the full pitch, and the VDD set is
# centred on the core so that a VDD strap stands near both the west and the east edge: in r08 the last
# VDD strap was 9 um from the east edge, and the block's worst VDD drop sat in that corner.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_width [expr {[um [$core xMax]] - $core_x0}]
set m7_pitch $::env(PDN_M7_PITCH)
set m7_vdd [expr {($core_width - $m7_pitch * floor($core_width / $m7_pitch)) / 2.0}]
set m7_vdd [expr {max($m7_vdd, $::env(PDN_M7_WIDTH))}]
set m7_vss [expr {$m7_vdd + $m7_pitch / 2.0}]
add_pdn_stripe -grid core -layer M7 -nets VDD -width $::env(PDN_M7_WIDTH) -pitch $m7_pitch -offset $m7_vdd
add_pdn_stripe -grid core -layer M7 -nets VSS -width $::env(PDN_M7_WIDTH) -pitch $m7_pitch -offset $m7_vss
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rule deck wants 45 nm between V6 cuts, and the default array puts them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)

# MACRO GRID
set masters [lsort -unique [lmap inst [dict values [find_macros]] { [$inst getMaster] getName }]]
set halo $::env(FLOORPLAN_SIDE_HALO)
define_pdn_grid -name macros -macro -cells $masters -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# FEED POINTS
# The top's M8 straps run east-west, one VDD and one VSS every PDN_TOP_M8_PITCH, VDD centred on the
# core's height so that a VDD strap lies near both the south and the north edge. Every crossing of an
# M8 strap with an M7 strap of its net is a feed point for static IR analysis. The positions are in
# block coordinates, and the top must provide exactly these straps (doc/integration.rst).
set core_y0 [um [$core yMin]]
set core_height [expr {[um [$core yMax]] - $core_y0}]
set m8_pitch $::env(PDN_TOP_M8_PITCH)
set m8_vdd [expr {$core_y0 + ($core_height - $m8_pitch * floor($core_height / $m8_pitch)) / 2.0}]
set m8_vss [expr {$m8_vdd + $m8_pitch / 2.0}]
set file [open $reports/ir_sources.toml w]
set straps [open $reports/top_straps.txt w]
foreach {net first} [list VDD $m8_vdd VSS $m8_vss] {
  set points {}
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      for {set y $first} {$y <= [um [$box yMax]]} {set y [expr {$y + $m8_pitch}]} {
        if {$y >= [um [$box yMin]]} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
          dict set rows [format %.3f $y] 1
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M8 crossing on the $net M7 straps"
  }
  puts $file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts $straps [format "%s: M8 straps at y = %.3f + %.3f k um, %d straps, %d feed points" $net $first $m8_pitch \
    [dict size $rows] [llength $points]]
  puts "$net: [llength $points] feed points"
}
close $file
close $straps

write_db $build/3_pdn.odb
