source flow/common.tcl
source flow/checks.tcl
source flow/clock_balance.tcl
source flow/stage.tcl
source flow/clock_leaves.tcl

# CLOCK LEAF PATCH ON THE ROUTED DATABASE
# In r09 the 36 register clock pins over sign-off's 60 ps at TT (up to 131.6 ps) were all SRAM read-data
# registers whose leaf buffer stood 25 to 50 um from them, mostly on the far side of a macro: the tree
# builder placed the buffer at the centre of loads that the placer had spread to both sides of a macro or
# into another macro pair's channel, or where a branch point fell on a macro and was legalized off it.
# Routed round the macro, those leaf wires were 108 to 130 um long (M3 and M5), against 28 to 54 um
# between pins. This stage reads the slews at the typical corner, as sign-off judges them, and for each
# leaf net with a register pin over the limit brings its driver to its loads: the loads are grouped by
# distance, the driver moves to the group nearest it when that group's centre is further than
# PATCH_NEAR_UM, and every further group gets a copy of the driver on the same input net at its centre.
# The number of stages to every register stays the same. Only the moved and new cells are legalized, and
# only the nets on their pins are routed again.
read_db $build/7_route.odb
define_corners $::env(PATCH_CORNER)
read_libraries $::env(PATCH_CORNER)
set_parasitics
set_propagated_clock [all_clocks]
read_spef $build/7_route.spef
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set report [open $reports/patch.txt w]
set started [clock seconds]
proc elapsed {step} {
  puts "PATCH $step done at [expr {[clock seconds] - $::started}] s"
  puts $::report "$step done at [expr {[clock seconds] - $::started}] s"
  flush $::report
}

# Register clock pins over a slew limit at the loaded corner, as {net {pin slew ...}}.
proc slow_register_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_buffer $inst] || [is_gate $inst] || [[$inst getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend found [[$iterm getNet] getName] [get_full_name $pin] $slew
  }
  return $found
}

proc report_slow_pins {title limit} {
  set slow [slow_register_pins $limit]
  set pins 0
  set worst 0.0
  dict for {net list} $slow {
    foreach {pin slew} $list {
      incr pins
      set worst [expr {max($worst, $slew)}]
    }
  }
  puts $::report [format "%s: %d register clock pins over %.0f ps at %s on %d nets, worst %.1f ps" \
    $title $pins $limit $::env(PATCH_CORNER) [dict size $slow] $worst]
  flush $::report
  return $slow
}

# Worst slack at the one loaded corner, and the cells.
proc report_figures_at {file corner title} {
  set line "$title, $corner:"
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slack [tcl::mathfunc::min {*}[lmap path_end $paths { sta::time_sta_ui [$path_end slack] }]]
    append line [format " worst %s %.1f ps" $check $slack]
  }
  puts $file $line
  flush $file
}

report_clock_balance $report $::env(PATCH_CORNER)
report_figures_at $report $::env(PATCH_CORNER) "routed, extracted"
set slow [report_slow_pins "before" $::env(PATCH_CLOCK_SLEW)]

# The incremental route walks the whole die and did not converge on r09's database in under an hour
# (runs/r10_patch_trial.rst), so it runs only with LEAF_REROUTE = 1; otherwise the slow pins are listed.
set changed {}
set emptied {}
if {[dict size $slow] && !$::env(LEAF_REROUTE)} {
  dict for {net list} $slow {
    foreach {pin slew} $list {
      puts $report [format "  %.1f ps  %s" $slew $pin]
    }
  }
  puts $report "LEAF_REROUTE is 0: no leaf changed"
} elseif {[dict size $slow]} {
  global_route -start_incremental
  set near [expr {round($::env(PATCH_NEAR_UM) * [$block getDbUnitsPerMicron])}]
  set cluster [expr {round($::env(PATCH_CLUSTER_UM) * [$block getDbUnitsPerMicron])}]
  foreach name [dict keys $slow] {
    lappend changed {*}[patch_leaf [$block findNet $name] $near $cluster]
  }
}
puts $report "[llength $changed] clock buffers moved or added"

# PORT REGISTER WINDOW
# flow/port_window.tcl lists the port registers that stand further than LEAF_PORT_WINDOW before their
# clock's mean on the routed database, each with its number of delay buffers. The buffers go in front of
# their clock pins at the registers' centre, shared by the registers of one net with the same count, and
# are routed with the rest.
set file [open $build/7_port_window.txt]
set groups {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line name count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "port window: no cell $name"
  }
  dict lappend groups [list [[[$inst findITerm CLK] getNet] getName] $count] $inst
}
close $file
if {[dict size $groups] && ![llength $changed]} {
  global_route -start_incremental
}
set delayed 0
dict for {key insts} $groups {
  lassign $key name count
  set x [expr {round([mean [lmap inst $insts { lindex [$inst getLocation] 0 }]])}]
  set y [expr {round([mean [lmap inst $insts { lindex [$inst getLocation] 1 }]])}]
  for {set step 0} {$step < $count} {incr step} {
    set net [[[lindex $insts 0] findITerm CLK] getNet]
    set pins [lmap inst $insts { sta::find_pin "[$inst getName]/CLK" }]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER)_ASAP7_75t_$::env(VT_BASE) -net [sta::find_net [$net getName]] \
      -load_pins $pins -location [list [um $x] [um $y]] -buffer_name clkwindow
    lappend changed [driver_of [[[lindex $insts 0] findITerm CLK] getNet]]
    incr delayed
  }
  puts $report "  $name: [llength $insts] port registers, $count delay buffers"
}
puts $report "port register window: $delayed delay buffers added"

# SIGNAL SLEW
# In r24 a BUFx5 (SLVT, the fastest flavour, so the ECO could not sharpen it) drove 32 gate inputs
# 40 to 53 um west of it and one beside it, and sign-off read 440 ps of slew at SS against 320 on them:
# global route had passed the net within its margin. Each signal net with an input pin over
# LEAF_SIGNAL_SLEW at PATCH_CORNER has its loads grouped as the clock leaves' are, and every group whose
# centre stands further than PATCH_NEAR_UM from the driver gets a driver of its own at that centre: a copy
# of the driver on the same inputs where the driver is a buffer, so that no load gains a stage, and
# otherwise a LEAF_SIGNAL_BUFFER in series. A buffer whose loads all stand near it is split in two
# instead; other drivers with no far group are listed and left to the ECO's flavour swaps. The new cells and their nets then take the leaf patch's way below: legalization with the
# rest locked, and a route of only the nets that changed. Off with LEAF_SIGNAL_REROUTE = 0, and left where no net reaches
# LEAF_SIGNAL_ROUTE_SLEW.
proc slow_signal_nets {limit} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
    set slew [expr {max($rise, $fall)}]
    if {$slew <= $limit} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL RESET}} continue
    dict lappend found [[$iterm getNet] getName] [get_full_name $pin] $slew
  }
  return $found
}

proc split_signal_net {net near cluster} {
  set block [ord::get_db_block]
  set driver [driver_of $net]
  if {$driver eq ""} {
    puts $::report "  [$net getName]: driven by a port, left"
    return {}
  }
  set changed {}
  foreach group [load_groups [loads_of $net] $cluster] {
    set gap [distance [$driver getLocation] [centre $group]]
    if {$gap <= $near} continue
    if {[is_buffer $driver]} {
      set cell [copy_driver $driver $net $group slewpatch]
      [[$cell findITerm Y] getNet] setSigType SIGNAL
      set how "copy [$cell getName] of [[$driver getMaster] getName]"
    } else {
      lassign [centre $group] x y
      insert_buffer -buffer_cell $::env(LEAF_SIGNAL_BUFFER)_ASAP7_75t_$::env(VT_BASE) \
        -net [sta::find_net [$net getName]] \
        -load_pins [lmap iterm $group { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
        -location [list [um $x] [um $y]] -buffer_name slewpatch
      set cell [driver_of [[lindex $group 0] getNet]]
      set how "[$cell getName] ([[$cell getMaster] getName]) in series"
    }
    lappend ::emptied [$net getName]
    lappend changed $cell
    puts $::report [format "  %s: %s for %d loads %.1f um from %s" [$net getName] $how [llength $group] \
      [um $gap] [$driver getName]]
  }
  # With every group near, a buffer with four loads or more gives the half of them further from it, along
  # the longer side of their box, to a copy of itself at their centre, as the tree stage splits slow clock
  # nets. In r24 a BUFx10 (SLVT) drove 100 loads within 11 um of it and sign-off read 321.1 ps of slew at
  # FF (310.4 at TT).
  set loads [loads_of $net]
  if {![llength $changed] && [is_buffer $driver] && [llength $loads] >= 4} {
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set origin [lindex [$driver getLocation] $axis]
    set sorted [lsort -real -index 1 [lmap iterm $loads {
      list $iterm [expr {abs([lindex [[$iterm getInst] getLocation] $axis] - $origin)}]
    }]]
    set far [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $item 0 }]
    set cell [copy_driver $driver $net $far slewpatch]
    [[$cell findITerm Y] getNet] setSigType SIGNAL
    lappend ::emptied [$net getName]
    lappend changed $cell
    puts $::report [format "  %s: copy %s of %s for the %d further of %d loads, all within %.1f um" \
      [$net getName] [$cell getName] [[$driver getMaster] getName] [llength $far] [llength $loads] [um $near]]
  }
  if {![llength $changed]} {
    puts $::report "  [$net getName]: every group of loads within [um $near] um of [$driver getName], left"
  }
  return $changed
}

set slow_signals [slow_signal_nets $::env(LEAF_SIGNAL_SLEW)]
puts $report [format "signal nets with an input over %.0f ps at %s: %d" $::env(LEAF_SIGNAL_SLEW) \
  $::env(PATCH_CORNER) [dict size $slow_signals]]
set worst_signal 0.0
dict for {net list} $slow_signals {
  set worst 0.0
  foreach {pin slew} $list {
    set worst [expr {max($worst, $slew)}]
  }
  puts $report [format "  %s: %d pins, worst %.1f ps" $net [expr {[llength $list] / 2}] $worst]
  set worst_signal [expr {max($worst_signal, $worst)}]
}
# The split costs a route of the whole block (LEAF_ROUTE_ALL), so it runs only where a net reaches
# LEAF_SIGNAL_ROUTE_SLEW; nets between the two limits are listed and left.
if {[dict size $slow_signals] && $worst_signal < $::env(LEAF_SIGNAL_ROUTE_SLEW)} {
  puts $report [format "worst %.1f ps is under %.0f ps: no net split" $worst_signal $::env(LEAF_SIGNAL_ROUTE_SLEW)]
}
if {[dict size $slow_signals] && $::env(LEAF_SIGNAL_REROUTE) && $worst_signal >= $::env(LEAF_SIGNAL_ROUTE_SLEW)} {
  if {![llength $changed]} {
    global_route -start_incremental
  }
  set near [expr {round($::env(PATCH_NEAR_UM) * [$block getDbUnitsPerMicron])}]
  set cluster [expr {round($::env(PATCH_CLUSTER_UM) * [$block getDbUnitsPerMicron])}]
  set split {}
  foreach name [dict keys $slow_signals] {
    lappend split {*}[split_signal_net [$block findNet $name] $near $cluster]
  }
  puts $report "[llength $split] signal drivers added"
  lappend changed {*}$split
}

if {[llength $changed]} {
  # Unchanged cells are locked while the moved and new ones are legalized.
  set names [lmap inst $changed { $inst getName }]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $names && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach name $emptied {
    dict set nets $name 1
  }
  if {[file exists $build/7_patch_blocked.txt]} {
    set file [open $build/7_patch_blocked.txt]
    foreach pin [split [string trim [read $file]] \n] {
      regexp {^(.*)/([^/]+)$} $pin -> name term
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst findITerm $term] getNet] ne "NULL"} {
        dict set nets [[[$inst findITerm $term] getNet] getName] 1
      }
    }
    close $file
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "[dict size $nets] nets routed again: [lsort [dict keys $nets]]"
  elapsed {placement}
  global_route -end_incremental -congestion_report_file $reports/patch_congestion.rpt

  # With LEAF_ROUTE_ALL = 1 every wire is taken off and the router starts again from the global routes,
  # as the route stage does. On r24's database, with the other wires kept, the router still walked the
  # whole die: 2,928 violations after its first iteration and 2,731 after its second, in 26 and 25
  # minutes, then a stop on a pin without access (DRT-1231) of an untouched scan net, a different one at
  # each attempt (runs/r27_patch.rst). From the guides alone the route stage converged on this block.
  if {$::env(LEAF_ROUTE_ALL)} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts $report "LEAF_ROUTE_ALL: the wires of $destroyed more nets taken off, all routed from the global routes"
  }

  # The router can stop on a pin of an untouched net that finds no access point among the wires around it
  # (DRT-1231), ten minutes in. A second call in the same session then routed the whole block again, with
  # the violations of a first route. Such pins are kept in 7_patch_blocked.txt instead, and the stage's
  # next session takes their nets' wires off together with the patched ones.
  if {[catch {detailed_route -output_drc $reports/patch_drc.rpt -drc_report_iter_step 1 -verbose 1} message]} {
    set file [open $::env(LOG)]
    set pins [regexp -all -inline -line {DRT-1231\] Pin \S+ does not have access point} [read $file]]
    close $file
    set file [open $build/7_patch_blocked.txt a]
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin
      puts $file $pin
    }
    close $file
    puts $report "route stopped ($message) on [llength $pins] pins without access, listed in 7_patch_blocked.txt"
    close $report
    error $message
  }
  set violations 0
  if {[file exists $reports/patch_drc.rpt]} {
    set file [open $reports/patch_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
  }
  puts $report "detailed route violations $violations"
  elapsed {routing}
  if {$violations} {
    puts "WARNING: $violations violations after the patch route, see $reports/patch_drc.rpt"
  }
}
set unrouted [lmap net [$block getNets] {
  expr {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] > 1 && [$net getWire] eq "NULL" ? [$net getName] : [continue]}
}]
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires after the patch, first [lindex $unrouted 0]"
}
write_db $build/7_patch.odb

# PARASITICS
# The extraction drops the router's patches from the database in memory, so it comes after the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_patch.spef
read_spef $build/7_patch.spef
report_slow_pins "after" $::env(PATCH_CLOCK_SLEW)
report_clock_balance $report $::env(PATCH_CORNER)
report_figures_at $report $::env(PATCH_CORNER) "patched, extracted"
elapsed {extraction}
close $report
