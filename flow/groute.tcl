source flow/common.tcl
source flow/checks.tcl
source flow/clock_balance.tcl
source flow/stage.tcl
source flow/clock_leaves.tcl
source flow/gate_enables.tcl

read_db $build/6_cts.odb
read_libraries $::env(CTS_CORNERS)
set_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set report [open $reports/groute.txt w]
set started [clock seconds]
proc elapsed {step} {
  puts "GROUTE $step done at [expr {[clock seconds] - $::started}] s"
  puts $::report "$step done at [expr {[clock seconds] - $::started}] s"
}

# Global routing of every net. The router may finish with overflow so that the congestion report is
# written; the stage stops on any overflow after it.
proc route_globally {tag} {
  tee -variable log [list global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $::reports/congestion_$tag.rpt -allow_congestion -verbose]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "no overflow total in the global router's report"
  }
  if {![regexp {Total wirelength: (\d+) um} $log -> length]} {
    error "no wire length in the global router's report"
  }
  puts $::report "global route ($tag): overflow $overflow, wire length $length um"
  if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
    close $::report
    write_db $::build/7_global_congested.odb
    error "global route overflow $overflow, see $::reports/congestion_$tag.rpt"
  }
}

# Legalizes the cells that a list of names does not hold, with every other cell locked in place.
proc legalize_new {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Routing clock wires and any detour count once the nets are routed globally: the second pass spread
# its clock branches from 31 ps at the tree's estimate to 143 ps here, where nets that cross a macro
# row ran up to three times their spanning length. The capacity of each layer is adjusted on its own,
# with the upper layers, which alone cross the macros, left the most.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
route_globally initial
estimate_parasitics -global_routing
report_clock_balance $report $::env(CTS_CORNERS)
report_figures $report "global route"
elapsed {global route}

# CLOCK-PIN SLEW ON GLOBAL ROUTES
# Leaf nets whose register pins are still slow on the global routes are split as in the tree stage, by a
# copy of their driver, and only the changed nets are routed again. In r08 a buffer was put in series
# in front of the slow pins instead: four of them stood in front of clock gates and delayed 862
# registers by 32 to 38 ps, and the 40 of them took the worst branch from 61 to 91 ps.
set names [dict create {*}[concat {*}[lmap inst [$block getInsts] { list [$inst getName] 1 }]]]
global_route -start_incremental
# The placement is legal already, and one detailed placement sets up the legalizer; without it the first
# insertion stops on a division by zero (Opendp::pointOffMacro).
detailed_placement

# In r09 every register clock pin over 60 ps at TT after routing hung on a leaf buffer 25 to 55 um away,
# mostly across a macro: the placer spreads an SRAM's read-data registers between its pin channel and the
# read multiplexer by the other macros, and the tree builder's leaf clusters span them. Such a buffer is
# brought to the nearest group of its loads, and each further group gets a copy of it. The rule is off
# (ROUTE_LEAF_MOVES = 0) until a pass has been judged with it: r11 ran with it and r12 without it from the
# same tree, and both met far worse timing at global route than r09, for a cause elsewhere.
set near [expr {round($::env(PATCH_NEAR_UM) * [$block getDbUnitsPerMicron])}]
set cluster [expr {round($::env(PATCH_CLUSTER_UM) * [$block getDbUnitsPerMicron])}]
set ::emptied {}
set leaves 0
if {$::env(ROUTE_LEAF_MOVES)} {
  foreach name [far_leaf_nets $near $cluster] {
    foreach inst [patch_leaf [$block findNet $name] $near $cluster] {
      dict unset names [$inst getName]
      incr leaves
    }
  }
}
puts $report "clock leaves brought to their loads: $leaves buffers moved or added"
set split [split_clock_nets $::env(ROUTE_CLOCK_SLEW)]
global_connect
legalize_new $names
global_route -end_incremental -congestion_report_file $reports/congestion_clock.rpt
estimate_parasitics -global_routing
puts $report "clock-pin slew: $split nets split"
report_clock_balance $report $::env(CTS_CORNERS)
elapsed {clock-pin slew}

# PORT CAPTURE SKEW
# Registers that an input's path reaches with less than ROUTE_PORT_SKEW_MARGIN of setup slack are clocked
# later by delay buffers, within ROUTE_PORT_SKEW_LIMIT of the mean (skew_port_captures in
# flow/clock_balance.tcl), and the hold repair below takes up the paths into them.
set names [dict create {*}[concat {*}[lmap inst [$block getInsts] { list [$inst getName] 1 }]]]
global_route -start_incremental
set skewed [skew_port_captures $::env(ROUTE_PORT_SKEW_MARGIN) $::env(ROUTE_PORT_SKEW_LIMIT)]
global_connect
legalize_new $names
global_route -end_incremental -congestion_report_file $reports/congestion_skew.rpt
estimate_parasitics -global_routing
puts $report "port capture skew: $skewed delay buffers"
report_clock_balance $report $::env(CTS_CORNERS)
elapsed {port capture skew}

# CLOCK-GATE ENABLES
# A gate's enable is checked at the gate's clock, high in the tree, and repair_timing cannot mend it once
# resizing is spent: in r22b it stopped at -25.8 ps on the RLS engine's gate. Gates short of
# ROUTE_GATE_MARGIN are placed at the median of their nets' pins, then given back the latency that their
# loads gained as delay buffers in front of them, and the registers that launch their enables are hung a
# stage higher (flow/gate_enables.tcl). Each step is routed again before the next one reads the timing.
set names [dict create {*}[concat {*}[lmap inst [$block getInsts] { list [$inst getName] 1 }]]]
global_route -start_incremental
set placed [place_gates_by_enable $::env(ROUTE_GATE_MARGIN)]
foreach entry $placed {
  dict unset names [[lindex $entry 0] getName]
}
legalize_new $names
global_route -end_incremental -congestion_report_file $reports/congestion_gates.rpt
estimate_parasitics -global_routing
set names [dict create {*}[concat {*}[lmap inst [$block getInsts] { list [$inst getName] 1 }]]]
global_route -start_incremental
set delayed [delay_moved_gates $placed]
global_connect
legalize_new $names
global_route -end_incremental -congestion_report_file $reports/congestion_gate_delay.rpt
estimate_parasitics -global_routing
global_route -start_incremental
set launched [launch_gate_enables $::env(ROUTE_GATE_MARGIN) $::env(ROUTE_GATE_HOLD_MARGIN) \
                $::env(ROUTE_GATE_SETUP_MARGIN)]
global_route -end_incremental -congestion_report_file $reports/congestion_launch.rpt
estimate_parasitics -global_routing
puts $report "clock-gate enables: [llength $placed] gates placed, $delayed delay buffers, [llength $launched] registers hung higher"
foreach entry $launched {
  puts $report "  [lindex $entry 0]: from [lindex $entry 1] to [lindex $entry 2]"
}
report_clock_balance $report $::env(CTS_CORNERS)
elapsed {clock-gate enables}

# The repairs below leave the clock tree's buffers alone: in r08 they swapped two of the three root buffers
# to SLVT, and the two halves of the tree drifted 21 ps apart. The gates stay free, since their enable
# and test inputs are data nets that the repairs may need to buffer, and any swap or resize of a gate is
# put back after each repair (flow/clock_balance.tcl).
puts $report "clock tree cells held: [hold_clock_buffers]"

# The split and the supply connections of its copies change nets behind the estimator, which then refuses
# the repairs (EST-0104). A global-route estimate leaves its list of changed nets as it is, and a
# placement estimate empties it.
estimate_parasitics -placement
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# The resizer follows its own edits in the global routes; the cells that legalization moves are routed
# again incrementally.
set gates [gate_masters]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) \
  -max_wire_length $::env(ROUTE_MAX_WIRE_UM)
puts $report "clock gates put back after design repair: [restore_gate_masters $gates]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
estimate_parasitics -global_routing
elapsed {design repair}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose
puts $report "clock gates put back after setup repair: [restore_gate_masters $gates]"
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
puts $report "clock gates put back after hold repair: [restore_gate_masters $gates]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
estimate_parasitics -global_routing
elapsed {timing repair}

check_placement -verbose
global_connect
check_supplies
report_clock_balance $report $::env(CTS_CORNERS)
report_figures $report "global route, repaired"
report_checks -path_delay max -corner SS -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/groute_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -sort_by_slack -digits 1 >> $reports/groute_paths.txt
close $report
write_db $build/7_global.odb
