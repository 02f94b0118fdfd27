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
set m7_spacing [expr {$::env(PDN_M7_PITCH) / 2.0 - $::env(PDN_M7_WIDTH)}]
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $m7_spacing \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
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
# The top's M8 straps run east-west at a fixed pitch and cross every M7 strap of their net, so each
# crossing is a feed point for static IR analysis.
set file [open $reports/ir_sources.toml w]
foreach {net first} [list VDD $::env(PDN_TOP_M8_VDD) VSS $::env(PDN_TOP_M8_VSS)] {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      for {set y $first} {$y <= [um [$box yMax]]} {set y [expr {$y + $::env(PDN_TOP_M8_PITCH)}]} {
        if {$y >= [um [$box yMin]]} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M8 crossing on the $net M7 straps"
  }
  puts $file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $points] feed points"
}
close $file

write_db $build/3_pdn.odb
