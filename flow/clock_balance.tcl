proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net above a register that clocks its branch and nothing else: the first net upwards with a single
# load, or the output of the nearest gate.
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    # A register's own level buffer (level_registers) or skew buffer (skew_port_captures) belongs to the
    # branch above it: as a branch of its own, the balance took the level buffer out again (r21).
    if {$driver ne "" && ([string match clklevel* [$driver getName]] || [string match clkskew* [$driver getName]])} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[llength [loads_of $net]] == 1 || $driver eq "" || [is_gate $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no branch found above [[$iterm getInst] getName]"
}

# Whether a gate clocks further gates, through buffers.
proc has_inner_gates {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        return 1
      }
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Buffers above a branch that clock nothing else, nearest first. The search goes on above a gate that
# clocks only this branch.
proc exclusive_buffers {branch} {
  set found {}
  set net $branch
  while {[llength [loads_of $net]] == 1} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[is_gate $driver]} {
      if {[has_inner_gates $driver]} break
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![is_buffer $driver]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# Register latencies in ps at one corner, as {clock {branch {latency ...}}}, with the same early and late
# midpoints that the SDC's port budgets count from.
proc branch_latencies {corner} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set branch [branch_of [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]]
      set list [expr {[dict exists $found $clock $branch] ? [dict get $found $clock $branch] : {}}]
      dict set found $clock $branch [lappend list [sta::time_sta_ui [dict get $corners $corner]]]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Moves a branch by whole buffers: later by putting them in front of its loads, earlier by taking out
# buffers that clock nothing else. Returns the number of buffers moved.
proc shift_branch {branch steps} {
  if {$steps > 0} {
    set driver [driver_of $branch]
    set near [expr {$driver ne "" ? $driver : [[lindex [loads_of $branch] 0] getInst]}]
    lassign [$near getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
      set loads [lmap iterm [loads_of $branch] { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
      set net [expr {[llength $loads] > 1 ? [list -net [sta::find_net [$branch getName]]] : {}}]
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER)_ASAP7_75t_$::env(VT_BASE) {*}$net \
        -load_pins $loads -location [list [um $x] [um $y]] -buffer_name clkdelay
    }
    return $steps
  }
  set buffers [lrange [exclusive_buffers $branch] 0 [expr {-$steps - 1}]]
  # On a routed database the wires of a removed buffer go first, and the nets are routed again.
  foreach buffer $buffers {
    foreach term {A Y} {
      set net [[$buffer findITerm $term] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}[lmap buffer $buffers { sta::find_instance [$buffer getName] }]
  }
  return [expr {-[llength $buffers]}]
}

# Latencies of the macros' clock pins in ps at one corner, as {clock {branch latency}}.
proc macro_latencies {corner} {
  set found {}
  foreach inst [dict values [find_macros]] {
    set iterm [$inst findITerm clk]
    set pin [sta::find_pin "[$inst getName]/clk"]
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set found $clock [branch_of $iterm] [sta::time_sta_ui [dict get $times $corner]]
    }
  }
  return $found
}

# The tree builder balances the gated branches against each other from its own delay estimates, which
# leave whole branches up to 60 ps early or late while the registers within a branch agree to a few ps.
# Each round moves every branch that is further than the tolerance from its clock's target at the slow
# corner, by the whole buffers that cover the difference. The macros' clock pins follow the same mean. Returns the number of
# buffers moved.
proc branch_moves {} {
  set corner $::env(CTS_BALANCE_CORNER)
  set macros [macro_latencies $corner]
  set moves {}
  dict for {clock branches} [branch_latencies $corner] {
    # A late branch with no buffer of its own can only be matched by delaying the others, so the target
    # rises to the latest such branch, less the tolerance.
    set target [mean [concat {*}[dict values $branches]]]
    dict for {branch latencies} $branches {
      set latency [mean $latencies]
      if {$latency - $target > $::env(CTS_BALANCE_TOLERANCE) && ![llength [exclusive_buffers $branch]]} {
        set target [expr {max($target, $latency - $::env(CTS_BALANCE_TOLERANCE))}]
      }
    }
    set offsets [dict map {branch latencies} $branches { expr {[mean $latencies] - $target} }]
    if {[dict exists $macros $clock]} {
      dict for {branch latency} [dict get $macros $clock] {
        dict set offsets $branch [expr {$latency - $target}]
      }
    }
    dict for {branch offset} $offsets {
      if {abs($offset) <= $::env(CTS_BALANCE_TOLERANCE)} continue
      set steps [expr {-round($offset / $::env(CTS_DELAY_STEP))}]
      if {$steps != 0} {
        lappend moves [list $branch $steps]
      }
    }
  }
  return $moves
}

# Moves every branch of a list from branch_moves whose steps have the given sign, and returns the number
# of buffers moved.
proc apply_moves {moves sign} {
  set moved 0
  foreach move $moves {
    lassign $move branch steps
    if {$steps * $sign > 0} {
      incr moved [expr {abs([shift_branch $branch $steps])}]
    }
  }
  return $moved
}

# Delay that every branch below one clock net needs goes once on that net instead of once on each branch:
# where all loads of the net above a branch's driver drive branches to be delayed, the smallest of their
# steps less one moves up to that net, level by level. In r17 the 24 gates of the coefficient bank, most of them on
# the leaf nets of one tree, each got eight or nine delay buffers at its own output, and the 79 of them that were
# legalized into one 10 um tile above u_snap1 held 564 of the router's 6,190 violations after its second
# iteration (runs/r17_seventh_pass.rst). Returns the moves with the delays hoisted.
proc hoist_moves {moves} {
  set positive [dict create]
  set hoisted {}
  foreach move $moves {
    lassign $move branch steps
    if {$steps > 0} {
      dict set positive $branch $steps
    } else {
      lappend hoisted $move
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set groups [dict create]
    dict for {branch steps} $positive {
      set driver [driver_of $branch]
      if {$driver eq ""} continue
      if {[is_gate $driver]} {
        set above [[$driver findITerm CLK] getNet]
      } elseif {[is_buffer $driver]} {
        set above [[$driver findITerm A] getNet]
      } else {
        continue
      }
      if {$above ne "NULL" && [driver_of $above] ne ""} {
        dict lappend groups $above $branch
      }
    }
    dict for {above branches} $groups {
      # Each driver has one output, so the counts agree only when every load of the net is such a driver.
      set loads [loads_of $above]
      if {[llength $loads] < 2 || [llength $branches] != [llength $loads]} continue
      # Each branch keeps one step of its own, so that a later round can still take it back: a late branch
      # with no buffer of its own raises every other branch's target (branch_moves).
      set common [expr {[tcl::mathfunc::min {*}[lmap branch $branches { dict get $positive $branch }]] - 1}]
      if {$common < 1} continue
      foreach branch $branches {
        set left [expr {[dict get $positive $branch] - $common}]
        if {$left > 0} {
          dict set positive $branch $left
        } else {
          dict unset positive $branch
        }
      }
      set before [expr {[dict exists $positive $above] ? [dict get $positive $above] : 0}]
      dict set positive $above [expr {$before + $common}]
      set changed 1
    }
  }
  dict for {branch steps} $positive {
    lappend hoisted [list $branch $steps]
  }
  return $hoisted
}

# The clock tree's buffers, held with dont_touch so that timing repair leaves them alone. In r20 the tree
# stage's setup repair swapped the root buffer, a first-level buffer and the buffer and gate above the RLS
# engine's registers to SLVT, and the balanced branches drifted from 35.5 to 53.6 ps off the mean
# (runs/r21_level_trial.rst). Returns the number held.
proc hold_clock_buffers {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_buffer $inst] || [$inst findITerm Y] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/Y"]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  return $held
}

# The clock gates' masters, as {name master}. The gates stay free during repair, since their enable and
# test inputs are data nets that it may need to buffer, and restore_gate_masters takes back any swap or
# resize that it made to them.
proc gate_masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst]} {
      dict set found [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $found
}

# Puts back every gate whose master differs from a list of gate_masters. Returns the number restored.
proc restore_gate_masters {masters} {
  set restored 0
  dict for {name master} $masters {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      replace_cell [sta::find_instance $name] $master
      incr restored
    }
  }
  return $restored
}

# A register that hangs on a clock net beside buffers or gates sits a stage or more above its neighbours
# and is clocked early, and the branch balance, which moves whole branches, cannot reach it: in r20
# u_rls.narrow_count[1] shared a net of the RLS P buffers' tree with three leaf buffers and reached global
# route 65.4 ps before the mean, 15 ps outside the port registers' window (runs/r21_level_trial.rst). Such
# registers get a buffer of their own on that net, of the master of a buffer beside them, at their centre,
# so that every register below the net sits the same number of stages down. Returns the number of
# buffers added.
proc level_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [is_buffer $inst] || [is_gate $inst] || [[$inst getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend found [$net getName] $iterm
  }
  set added 0
  dict for {name iterms} $found {
    set net [$block findNet $name]
    set beside [lmap load [loads_of $net] {
      set inst [$load getInst]
      expr {[is_buffer $inst] || [is_gate $inst] ? $inst : [continue]}
    }]
    if {![llength $beside]} continue
    set buffers [lmap inst $beside { expr {[is_buffer $inst] ? $inst : [continue]} }]
    set master [expr {[llength $buffers] ? [[[lindex $buffers 0] getMaster] getName] :
                      "$::env(CTS_DELAY_BUFFER)_ASAP7_75t_$::env(VT_BASE)"}]
    set x [expr {round([mean [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]])}]
    set y [expr {round([mean [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]])}]
    set pins [lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/CLK" }]
    insert_buffer -buffer_cell $master -net [sta::find_net $name] -load_pins $pins \
      -location [list [um $x] [um $y]] -buffer_name clklevel
    puts "  $name: [llength $pins] registers beside [llength $beside] buffers or gates, own $master"
    incr added
  }
  return $added
}

proc balance_branches {} {
  set moves [branch_moves]
  if {$::env(CTS_BALANCE_HOIST)} {
    set moves [hoist_moves $moves]
  }
  return [expr {[apply_moves $moves -1] + [apply_moves $moves 1]}]
}

# A clock pin whose slew at the slowest loaded corner is over the limit gets a buffer next to it,
# shared with the other such pins of its net. With skip_macros, the macros' clock pins are left out.
# Returns the number of buffers added.
proc repair_clock_slew {limit {skip_macros 0}} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_buffer $inst] || ($skip_macros && [[$inst getMaster] isBlock])} continue
    dict lappend over [get_full_name [get_net -of_objects $pin]] $pin
  }
  set added 0
  dict for {net pins} $over {
    set xs [lmap pin $pins { lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0 }]
    set ys [lmap pin $pins { lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 1 }]
    set location [list [um [expr {round([mean $xs])}]] [um [expr {round([mean $ys])}]]]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER)_ASAP7_75t_$::env(VT_BASE) -net [sta::find_net $net] \
      -load_pins $pins -location $location -buffer_name clkslew
    incr added
  }
  return $added
}

# A copy of a clock net's driver, on the same input nets, that takes the given loads on a net of its own
# and stands at their centre. Its name and its net's carry the prefix and the first free index.
proc copy_driver {driver net loads prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "${prefix}_${index}_[$driver getName]"] ne "NULL" ||
         [$block findNet "${prefix}_${index}_[$net getName]"] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "${prefix}_${index}_[$driver getName]"]
  set output [odb::dbNet_create $block "${prefix}_${index}_[$net getName]"]
  $output setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set term [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      [$copy findITerm $term] connect $output
    } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      [$copy findITerm $term] connect [$iterm getNet]
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set cx [expr {round([mean [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]])}]
  set cy [expr {round([mean [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]])}]
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  return $copy
}

# A clock net whose register pins are slow at the slowest loaded corner is split in two along its longer
# side: a copy of its driver, on the same input nets, takes the half of the loads further from the
# driver and stands at their centre. Both halves keep the number of stages, so the split shortens the
# slow wire without the 20 to 30 ps that a buffer in series adds to only some registers of a branch. The
# macros' clock pins and nets with fewer than four loads are left alone. Returns the number of copies.
proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![sta::is_clock $pin]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_buffer $inst] || [is_gate $inst]} continue
    dict set slow [[[$inst findITerm CLK] getNet] getName] 1
  }
  set copies 0
  foreach name [dict keys $slow] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    set loads [loads_of $net]
    if {$driver eq "" || [llength $loads] < 4 || !([is_buffer $driver] || [is_gate $driver])} continue
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set origin [lindex [$driver getLocation] $axis]
    set sorted [lsort -real -index 1 [lmap iterm $loads { list $iterm [expr {abs([lindex [[$iterm getInst] getLocation] $axis] - $origin)}] }]]
    set far [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $item 0 }]
    copy_driver $driver $net $far clksplit
    incr copies
  }
  return $copies
}

# Registers that an input port's path reaches with less setup slack than the margin are clocked later by
# whole delay buffers at their clock pins, as far as the slack of the paths that they launch and the port
# registers' window allow. An input's budget counts from the mean arrival, and in r21 the RLS engine's
# control registers, at the early end of a branch of 228 registers that spread 26 ps, were clocked 35 ps
# before the mean: the evt_valid paths into them missed setup by 24.8 ps at global route
# (runs/r21_level_trial.rst). The offset after the delay stays under the limit at every loaded corner,
# where the step scales with the mean latency. Registers on one net with the same number of steps share
# the buffers. Returns the number of buffers added.
proc skew_port_captures {margin limit} {
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in [concat scan_en $::env(PLACE_CLOCK_PORTS)] ? [continue] : $port}
  }]
  set corners $::env(CTS_CORNERS)
  set balance $::env(CTS_BALANCE_CORNER)
  set means {}
  foreach clock [all_clocks] {
    foreach corner $corners {
      dict set means [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]
    }
  }
  # The endpoints are read first, since the slack queries below free the timer's path objects.
  set ends {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set cell [[$path_end pin] instance]
    if {$cell eq "NULL"} continue
    lappend ends [list [sta::sta_to_db_inst $cell] [sta::time_sta_ui [$path_end slack]]]
  }
  set groups {}
  foreach end $ends {
    lassign $end inst slack
    if {$inst eq "NULL" || $slack >= $margin || [is_buffer $inst] || [is_gate $inst] || [[$inst getMaster] isBlock]} continue
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    set clock_pin [sta::find_pin "[$inst getName]/CLK"]
    set launched 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
          set launched [expr {min($launched, $pin_slack)}]
        }
      }
    }
    set steps [expr {int(ceil(($margin - $slack) / $::env(CTS_DELAY_STEP)))}]
    set steps [expr {min($steps, int(floor(($launched - $margin) / $::env(CTS_DELAY_STEP))))}]
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] {
      foreach corner $corners {
        set offset [expr {[sta::time_sta_ui [dict get $times $corner]] - [dict get $means $clock $corner]}]
        set step [expr {$::env(CTS_DELAY_STEP) * [dict get $means $clock $corner] / [dict get $means $clock $balance]}]
        set steps [expr {min($steps, int(floor(($limit - $offset) / $step)))}]
      }
    }
    puts [format "  %s: setup %.1f ps from an input, %.1f ps launched, %d steps" [$inst getName] $slack $launched $steps]
    if {$steps < 1} continue
    dict lappend groups [list [[[$inst findITerm CLK] getNet] getName] $steps] $inst
  }
  set added 0
  dict for {key insts} $groups {
    lassign $key name steps
    set x [expr {round([mean [lmap inst $insts { lindex [$inst getLocation] 0 }]])}]
    set y [expr {round([mean [lmap inst $insts { lindex [$inst getLocation] 1 }]])}]
    for {set step 0} {$step < $steps} {incr step} {
      set net [[[lindex $insts 0] findITerm CLK] getNet]
      set pins [lmap inst $insts { sta::find_pin "[$inst getName]/CLK" }]
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER)_ASAP7_75t_$::env(VT_BASE) -net [sta::find_net [$net getName]] \
        -load_pins $pins -location [list [um $x] [um $y]] -buffer_name clkskew
      incr added
    }
  }
  return $added
}

# Registers that a port launches or captures, as clock pins. The scan enable reaches every flop and is
# left out, and so are the clocks and the clock gates.
proc port_registers {} {
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in [concat scan_en $::env(PLACE_CLOCK_PORTS)] ? [continue] : $port}
  }]
  set cells {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [[$path_end pin] instance]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [[[[$path_end path] start_path] pin] instance]
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    if {$cell eq "NULL" || [string match ICG* [get_name [$cell cell]]]} continue
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/CLK]
  }
  return $pins
}

# Latencies and spread for each clock, and the registers that ports launch or capture against the mean.
proc report_clock_balance {file corners} {
  foreach corner $corners {
    dict for {clock branches} [branch_latencies $corner] {
      set all [lsort -real [concat {*}[dict values $branches]]]
      set target [mean $all]
      set worst 0.0
      dict for {branch latencies} $branches {
        set worst [expr {max($worst, abs([mean $latencies] - $target))}]
      }
      puts $file [format "%s %s: %d registers in %d branches, latency %.1f to %.1f ps, mean %.1f ps, worst branch %.1f ps off" \
        $clock $corner [llength $all] [dict size $branches] [lindex $all 0] [lindex $all end] $target $worst]
      set macros [macro_latencies $corner]
      if {[dict exists $macros $clock]} {
        set offsets [lsort -real [lmap latency [dict values [dict get $macros $clock]] { expr {$latency - $target} }]]
        puts $file [format "%s %s: %d macro clock pins, %.1f to %.1f ps off the mean" $clock $corner [llength $offsets] \
          [lindex $offsets 0] [lindex $offsets end]]
      }
    }
  }

  set pins [port_registers]
  foreach corner $corners {
    set means {}
    foreach clock [all_clocks] {
      dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]
    }
    set offsets {}
    foreach pin $pins {
      dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        set offset [expr {[sta::time_sta_ui [dict get $times $corner]] - [dict get $means $clock]}]
        lappend offsets [list $offset [get_full_name $pin]]
      }
    }
    set offsets [lsort -real -index 0 $offsets]
    puts $file [format "port registers %s: %d, from %.1f ps (%s) to %.1f ps (%s) off the mean" $corner [llength $offsets] \
      {*}[lindex $offsets 0] {*}[lindex $offsets end]]
  }
}
