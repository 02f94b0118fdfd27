# CLOCK-GATE ENABLES (flow/groute.tcl)
# A gate's enable is checked against the gate's own clock, which sits high in the tree, while the
# registers that launch it sit at leaves: in r22c the RLS engine's gate, 128 ps down the tree, took its
# enable from core_rst's register, clocked at 736 ps, and the check missed by 15.2 ps. repair_timing
# works on such a check but stops once resizing is spent (r22b: -25.8 ps). The procedures below place
# the gate, delay its clock and launch its enable earlier.

# A register that launches an enable with less than `margin` ps of setup slack, whose outputs hold at
# least `hold_margin` ps and whose data inputs have `setup_margin` ps of setup slack (it captures
# earlier too), is hung one stage higher, on the net that feeds its leaf buffer, so that it launches a
# buffer's delay earlier; the hold repair after it takes up any path that this shortens below its
# margin. Only a leaf buffer that clocks other registers, and no buffer or gate, is passed, so that a
# register moves once. The step can lose: in a trial on r22c's routes with placement estimates,
# u_rls.u_ctrl.wait_count[1], hung on the root net of its own gate's tree, took the RLS gate's check
# from -0.8 to -3.1 ps, for a cause not traced. The stage runs it after the gate placement, which in
# that trial left no register of the RLS gate's enable within the margin.
# Returns the registers moved, as {register leaf-net parent-net}.
proc launch_gate_enables {margin hold_margin setup_margin} {
  set block [ord::get_db_block]
  set enables {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst] && [$inst findITerm ENA] ne "NULL"} {
      lappend enables [sta::find_pin "[$inst getName]/ENA"]
    }
  }
  if {![llength $enables]} {
    return {}
  }
  # The startpoints are read first, since the slack queries below free the timer's path objects.
  set starts {}
  foreach path_end [find_timing_paths -to $enables -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set cell [[[[$path_end path] start_path] pin] instance]
    if {$cell eq "NULL"} continue
    lappend starts [list [sta::sta_to_db_inst $cell] [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  set moved {}
  set done {}
  foreach start $starts {
    lassign $start inst end slack
    if {$inst eq "NULL" || [dict exists $done $inst]} continue
    dict set done $inst 1
    set name [$inst getName]
    if {[is_buffer $inst] || [is_gate $inst] || [[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set leaf [$clock getNet]
    set driver [driver_of $leaf]
    set beside [lmap load [loads_of $leaf] {
      expr {[is_buffer [$load getInst]] || [is_gate [$load getInst]] ? $load : [continue]}
    }]
    if {$driver eq "" || ![is_buffer $driver] || [llength [loads_of $leaf]] < 2 || [llength $beside]} {
      puts [format "  %s: enable %s at %.1f ps, no leaf buffer to pass" $name $end $slack]
      continue
    }
    # Its outputs' hold slack, and the setup slack of its data inputs, which it captures earlier now.
    set hold 1e9
    set setup 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} continue
      set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set pin_slack [get_property $pin slack_min]
        if {[string is double -strict $pin_slack]} {
          set hold [expr {min($hold, $pin_slack)}]
        }
      } elseif {[$iterm isInputSignal]} {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
          set setup [expr {min($setup, $pin_slack)}]
        }
      }
    }
    if {$hold < $hold_margin || $setup < $setup_margin} {
      puts [format "  %s: enable %s at %.1f ps, hold %.1f ps, setup %.1f ps, left" $name $end $slack $hold $setup]
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $clock disconnect
    $clock connect $parent
    puts [format "  %s: enable %s at %.1f ps, hold %.1f ps, setup %.1f ps, moved from %s to %s" $name $end $slack \
            $hold $setup \
            [$leaf getName] [$parent getName]]
    lappend moved [list $name [$leaf getName] [$parent getName]]
  }
  return $moved
}

# The clock arrival in ps at the balance corner, averaged over a gate's loads.
proc gate_load_arrival {gate} {
  set corner $::env(CTS_BALANCE_CORNER)
  # The arrivals are read from the timer's paths, which a slack query brings up to date.
  sta::worst_slack_cmd max
  set times {}
  foreach iterm [loads_of [[$gate findITerm GCLK] getNet]] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return [mean $times]
}

# A gate whose enable arrives with less than `margin` ps of setup slack is moved to the median of its
# nets' other pins (the clock's driver, the gated clock's loads and the enable's driver), where the
# legalizer then puts it. In r22c the RLS engine's gate stood 13 um below the row of its clock driver,
# its three loads and its enable's OR4, whose 39 um of wire to it cost that OR4 53 ps. Returns the gates
# moved, as {gate arrival}, with the arrival at their loads before the move.
proc place_gates_by_enable {margin} {
  set block [ord::get_db_block]
  set enables {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst] && [$inst findITerm ENA] ne "NULL" && [[$inst findITerm ENA] getNet] ne "NULL"} {
      lappend enables [sta::find_pin "[$inst getName]/ENA"]
    }
  }
  if {![llength $enables]} {
    return {}
  }
  set gates {}
  foreach path_end [find_timing_paths -to $enables -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend gates [list [sta::sta_to_db_inst [[$path_end pin] instance]] [sta::time_sta_ui [$path_end slack]]]
  }
  set moved {}
  foreach entry $gates {
    lassign $entry gate slack
    set points {}
    foreach term {CLK GCLK ENA} {
      foreach iterm [[[$gate findITerm $term] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        if {$term eq "GCLK" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
        lappend points [$iterm getAvgXY]
      }
    }
    set xs [lsort -real [lmap point $points { lindex $point 1 }]]
    set ys [lsort -real [lmap point $points { lindex $point 2 }]]
    if {![llength $xs]} continue
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    lassign [$gate getLocation] old_x old_y
    set master [$gate getMaster]
    set x [expr {round($x - [$master getWidth] / 2)}]
    set y [expr {round($y - [$master getHeight] / 2)}]
    set arrival [gate_load_arrival $gate]
    $gate setLocation $x $y
    puts [format "  %s: enable at %.1f ps, from %.1f %.1f to %.1f %.1f um, loads clocked at %.1f ps" \
            [$gate getName] $slack [um $old_x] [um $old_y] [um $x] [um $y] $arrival]
    lappend moved [list $gate $arrival]
  }
  return $moved
}

# Once the moved gates' nets are routed again, a gate whose loads are now clocked earlier gets delay
# buffers in front of its clock pin, one for each CTS_DELAY_STEP that they gained, to the nearest: its
# registers keep their latency, and its own clock comes later, which the enable's check gains too.
# Returns the buffers added.
proc delay_moved_gates {moved} {
  set added 0
  foreach entry $moved {
    lassign $entry gate before
    set after [gate_load_arrival $gate]
    set steps [expr {int(round(($before - $after) / $::env(CTS_DELAY_STEP)))}]
    puts [format "  %s: loads clocked at %.1f ps, %.1f before the move, %d delay buffers" [$gate getName] \
            $after $before $steps]
    lassign [$gate getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
      set net [[$gate findITerm CLK] getNet]
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER)_ASAP7_75t_$::env(VT_BASE) \
        -net [sta::find_net [$net getName]] -load_pins [list [sta::find_pin "[$gate getName]/CLK"]] \
        -location [list [um $x] [um $y]] -buffer_name clkgate
      incr added
    }
  }
  return $added
}
