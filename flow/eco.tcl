source flow/common.tcl
source flow/checks.tcl
source flow/clock_balance.tcl
source flow/stage.tcl

read_db $build/7_patch.odb
read_libraries $::env(CTS_CORNERS)
set_parasitics
set_propagated_clock [all_clocks]
foreach corner $::env(CTS_CORNERS) {
  read_spef -corner $corner $build/7_patch.spef
}
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set report [open $reports/eco.txt w]
set started [clock seconds]
proc elapsed {step} {
  puts "ECO $step done at [expr {[clock seconds] - $::started}] s"
  puts $::report "$step done at [expr {[clock seconds] - $::started}] s"
}
report_clock_balance $report $::env(CTS_CORNERS)

# SLACK FIGURES
# The timer keeps its total negative slack incrementally, and the flavour swaps below leave it stale:
# in r08 it read -8,077.1 ps after them while the three failing endpoints came to -29.8 ps. The totals
# here are summed over the failing endpoints instead, one worst path each at each corner, which is how
# the finish stage and sign-off count them.
proc report_eco_figures {title} {
  puts $::report "\n$title (flow constraints, scan_en free, parasitics from 7_patch.spef)"
  foreach corner $::env(CTS_CORNERS) {
    set line "$corner:"
    foreach {check side} {setup max hold min} {
      set worst [tcl::mathfunc::min {*}[lmap path_end [find_timing_paths -path_delay $side -corner $corner \
        -group_path_count 1 -endpoint_path_count 1] { sta::time_sta_ui [$path_end slack] }]]
      set total 0.0
      set count 0
      foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr count
        }
      }
      append line [format " worst %s %.1f ps, total %.1f ps over %d failing endpoints;" $check $worst $total $count]
    }
    puts $::report [string trimright $line ";"]
  }
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr count
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts $::report [format "%d standard cells besides taps and fill, %.1f um2" $count $area]
  flush $::report
}
report_eco_figures "routed, extracted"

# METAL-FREE REPAIR
# A swap between flavours of one cell keeps its outline and pins, so the routed wires stand as they are.
# Setup takes faster flavours (repair_timing's Vt swap alone), hold slower ones on cells whose setup
# slack leaves room, flops included, since a scan path from one flop to the next has no other cell.
# The global router follows the swaps between its incremental calls, and the
# detailed routes are not touched.
set flavours [list $::env(VT_FAST) $::env(VT_BASE) $::env(VT_LOW_LEAK)]
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> base tag]} {
    return ""
  }
  set index [lsearch -exact $::flavours $tag]
  if {$index < 0 || $index == [llength $::flavours] - 1} {
    return ""
  }
  return "$base[lindex $::flavours [expr {$index + 1}]]"
}

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> base tag]} {
    return ""
  }
  set index [lsearch -exact $::flavours $tag]
  if {$index <= 0} {
    return ""
  }
  return "$base[lindex $::flavours [expr {$index - 1}]]"
}

# The pin names along a path end's data path, drivers only, from the endpoint back, with the endpoint
# first. The names are read before any swap, since a swap frees the timer's path objects.
proc path_drivers {path_end} {
  set pin [$path_end pin]
  set names [list "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]"]
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
      lappend names "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]"
    }
  }
  return $names
}

# Swaps the capturing register and the cells on each failing setup path to the next faster flavour, from
# the endpoint back, until the endpoint meets the margin, keeping each swap only where hold at its pin
# stays over the hold margin. A faster register sets up sooner: write_row[3] of r28's recall unit, from
# LVT to SLVT, 3.4 ps.
# repair_timing's own Vt swap works through the incremental router, which took the detailed wires off
# the nets of the swapped cells in r07. Returns the number of cells swapped.
proc repair_setup_by_flavour {setup_margin hold_margin rounds} {
  set swapped 0
  set refused {}
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [lmap path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                                -slack_max $setup_margin] {
      expr {[sta::time_sta_ui [$path_end slack]] < $setup_margin ? [path_drivers $path_end] : [continue]}
    }]
    set count 0
    foreach names $paths {
      foreach name $names {
        if {[get_property [sta::find_pin [lindex $names 0]] slack_max] >= $setup_margin} break
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set cell [$inst getName]
        if {[dict exists $refused $cell]} continue
        set master [faster_master $inst]
        if {$master eq "" || [regexp {^(DHL|DLL|ICG)} $master]} continue
        set old [[$inst getMaster] getName]
        replace_cell [sta::find_instance $cell] $master
        if {[get_property $pin slack_min] < $hold_margin} {
          replace_cell [sta::find_instance $cell] $old
          dict set refused $cell 1
          continue
        }
        incr count
      }
    }
    incr swapped $count
    puts $::report "setup round $round: [llength $paths] endpoints under the margin, $count cells to a faster flavour"
    flush $::report
    if {!$count} break
  }
  return $swapped
}

# Swaps one cell on each failing hold path a round, the cell nearest the endpoint whose setup slack
# stays over the margin after the swap. The paths are read into pin names before any swap, since a swap
# frees the timer's path objects. Returns the number of cells swapped.
proc repair_hold_by_flavour {hold_margin setup_margin rounds} {
  set swapped 0
  set refused {}
  for {set round 0} {$round < $rounds} {incr round} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max $hold_margin] {
      if {[sta::time_sta_ui [$path_end slack]] >= $hold_margin} continue
      lappend paths [lmap pin [[$path_end path] pins] {
        expr {[get_property $pin direction] eq "output" && ![sta::is_clock $pin] ?
          "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]" : [continue]}
      }]
    }
    set count 0
    foreach names $paths {
      foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [get_property $pin slack_min] >= $hold_margin} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set cell [$inst getName]
        if {[dict exists $refused $cell]} continue
        set master [slower_master $inst]
        if {$master eq "" || [regexp {^(DHL|DLL|ICG)} $master]} continue
        set old [[$inst getMaster] getName]
        replace_cell [sta::find_instance $cell] $master
        if {[get_property $pin slack_max] < $setup_margin || [net_slew $pin] > $::slew_limit} {
          replace_cell [sta::find_instance $cell] $old
          dict set refused $cell 1
          continue
        }
        incr count
        break
      }
    }
    incr swapped $count
    puts $::report "hold round $round: [llength $paths] endpoints under the margin, $count cells to a slower flavour"
    flush $::report
    if {!$count} break
  }
  return $swapped
}

# The worst slew on each net whose pins pass the limit, by the net's driving pin name. Slews are read at
# the slowest loaded corner, on every pin of the net.
proc slew_misses {limit} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set net [get_net -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name "[[sta::sta_to_db_inst [$driver instance]] getName]/[get_property $driver lib_pin_name]"
      if {![dict exists $found $name] || [dict get $found $name] < $slew} {
        dict set found $name $slew
      }
    }
  }
  return $found
}

# The worst slew on the net that a driving pin drives.
proc net_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_net -of_objects $driver]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Swaps the driver of each net whose slew passes the limit to the next faster flavour, which drives about
# 13% harder (BUFx2 at SS), and keeps the swap where the net's slew fell and hold at the driver stays over
# its margin. Returns the number of cells swapped.
proc repair_slew_by_flavour {limit hold_margin rounds} {
  set swapped 0
  set refused {}
  for {set round 0} {$round < $rounds} {incr round} {
    set misses [slew_misses $limit]
    set count 0
    dict for {name slew} $misses {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set cell [$inst getName]
      if {[dict exists $refused $cell]} continue
      set master [faster_master $inst]
      if {$master eq "" || [regexp {^(DHL|DLL|ICG|TIE)} $master]} continue
      set old [[$inst getMaster] getName]
      replace_cell [sta::find_instance $cell] $master
      if {[net_slew $pin] >= $slew || [get_property $pin slack_min] < $hold_margin} {
        replace_cell [sta::find_instance $cell] $old
        dict set refused $cell 1
        continue
      }
      incr count
    }
    incr swapped $count
    puts $::report "slew round $round: [dict size $misses] nets over [format %.0f $limit] ps, $count drivers to a faster flavour"
    flush $::report
    if {!$count} break
  }
  return $swapped
}

# The cells that a clock buffer or gate drives, through further buffers and gates: registers and macros.
proc clocked_below {inst} {
  set found {}
  set nets [list [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[is_gate $load]} {
        lappend nets [[$load findITerm GCLK] getNet]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

# A register that an input's path reaches with less setup slack than the margin is clocked later where a
# clock buffer above it takes the next slower flavour, which keeps its outline and wires: the leaf
# buffer that clocks it first, then the buffers above that one, up to SKEW_LEVELS buffers, for as
# long as the endpoint stays under the margin. An input's budget counts from the mean arrival, and in
# r21 the RLS engine's control registers stood about 35 ps before it at global route, at the early end
# of their branch, with the data paths from evt_valid SLVT from the port on (runs/r21_level_trial.rst).
# In r28 the recall unit's write_row and write_col registers stood 24 ps before the mean at SS after
# the route, behind a leaf skew buffer already in the slowest flavour, and their paths from evt_valid
# missed by up to 12.2 ps after the leaf swaps. A swap stays where the endpoint's slack rises, no pin of
# a register under the buffer falls below its floor (hold on inputs, setup on outputs) or, where it was
# below already, any further, no port register under it passes SKEW_PORT_WINDOW after the mean at a
# corner, and no macro is under it. The hold floor is SKEW_HOLD_FLOOR, under ECO_HOLD_MARGIN, since
# the hold repair below follows and takes such pins back to the margin: on r28 the buffer above the
# recall unit's leaf took write_row[3] from -3.8 to +7.9 ps and the scan path into write_row[1] from
# 10.0 to 6.6 ps of hold. Returns the number of clock buffers swapped.
proc skew_ports_by_flavour {setup_margin hold_floor levels window} {
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in [concat scan_en $::env(PLACE_CLOCK_PORTS)] ? [continue] : $port}
  }]
  set ends {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    if {[[$path_end pin] instance] eq "NULL" || [sta::time_sta_ui [$path_end slack]] >= $setup_margin} continue
    lappend ends [get_full_name [$path_end pin]]
  }
  if {![llength $ends]} {
    return 0
  }
  set ports {}
  foreach pin [port_registers] {
    dict set ports [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
  set means {}
  foreach clock [all_clocks] {
    foreach corner $::env(CTS_CORNERS) {
      dict set means [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]
    }
  }
  set swapped 0
  set tried {}
  foreach end $ends {
    set pin [sta::find_pin $end]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
      if {[get_property $pin slack_max] >= $setup_margin} break
      set buffer [driver_of $net]
      if {$buffer eq "" || ![is_buffer $buffer]} break
      set net [[$buffer findITerm A] getNet]
      if {[dict exists $tried [$buffer getName]]} continue
      dict set tried [$buffer getName] 1
      set master [slower_master $buffer]
      if {$master eq ""} continue
      set below [clocked_below $buffer]
      if {[llength [lmap cell $below { expr {[[$cell getMaster] isBlock] ? $cell : [continue]} }]]} continue
      # The registers' data pins: hold on inputs, setup on outputs, before the swap.
      set pins {}
      foreach reg $below {
        foreach iterm [$reg getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
          set data [sta::find_pin "[$reg getName]/[[$iterm getMTerm] getName]"]
          if {$data eq "NULL" || [sta::is_clock $data]} continue
          set side [expr {[$iterm isOutputSignal] ? "slack_max" : "slack_min"}]
          set value [get_property $data $side]
          if {[string is double -strict $value]} {
            lappend pins [list [get_full_name $data] $side $value]
          }
        }
      }
      set before [get_property $pin slack_max]
      set old [[$buffer getMaster] getName]
      set touch [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      replace_cell [sta::find_instance [$buffer getName]] $master
      set keep [expr {[get_property $pin slack_max] > $before}]
      set why [expr {$keep ? "" : ", no gain"}]
      foreach item $pins {
        lassign $item name side value
        set limit [expr {$side eq "slack_max" ? $setup_margin : $hold_floor}]
        set now [get_property [sta::find_pin $name] $side]
        if {[string is double -strict $now] && $now < $limit && $now < $value} {
          set keep 0
          set why [format ", %s %s from %.1f to %.1f ps" $name [expr {$side eq "slack_max" ? "setup" : "hold"}] $value $now]
          break
        }
      }
      set latest -1e9
      foreach reg $below {
        if {!$keep || ![dict exists $ports [$reg getName]]} continue
        set clock_pin [sta::find_pin "[$reg getName]/CLK"]
        dict for {clock times} [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] {
          foreach corner $::env(CTS_CORNERS) {
            set offset [expr {[sta::time_sta_ui [dict get $times $corner]] - [dict get $means $clock $corner]}]
            set latest [expr {max($latest, $offset)}]
          }
        }
      }
      if {$latest > $window} {
        set keep 0
        set why [format ", a port register %.1f ps after the mean" $latest]
      }
      set line [format "  %s (%d registers) to %s: %s from %.1f to %.1f ps" [$buffer getName] [llength $below] \
                  $master $end $before [get_property $pin slack_max]]
      if {$keep} {
        puts $::report "$line, latest port register [format %.1f $latest] ps after the mean"
        incr swapped
      } else {
        puts $::report "$line, put back$why"
        replace_cell [sta::find_instance [$buffer getName]] $old
      }
      $buffer setDoNotTouch $touch
    }
  }
  return $swapped
}

# The worst slack in ps of a side (max or min) over every endpoint but one pin, by name.
proc worst_but {side skip} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 2 -endpoint_path_count 1] {
    if {[get_full_name [$path_end pin]] ne $skip} {
      lappend slacks [sta::time_sta_ui [$path_end slack]]
    }
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# A clock gate whose enable has less setup slack than the margin is clocked later where the buffers
# above it that clock nothing else take the next slower flavour, nearest first: its check and its
# registers both come later. At global route in r24 the RLS engine's gate was the last gate short, at
# -5.8 ps, after the global-route steps of flow/gate_enables.tcl. A swap stays where the enable's slack
# rises, the worst setup slack of the other endpoints falls neither below the margin nor, where it was
# below already, any further, and the worst hold slack falls neither below zero nor, where it was below
# already, any further. The registers under the gate are captured later, and the hold repair that follows
# takes up their margin. On r21's patched routes, the RLS gate's clock driver to RVT took its check from
# +1.1 to +9.0 ps and the other endpoints' worst setup from -22.6 to -14.4 ps, but a scan path into the
# gate's registers from +2.7 to -1.9 ps of hold, so it was put back there; the stage therefore tries the
# gates again after the hold repair. Returns the number of buffers swapped.
proc delay_gates_by_flavour {setup_margin} {
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst] && [$inst findITerm ENA] ne "NULL" && [[$inst findITerm ENA] getNet] ne "NULL"} {
      lappend enables [sta::find_pin "[$inst getName]/ENA"]
    }
  }
  set ends {}
  if {[llength $enables]} {
    foreach path_end [find_timing_paths -to $enables -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $setup_margin] {
      lappend ends [get_full_name [$path_end pin]]
    }
  }
  set swapped 0
  foreach end $ends {
    set pin [sta::find_pin $end]
    set gate [sta::sta_to_db_inst [$pin instance]]
    foreach buffer [exclusive_buffers [[$gate findITerm CLK] getNet]] {
      set master [slower_master $buffer]
      if {$master eq ""} continue
      set before [get_property $pin slack_max]
      set setup [worst_but max $end]
      set hold [worst_but min ""]
      set old [[$buffer getMaster] getName]
      set touch [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      replace_cell [sta::find_instance [$buffer getName]] $master
      set after [get_property $pin slack_max]
      set setup_now [worst_but max $end]
      set hold_now [worst_but min ""]
      if {$after > $before && ($setup_now >= $setup_margin || $setup_now >= $setup) &&
          ($hold_now >= 0 || $hold_now >= $hold)} {
        puts [format "  %s to %s: %s from %.1f to %.1f ps, other setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
                [$buffer getName] $master $end $before $after $setup $setup_now $hold $hold_now]
        incr swapped
      } else {
        replace_cell [sta::find_instance [$buffer getName]] $old
      }
      $buffer setDoNotTouch $touch
    }
  }
  return $swapped
}

# Outlines of every cell before the swaps: a swap that changed one would need new wires.
proc outlines {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set found [$inst getName] [list [$master getWidth] [$master getHeight]]
  }
  return $found
}

set outlines [outlines]
global_route -start_incremental
set skewed [skew_ports_by_flavour $::env(ECO_SETUP_MARGIN) $::env(SKEW_HOLD_FLOOR) $::env(SKEW_LEVELS) \
  $::env(SKEW_PORT_WINDOW)]
puts $report "port capture skew: $skewed clock buffers to a slower flavour"
set delayed [delay_gates_by_flavour $::env(ECO_SETUP_MARGIN)]
puts $report "clock-gate enables: $delayed clock buffers above gates to a slower flavour"
set sped [repair_setup_by_flavour $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_ROUNDS)]
puts $report "setup: $sped cells to a faster flavour"
set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set sharpened [repair_slew_by_flavour $slew_limit $::env(ECO_HOLD_MARGIN) $::env(ECO_SLEW_ROUNDS)]
puts $report "slew: $sharpened drivers to a faster flavour"
set slowed [repair_hold_by_flavour $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_ROUNDS)]
set delayed_late [delay_gates_by_flavour $::env(ECO_SETUP_MARGIN)]
if {$delayed_late} {
  incr slowed [repair_hold_by_flavour $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_ROUNDS)]
}
# The incremental router is left open: ending it reroutes the nets of every swapped cell, and in r07 that
# took the detailed wires off 187 nets, which sign-off found open.
set grown 0
dict for {name outline} [outlines] {
  if {![dict exists $outlines $name] || [dict get $outlines $name] ne $outline} {
    incr grown
  }
}
if {$grown} {
  error "$grown cells were added or changed their outline in the flavour swaps"
}
set unrouted [lmap net [$block getNets] {
  expr {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] > 1 && [$net getWire] eq "NULL" ? [$net getName] : [continue]}
}]
if {[llength $unrouted]} {
  error "[llength $unrouted] nets lost their wires in the flavour swaps, first [lindex $unrouted 0]"
}
puts $report "hold: $slowed cells to a slower flavour"
puts $report "clock-gate enables after the hold repair: $delayed_late clock buffers above gates to a slower flavour"
report_eco_figures "after flavour swaps"
elapsed {flavour swaps}

# REPAIR WITH NEW WIRES
# Branch balance, clock-pin slew buffers, repair_design and buffering for setup and hold change nets,
# and this router then routes the whole block again: the reroute of the r06 ECO had 25,016 violations
# after its first iteration and was still in its second after 70 minutes. It runs only with
# ECO_REROUTE = 1.
if {$::env(ECO_REROUTE)} {
  # BEFORE
  # Cells, masters, places and nets before the edits, so that only what changed is placed and routed again.
  set before {}
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} ? [continue] : [[$iterm getNet] getName]}
    }]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  # BRANCH BALANCE
  # The tree was balanced on estimated clock wires, and the routed branches of the first full pass spread
  # 59 ps from the mean at SS against 45 ps before routing. One round moves each branch by whole buffers
  # on the extracted delays. The incremental router can not follow a removed buffer (GRT-0703), so the
  # removals come before it starts and the insertions after.
  set moves [branch_moves]
  set moved [apply_moves $moves -1]
  remove_fillers
  global_route -start_incremental
  incr moved [apply_moves $moves 1]
  puts $report "branch balance moved $moved buffers"
  elapsed {branch balance}

  # CLOCK SLEW
  # Sign-off holds clock pins to 60 ps at TT, and the first full pass had 123 over, up to 170 ps, on
  # long wires where SS and TT slews differ little.
  puts $report "clock slew repair added [repair_clock_slew $::env(ECO_CLOCK_SLEW)] buffers"
  report_clock_balance $report $::env(CTS_CORNERS)

  # REPAIR
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  # Buffer removal, pin swaps and cloning would change nets of cells that are not rerouted, so they are
  # left out.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  elapsed {repair}

  # CHANGES
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  set removed [lmap name [dict keys $before] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
  puts $report "repair changed [dict size $changed] cells and removed [llength $removed]"

  # Unchanged cells are locked while the new and resized ones are legalized, and every net of a new,
  # resized or moved cell, or of a removed one, loses its wires and is routed again.
  if {[dict size $changed] || [llength $removed]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $changed $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getNet] getName] 1
          }
        }
      }
    }
    foreach name $removed {
      foreach net [lindex [dict get $before $name] 2] {
        dict set nets $net 1
      }
    }
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts $report "[dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set violations 0
    if {[file exists $reports/eco_drc.rpt]} {
      set file [open $reports/eco_drc.rpt]
      set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
      close $file
    }
    puts $report "detailed route violations $violations"
    elapsed {routing}
    # As after detailed route, violations are reported and the run goes on to the sign-off.
    if {$violations} {
      puts "WARNING: $violations violations after the ECO route, see $reports/eco_drc.rpt"
    }
  } else {
    global_route -end_incremental
  }
}

global_connect
check_supplies
write_db $build/8_eco.odb
close $report
