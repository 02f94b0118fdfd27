source flow/common.tcl

read_lefs
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]

# OUTLINE
# The core holds the synthesised cells and the macros at the starting utilization, as a 1.5:1 rectangle
# of whole row pairs, so that the rails alternate evenly from the south edge.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_pair 0.54
set site 0.054
if {$::env(FLOORPLAN_CORE_WIDTH) ne "" && $::env(FLOORPLAN_CORE_HEIGHT) ne ""} {
  # Since the RTL freeze the outline is fixed at the one that the frozen netlist gave (runs/rtl_freeze.rst),
  # whose die area is a sign-off goal, and later netlists fill it at their own utilization.
  set width $::env(FLOORPLAN_CORE_WIDTH)
  set height $::env(FLOORPLAN_CORE_HEIGHT)
  if {abs($height / $row_pair - round($height / $row_pair)) > 1e-6 || abs($width / $site - round($width / $site)) > 1e-6} {
    error "fixed core $width x $height um is not a whole number of row pairs and sites"
  }
  if {($cell_area + $macro_area) / ($width * $height) > $::env(FLOORPLAN_MAX_UTILIZATION)} {
    error "the netlist fills the fixed core to more than $::env(FLOORPLAN_MAX_UTILIZATION)"
  }
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
  set height [expr {$row_pair * round(sqrt($core_area / $::env(FLOORPLAN_ASPECT)) / $row_pair)}]
  set width [expr {$site * round($core_area / $height / $site)}]
}

# The die adds a margin of whole rows and sites, so that the outer rails and their vias lie inside it.
set margin $::env(FLOORPLAN_CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"
source $platform/openRoad/make_tracks.tcl

# MACROS
# One row on the south edge, the snapshot pairs facing each other across their channels and u_pmat
# facing the central channel, where the RLS lane and the interpolator sit. Width beyond the row goes
# to equal gaps at the west and east ends, where the basis unit and the output stage can reach down,
# as long as each gap comes to the 14 um that tap rows need. Otherwise the row spreads to both edges
# and the central channel takes the rest.
set macros [find_macros]
set pair $::env(FLOORPLAN_PAIR_CHANNEL)
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [macro_size [dict get $macros u_snap0]] snap_width snap_height
lassign [macro_size [dict get $macros u_pmat]] pmat_width pmat_height
lassign [macro_size [dict get $macros u_csnap]] csnap_width csnap_height

set central $::env(FLOORPLAN_CENTRAL)
set row [expr {4 * $snap_width + $pmat_width + 2 * $pair + $central}]
set spare [expr {$width - $row}]
if {$spare < 0} {
  error "the macro row needs [format %.2f $row] um and the core is [format %.2f $width] um wide"
}
if {$spare >= 2 * $::env(FLOORPLAN_EDGE_GAP)} {
  set end_gap [expr {$site * floor($spare / 2.0 / $site)}]
} else {
  set end_gap 0.0
  set central [expr {$central + $spare}]
}
set x(u_snap0) [expr {$margin + $end_gap}]
set x(u_snap1) [expr {$x(u_snap0) + $snap_width + $pair}]
set x(u_pmat) [expr {$x(u_snap1) + $snap_width + $central}]
set x(u_csnap) $x(u_pmat)
set x(u_snap2) [expr {$x(u_pmat) + $pmat_width}]
set x(u_snap3) [expr {$x(u_snap2) + $snap_width + $pair}]

# The macros' pins are M4 shapes on their west edges. Each row stands at the lowest height at or above
# the core edge at which its masters' pins lie on M4 tracks: the detailed router reaches a pin between
# two tracks only by a jog, and at the core edge (1.080 um) eleven pins of u_snap3 had none (DRT-0255).
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] m4_origin - m4_pitch
proc pin_offsets {master layer} {
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend offsets [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  return $offsets
}
proc on_track {y master} {
  global m4 m4_origin m4_pitch
  set offsets [pin_offsets $master $m4]
  if {$offsets eq {}} {
    error "[$master getName] has no M4 signal pins"
  }
  set snapped [expr {$y + ($m4_pitch - ($y + [lindex $offsets 0] - $m4_origin) % $m4_pitch) % $m4_pitch}]
  foreach offset $offsets {
    if {($snapped + $offset - $m4_origin) % $m4_pitch != 0} {
      error "[$master getName]: not every M4 pin lies on the track grid at one height"
    }
  }
  return $snapped
}
set dbu [$block getDbUnitsPerMicron]
set base [expr {round($margin * $dbu)}]
foreach role {u_snap0 u_snap1 u_snap2 u_snap3 u_pmat} {
  set base [expr {max($base, [on_track $base [[dict get $macros $role] getMaster]])}]
}
foreach role {u_snap0 u_snap1 u_snap2 u_snap3 u_pmat} {
  set y($role) [expr {double($base) / $dbu}]
}
# u_csnap's lowest pin lies on its bottom edge, and abutted it stood at zero spacing to u_pmat's M4
# obstruction (a Metal Spacing violation that the router could not clear). It stands one M4 track
# pitch above u_pmat.
set csnap_base [on_track [expr {$base + round($pmat_height * $dbu) + $m4_pitch}] [[dict get $macros u_csnap] getMaster]]
if {$csnap_base != $base + round($pmat_height * $dbu) + $m4_pitch} {
  error "u_csnap's pins miss the M4 tracks one pitch above u_pmat"
}
set y(u_csnap) [expr {double($csnap_base) / $dbu}]

# Pins are on the west edge of each master, so MY turns them east.
set orient(u_snap0) MY
set orient(u_snap1) R0
set orient(u_pmat) R0
set orient(u_csnap) R0
set orient(u_snap2) MY
set orient(u_snap3) R0
dict for {role inst} $macros {
  place_macro -macro_name [$inst getName] -location [list $x($role) $y($role)] -orientation $orient($role) -exact
  $inst setPlacementStatus FIRM
}

# ROWS, TAPS AND HALOS
# Rows stop short of the macros' sides by the pin halo, which keeps the pin edges free for access, and
# short of their tops by a smaller halo. A soft blockage beyond each pin halo keeps the logic away in
# global placement and leaves room for the hold buffers that every macro input needs.
set pin_halo $::env(FLOORPLAN_PIN_HALO)
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_$::env(VT_BASE) -endcap_master TAPCELL_ASAP7_75t_$::env(VT_BASE) \
  -halo_width_x $pin_halo -halo_width_y $::env(FLOORPLAN_SIDE_HALO)

set zone $::env(FLOORPLAN_BUFFER_ZONE)
set pin_edges {}
foreach role {u_snap0 u_snap1 u_snap2 u_snap3} {
  lassign [macro_size [dict get $macros $role]] w h
  set east [expr {$orient($role) eq "MY"}]
  lappend pin_edges [list [expr {$east ? $x($role) + $w : $x($role)}] [expr {$east ? 1 : -1}] $h]
}
lappend pin_edges [list $x(u_pmat) -1 [expr {$pmat_height + $csnap_height}]]
foreach edge $pin_edges {
  lassign $edge edge_x side top
  set near [expr {$edge_x + $side * $pin_halo}]
  set far [expr {$near + $side * $zone}]
  create_blockage -soft -region [list [expr {min($near, $far)}] $margin [expr {max($near, $far)}] [expr {$margin + $top}]]
}

# PINS
# Each bus goes in bit order, its valid first, at four tracks a pin, and the groups of an edge are centred
# on the free part of it. West and east pins stand north of the macros that touch those edges, and the
# south edge has none. The core clock comes in at the middle of the north edge.
set sides {
  left   {ref_a_valid ref_a_data ref_b_valid ref_b_data ul_valid ul_data}
  right  {cln_valid cln_data scan_en scan_in scan_out}
  top    {evt_valid evt_data evt_done evt_hit core_rst_n core_clk ahb_hclk ahb_hresetn ahb_hsel ahb_htrans
          ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata}
}
set bits {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> bus - bit
  dict lappend bits $bus [list [expr {$bit eq "" ? 0 : $bit}] $name]
}
set placed {}
foreach bus [dict keys $bits] {
  if {![string match "*$bus*" $sides]} {
    error "port $bus has no edge in the floorplan"
  }
}
set macro_top [expr {max($snap_height, $pmat_height + $csnap_height)}]
set pin_floor [expr {$y(u_pmat) + $macro_top + $pin_halo}]
set track 0.048
suppress_message PPL 70
set step [expr {4 * $track}]
set gap [expr {4 * $step}]
dict for {side buses} $sides {
  set names {}
  foreach bus $buses {
    foreach member [lsort -integer -index 0 [dict get $bits $bus]] {
      lappend names [lindex $member 1]
    }
    lappend names ""
  }
  set length [expr {($step * ([llength $names] - [llength $buses])) + $gap * ([llength $buses] - 1)}]
  if {$side eq "top"} {
    set low $margin
    set high [expr {$die_width - $margin}]
    set layer $::env(FLOORPLAN_PIN_LAYER_V)
  } else {
    set low $pin_floor
    set high [expr {$die_height - $margin}]
    set layer $::env(FLOORPLAN_PIN_LAYER_H)
  }
  if {$length > $high - $low} {
    error "the $side pins need [format %.1f $length] um and the edge has [format %.1f [expr {$high - $low}]]"
  }
  set at [expr {$track * floor((($low + $high - $length) / 2.0) / $track) + 0.012}]
  foreach name $names {
    if {$name eq ""} {
      set at [expr {$at + $gap - $step}]
      continue
    }
    switch $side {
      left  { set location [list 0 $at] }
      right { set location [list $die_width $at] }
      top   { set location [list $at $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set at [expr {$at + $step}]
  }
}

# TIE CELLS
# Synthesis leaves one TIELO and one TIEHI for the whole netlist: in r07 the TIELO drove 109 D pins of
# constant carry registers across the die at 930 ps of slew at SS, a net that repair_design leaves alone.
# Each constant load gets a tie cell of its own, which placement then puts beside it.
read_libraries SS
set tie_count 0
foreach {function port} {TIELO L TIEHI H} {
  set masters {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "${function}x*" $name] && $name ni $masters} {
      lappend masters $name
    }
  }
  foreach name $masters {
    set lib_cell [lindex [get_lib_cells */$name] 0]
    repair_tie_fanout [get_name [get_property $lib_cell library]]/$name/$port
  }
}
set tie_fanout 0
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} continue
  incr tie_count
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set tie_fanout [expr {max($tie_fanout, $loads)}]
    }
  }
}

# REPORT
set file [open $reports/floorplan.txt w]
puts $file [format "die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2" $die_width $die_height $width $height [expr {$width * $height}]]
puts $file [format "synthesised cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $file [format "central channel %.2f um, pair channels %.2f um, end gaps %.2f um, pins from y = %.2f um on west and east" \
  $central $pair $end_gap $pin_floor]
dict for {role inst} $macros {
  set box [$inst getBBox]
  puts $file [format "%-8s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" $role [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $file "tie cells $tie_count, largest tie fanout $tie_fanout"
close $file

write_db $build/2_floorplan.odb
