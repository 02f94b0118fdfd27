source flow/common.tcl
source flow/checks.tcl
source flow/clock_balance.tcl
source flow/stage.tcl

# PORT REGISTER WINDOW
# Sign-off holds the registers that ports launch or capture to 50 ps about their clock's mean arrival at
# each corner. In r28 the uplink registers on one short leaf stood early of it through global route
# (u_regressor.entry_age[1][0] at -51.9 ps at SS), and no step before routing moves a register that is
# only early. This session reads the routed, extracted database at the tree's corners and lists each port
# register further than LEAF_PORT_WINDOW before the mean, with the delay buffers that bring it inside.
# The buffers are the tree's delay steps, as at global route (skew_port_captures), and they stop where the
# setup slack of what the register launches or the hold slack of what it captures would fall below
# LEAF_PORT_SETUP_MARGIN or LEAF_PORT_HOLD_MARGIN at a corner. The patch stage puts them in and routes
# them.
read_db $build/7_route.odb
read_libraries $::env(CTS_CORNERS)
set_parasitics
set_propagated_clock [all_clocks]
foreach corner $::env(CTS_CORNERS) {
  read_spef -corner $corner $build/7_route.spef
}
set ::clock_tree_built 1
read_flow_constraints

set corners $::env(CTS_CORNERS)
set balance $::env(CTS_BALANCE_CORNER)
set window $::env(LEAF_PORT_WINDOW)
set means {}
foreach clock [all_clocks] {
  foreach corner $corners {
    dict set means [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]
  }
}

set report [open $reports/port_window.txt w]
set list [open $build/7_port_window.txt w]
set early 0
set listed 0
foreach pin [port_registers] {
  set offsets {}
  set steps {}
  dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    foreach corner $corners {
      set offset [expr {[sta::time_sta_ui [dict get $times $corner]] - [dict get $means $clock $corner]}]
      set step [expr {$::env(CTS_DELAY_STEP) * [dict get $means $clock $corner] / [dict get $means $clock $balance]}]
      dict set offsets $corner $offset
      dict set steps $corner $step
    }
  }
  if {![dict size $offsets] || [tcl::mathfunc::min {*}[dict values $offsets]] >= -$window} continue
  incr early
  set inst [sta::sta_to_db_inst [$pin instance]]

  # Buffers to bring every corner inside, and no corner past the window on the late side.
  set need 0
  set room 1000
  dict for {corner offset} $offsets {
    set step [dict get $steps $corner]
    if {$offset < -$window} {
      set need [expr {max($need, int(ceil((-$window - $offset) / $step)))}]
    }
    set room [expr {min($room, int(floor(($window - $offset) / $step)))}]
  }

  # Slack of what the register launches (setup) and captures (hold) at each corner, less the corner's steps.
  set launched 1e9
  set captured 1e9
  foreach corner $corners {
    set step [dict get $steps $corner]
    foreach path_end [find_timing_paths -from $pin -path_delay max -corner $corner] {
      set slack [sta::time_sta_ui [$path_end slack]]
      set launched [expr {min($launched, $slack)}]
      set room [expr {min($room, int(floor(($slack - $::env(LEAF_PORT_SETUP_MARGIN)) / $step)))}]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set data [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$data eq "NULL" || [sta::is_clock $data]} continue
      foreach path_end [find_timing_paths -to $data -path_delay min -corner $corner] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set captured [expr {min($captured, $slack)}]
        set room [expr {min($room, int(floor(($slack - $::env(LEAF_PORT_HOLD_MARGIN)) / $step)))}]
      }
    }
  }
  set count [expr {max(0, min($need, $room))}]

  set line [format "%s:" [get_full_name $pin]]
  dict for {corner offset} $offsets {
    append line [format " %.1f ps at %s" $offset $corner]
  }
  append line [format ", launches at %.1f ps setup, captures at %.1f ps hold: %d of %d buffers" \
    $launched $captured $count $need]
  puts $report $line
  if {$count >= 1} {
    puts $list [list [$inst getName] $count]
    incr listed
  }
}
puts $report "port registers further than $window ps before the mean: $early, of which $listed get delay buffers"
close $list
close $report
