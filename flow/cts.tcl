source flow/common.tcl
source flow/checks.tcl
source flow/clock_balance.tcl
source flow/stage.tcl
source flow/clock_leaves.tcl

read_db $build/5_place.odb
read_libraries $::env(CTS_CORNERS)
set_parasitics
read_flow_constraints
set block [ord::get_db_block]
set report [open $reports/cts.txt w]
set started [clock seconds]
proc elapsed {step} {
  puts "CTS $step done at [expr {[clock seconds] - $::started}] s"
  puts $::report "$step done at [expr {[clock seconds] - $::started}] s"
}

# CLOCK TREES
# The unit gates stay where placement put them, and each gated branch gets a tree of its own. The tree is
# built from base-flavour buffers only, which the electrical repair inside the builder must not leave.
set flavour _ASAP7_75t_$::env(VT_BASE)
set buffers [lmap cell $::env(CTS_BUFFERS) { string cat $cell $flavour }]
set other_buffers [get_lib_cells -quiet [lmap vt [list $::env(VT_FAST) $::env(VT_LOW_LEAK)] { string cat BUF*_ASAP7_75t_ $vt }]]
set_dont_use $other_buffers
repair_clock_inverters
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -dont_use_dummy_load
unset_dont_use $other_buffers
elapsed {clock tree}

# SRAM CLOCKS
# Each macro's clock pin is the single load of its own gate, so the tree builder never sees a macro and
# takes the gate as one more sink of the unit's tree. The pins need not come off for the build, but the
# macros end up 50 to 80 ps ahead of the registers' mean at SS and are delayed to it by the branch balance
# below. A macro's 25 fF clock pin would give the smallest gate a slew of over 300 ps at SS.
foreach inst [dict values [find_macros]] {
  set gate [driver_of [[$inst findITerm clk] getNet]]
  if {$gate eq "" || ![is_gate $gate]} {
    error "the clock of [$inst getName] has no gate of its own"
  }
  replace_cell [sta::find_instance [$gate getName]] $::env(CTS_MACRO_GATE)$flavour
}

# MACRO ROW CROSSINGS
# Clock nets that join two parts of the macro row below its top are parted by region (part_row_crossings
# in flow/clock_leaves.tcl), here and again after each step below that adds buffers.
lassign [part_row_crossings $::env(CTS_ROW_ROUNDS)] copies moves
puts $report "macro row crossings: $copies copies, $moves buffers moved"
elapsed {macro row crossings}

# SLOW LEAVES
# The builder's leaf nets can run 50 to 110 um where a unit's registers are spread, and their far pins
# then pass the clock-pin slew limit. Such nets are split here, ahead of the balance, so that no buffer
# needs to be added to the tree after it. The limit sits below sign-off's because the routed wires
# come out longer than the estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 0} {$round < $::env(CTS_SPLIT_ROUNDS)} {incr round} {
  set split [split_clock_nets $::env(CTS_CLOCK_SLEW)]
  puts $report "slow leaves round $round: $split nets split"
  if {!$split} break
  global_connect
  estimate_parasitics -placement
}
lassign [part_row_crossings $::env(CTS_ROW_ROUNDS)] copies moves
puts $report "macro row crossings after the slow leaves: $copies copies, $moves buffers moved"
global_connect
estimate_parasitics -placement
elapsed {slow leaves}

# REGISTER LEVELS
# Registers on a net beside the tree's buffers get a buffer of their own (level_registers in
# flow/clock_balance.tcl), ahead of the balance, which moves whole branches.
set levelled [level_registers]
puts $report "registers levelled: $levelled buffers"
global_connect
estimate_parasitics -placement
elapsed {register levels}

# BRANCH BALANCE
report_clock_balance $report $::env(CTS_CORNERS)
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set moved [balance_branches]
  puts $report "balance round $round: $moved buffers"
  if {!$moved} break
  lassign [part_row_crossings $::env(CTS_ROW_ROUNDS)] copies moves
  puts $report "macro row crossings after balance round $round: $copies copies, $moves buffers moved"
  global_connect
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
elapsed {branch balance}

# Port budgets count from the mean arrival at the registers, so the constraints are read again once
# the tree exists.
set ::clock_tree_built 1
read_flow_constraints
report_clock_balance $report $::env(CTS_CORNERS)
tee -file $reports/cts_clocks.txt {report_clock_skew -setup}
tee -file $reports/cts_clocks.txt -append {report_clock_skew -hold}
tee -file $reports/cts_clocks.txt -append {report_clock_latency}
report_figures $report "before repair"

# TIMING REPAIR
# The repairs leave the balanced tree as it is: its buffers are held, and any gate that the setup
# repair swaps or resizes is put back before hold is repaired (flow/clock_balance.tcl).
puts $report "clock tree buffers held: [hold_clock_buffers]"
set gates [gate_masters]
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_TNS_PERCENT) -verbose
set after_setup [llength [$block getInsts]]
puts $report "clock gates put back after setup repair: [restore_gate_masters $gates]"
elapsed {setup repair}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
set after_hold [llength [$block getInsts]]
puts $report "setup repair added [expr {$after_setup - $before}] cells, hold repair [expr {$after_hold - $after_setup}]"
puts $report "clock gates put back after hold repair: [restore_gate_masters $gates]"
elapsed {hold repair}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
elapsed {legalization}

# REPORT
report_clock_balance $report $::env(CTS_CORNERS)
report_figures $report "after repair"
report_checks -path_delay max -corner SS -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -sort_by_slack -digits 1 >> $reports/cts_paths.txt
report_cell_usage -file $reports/cts_cells.txt
close $report
write_db $build/6_cts.odb
