# Holds a placed design and the flow's settings to the floorplan and scan targets of the specification.
# The database comes from CHECK_DB (an .odb, or a .def read over the kit's LEFs).

set failures 0

# OPEN ITEMS
# A row of signoff/pending whose key starts with "floorplan/" lists a known miss of this check, as the
# sign-off command's pending rows do. Such an item prints OPEN; a row that covers no failing item fails.
set open_items {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {[string match floorplan/* $key]} {
    dict set open_items [string range $key 10 end] 0
  }
}
close $pending

proc verdict {ok item detail} {
  set status [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    foreach pattern [dict keys $::open_items] {
      if {[string match $pattern $item]} {
        set status OPEN
        dict set ::open_items $pattern 1
      }
    }
  }
  puts [format "%-4s %-22s %s" $status $item $detail]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

# TARGETS
set target_utilization 0.54
set target_aspect 1.5
set pair_channel 14.0
set min_central 45.0
set edge_gap 14.0
set max_signal_layer M7
set max_chain 1500
set sides {
  left   {^(ref|ul)_}
  right  {^(cln|scan)_}
  top    {^(ahb|evt)_|^(core_clk|core_rst_n)$}
}
set async_inputs {core_rst_n ahb_hresetn}
set macro_order {u_snap0 u_snap1 u_pmat u_snap2 u_snap3}
set pins_face {u_snap0 east u_snap1 west u_pmat west u_csnap west u_snap2 east u_snap3 west}

# DATABASE
source flow/common.tcl
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
if {[file extension $input] eq ".def"} {
  read_lefs
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "checking $input"

# SETTINGS
verdict [expr {$::env(FLOORPLAN_UTILIZATION) == $target_utilization}] settings/utilization "FLOORPLAN_UTILIZATION $::env(FLOORPLAN_UTILIZATION)"
verdict [expr {$::env(FLOORPLAN_ASPECT) == $target_aspect}] settings/aspect "FLOORPLAN_ASPECT $::env(FLOORPLAN_ASPECT)"
verdict [expr {$::env(FLOORPLAN_PAIR_CHANNEL) == $pair_channel}] settings/pair_channel "FLOORPLAN_PAIR_CHANNEL $::env(FLOORPLAN_PAIR_CHANNEL)"
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
  set highest [lindex [split $::env($name) -] end]
  verdict [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] settings/layers "$name $::env($name)"
}
foreach name {FLOORPLAN_PIN_LAYER_H FLOORPLAN_PIN_LAYER_V} {
  verdict [expr {[[$tech findLayer $::env($name)] getRoutingLevel] <= $top_level}] settings/pin_layers "$name $::env($name)"
}
# The core chains take the first scan ports and the fabric chains the rest, one chain a port.
set core_chains $::env(SCAN_CORE_CHAINS)
set fabric_chains $::env(SCAN_FABRIC_CHAINS)
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
verdict [expr {$core_chains + $fabric_chains == $scan_ports && $::env(SCAN_MAX_LENGTH) <= $max_chain}] \
  settings/scan "$core_chains + $fabric_chains chains of at most $::env(SCAN_MAX_LENGTH), $scan_ports scan inputs"
set chains [dict create core_clk {} ahb_hclk {}]
for {set index 0} {$index < $core_chains + $fabric_chains} {incr index} {
  dict lappend chains [expr {$index < $core_chains ? "core_clk" : "ahb_hclk"}] $index
}

# OUTLINE AND UTILIZATION
# The placed utilization can only have grown from the starting one, by scan, buffers and taps.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) < 0.01}] outline/aspect [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict [expr {$utilization >= $target_utilization - 0.005 && $utilization <= 0.80}] outline/utilization \
  [format "%.1f%% of the core, from a start of %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# MACROS
set macros [find_macros]
set box {}
dict for {role inst} $macros {
  set bbox [$inst getBBox]
  dict set box $role [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
  set status [$inst getPlacementStatus]
  verdict [expr {$status in {FIRM LOCKED COVER}}] macro/fixed "$role $status"
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set sum [expr {$sum + [um [[$iterm getBBox] xMin]]}]
    incr count
  }
  lassign [dict get $box $role] x0 y0 x1 y1
  set face [expr {$sum / $count < ($x0 + $x1) / 2.0 ? "west" : "east"}]
  verdict [expr {$face eq [dict get $pins_face $role]}] macro/pin_edge "$role pins face $face, [$inst getOrient]"
}
# A macro row stands on the south edge, raised by less than one M4 track pitch so that its pins lie on
# M4 tracks, and the centre of every macro signal pin (one M4 shape each) lies on a track.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [[ord::get_db_block] findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] m4_origin - m4_pitch
set flush [um $m4_pitch]
set south [um [$core yMin]]
foreach role $macro_order {
  set rise [expr {[lindex [dict get $box $role] 1] - $south}]
  verdict [expr {$rise > -0.001 && $rise < $flush}] macro/south_edge "$role at y = [lindex [dict get $box $role] 1]"
}
dict for {role inst} $macros {
  set off 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    incr count
    set shape [$iterm getBBox]
    if {(([$shape yMin] + [$shape yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      incr off
    }
  }
  verdict [expr {$count > 0 && $off == 0}] macro/pin_track "$role: $off of $count M4 pins off the M4 tracks"
}
lassign [dict get $box u_pmat] px0 py0 px1 py1
lassign [dict get $box u_csnap] cx0 cy0 cx1 cy1
verdict [expr {abs($cx0 - $px0) < 0.001 && $cy0 - $py1 > -0.001 && $cy0 - $py1 < $flush + 0.001}] macro/column \
  "u_csnap at ($cx0, $cy0) on u_pmat, [format %.3f [expr {$cy0 - $py1}]] um above it"
set previous ""
foreach role $macro_order {
  if {$previous ne ""} {
    set gap [expr {[lindex [dict get $box $role] 0] - [lindex [dict get $box $previous] 2]}]
    switch "$previous $role" {
      "u_snap0 u_snap1" - "u_snap2 u_snap3" { set ok [expr {abs($gap - $pair_channel) < 0.01}] }
      "u_snap1 u_pmat" { set ok [expr {$gap >= $min_central - 0.01}] }
      default { set ok [expr {abs($gap) < 0.001}] }
    }
    verdict $ok macro/channel [format "%s to %s: %.2f um" $previous $role $gap]
  }
  set previous $role
}
dict for {role bbox} $box {
  lassign $bbox x0 y0 x1 y1
  foreach gap [list [expr {$x0 - [um [$core xMin]]}] [expr {[um [$core xMax]] - $x1}] [expr {$y0 - [um [$core yMin]]}] [expr {[um [$core yMax]] - $y1}]] {
    if {$gap >= $flush && $gap < $edge_gap} {
      verdict 0 macro/edge_gap [format "%s is %.2f um from the core edge" $role $gap]
    }
  }
}
verdict 1 macro/edge_gap "every gap to the core edge is zero or at least $edge_gap um"

# KEEP-OUTS
# No row and no cell within the pin halo of a pin edge.
set halo $::env(FLOORPLAN_PIN_HALO)
set keepouts {}
dict for {role bbox} $box {
  lassign $bbox x0 y0 x1 y1
  if {[dict get $pins_face $role] eq "west"} {
    lappend keepouts $role [list [expr {$x0 - $halo}] $y0 $x0 $y1]
  } else {
    lappend keepouts $role [list $x1 $y0 [expr {$x1 + $halo}] $y1]
  }
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  set cell [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
  foreach {role keepout} $keepouts {
    if {[overlaps $cell $keepout]} {
      lappend intruders "[$inst getName] in $role's halo"
    }
  }
  dict for {role macro} $box {
    if {[overlaps $cell $macro]} {
      lappend intruders "[$inst getName] on $role"
    }
  }
}
verdict [expr {![llength $intruders]}] keepout/cells "[llength $intruders] cells in a halo or on a macro [lrange $intruders 0 2]"
set rows_in 0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  set area [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
  foreach {role keepout} $keepouts {
    if {[overlaps $area $keepout]} {
      incr rows_in
    }
  }
}
verdict [expr {!$rows_in}] keepout/rows "$rows_in rows in a pin halo"

# PINS
set misplaced {}
set high_pins {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set edge ""
  dict for {side pattern} $sides {
    if {[regexp $pattern $name]} {
      set edge $side
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins $name
      }
      set at {}
      if {[$pin_box xMin] == [$die xMin]} { lappend at left }
      if {[$pin_box xMax] == [$die xMax]} { lappend at right }
      if {[$pin_box yMax] == [$die yMax]} { lappend at top }
      if {[$pin_box yMin] == [$die yMin]} { lappend at bottom }
      if {$edge eq "" || $at ne $edge} {
        lappend misplaced "$name on {$at}"
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] pins/sides "[llength $misplaced] signal pins off their edge [lrange $misplaced 0 4]"
verdict [expr {![llength $high_pins]}] pins/layers "[llength $high_pins] pins above $max_signal_layer"

# LAYERS
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        set layer [[expr {$via ne "NULL" ? $via : [$wire getBlockVia]}] getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        dict incr high [$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] ne "END_DECODE"} {
      if {$op in {PATH JUNCTION SHORT VWIRE}} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          dict incr high [$layer getName]
        }
      }
    }
  }
}
verdict [expr {![dict size $high]}] layers/wires "shapes above $max_signal_layer: $high"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        dict set supply_layers [[$pin_box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq $max_signal_layer}] layers/supply_pins "supply pins on [dict keys $supply_layers]"

# SCAN
# Every flop with a scan twin is swapped, and each chain runs from its scan input to its scan output
# through flops of one clock, under the length limit, never ending on a synchronizer's first stage.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [string map {\\ ""} [$bterm getName]]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return none
}

# The input pins that a net reaches through buffers and inverters, and through the data input of a
# scan-output gate (the AND with scan_en that the stitch puts before each scan_out), and the ports among
# them.
proc reached {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [string map {\\ ""} [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

proc trace_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "scan_in\\\[$index\\\]"]
  }
  set net [$bterm getNet]
  set members {}
  set seen {}
  while 1 {
    lassign [reached $net] pins ports
    set next {}
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend next [$pin getInst]
      }
    }
    if {[llength $next] != 1 || [dict exists $seen [lindex $next 0]]} {
      return [list $members $ports [llength $next]]
    }
    set flop [lindex $next 0]
    dict set seen $flop 1
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# A synchronizer's first stage takes D straight from another clock's flop or an asynchronous input,
# and feeds a flop straight.
proc is_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  set source [driver_of $net]
  while {$source ne "" && [is_buffer $source]} {
    set net [[$source findITerm A] getNet]
    set source [driver_of $net]
  }
  set crossing 0
  foreach bterm [$net getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] in $::async_inputs} {
      set crossing 1
    }
  }
  if {$source ne "" && [[$source getMaster] findMTerm CLK] ne "NULL" && [clock_of $source] ne [clock_of $flop]} {
    set crossing 1
  }
  if {!$crossing} {
    return 0
  }
  foreach pin [lindex [reached [[$flop findITerm QN] getNet]] 0] {
    if {[[$pin getMTerm] getName] eq "D"} {
      return 1
    }
  }
  return 0
}

set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN} $master]} {
    incr plain
  }
  if {[regexp {^SDFH} $master]} {
    dict set scan_flops $inst 1
  }
}
verdict [expr {!$plain}] scan/swapped "$plain DFFHQN flops left, [dict size $scan_flops] SDFH"
set on_chain {}
dict for {clock indices} $chains {
  foreach index $indices {
    lassign [trace_chain $block $index] members ports branches
    set clocks [lsort -unique [lmap flop $members { clock_of $flop }]]
    set reached [expr {"scan_out\[$index\]" in $ports && $branches == 0}]
    set length [llength $members]
    set last [lindex $members end]
    set first_stage [expr {$length && [is_first_stage $last]}]
    verdict [expr {$reached && $clocks eq $clock && $length > 0 && $length < $max_chain && !$first_stage}] scan/chain_$index \
      "$length flops on {$clocks}, [expr {$reached ? "reaches" : "does not reach"}] scan_out\[$index\][expr {$first_stage ? ", ends on a first stage" : ""}]"
    foreach flop $members {
      dict incr on_chain $flop
    }
  }
}
set missing 0
set twice 0
foreach flop [dict keys $scan_flops] {
  if {![dict exists $on_chain $flop]} {
    incr missing
  } elseif {[dict get $on_chain $flop] > 1} {
    incr twice
  }
}
verdict [expr {!$missing && !$twice}] scan/coverage "$missing scan flops on no chain, $twice on two"

dict for {pattern used} $open_items {
  if {!$used} {
    puts "FAIL pending/floorplan/$pattern covers no failing item"
    incr failures
  }
}
set opened [llength [lsearch -all [dict values $open_items] 1]]
puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : ($opened ? "FLOORPLAN CHECK OPEN" : "FLOORPLAN CHECK PASS")}]
if {$failures} {
  exit 1
}
