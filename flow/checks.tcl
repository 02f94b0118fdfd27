# Reads an SDC and stops on any warning, such as a name that matches nothing.
proc read_constraints {file} {
  tee -variable log [list read_sdc $file]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# Stops on unconstrained endpoints, unclocked registers, loops and the like. Only the asynchronous
# inputs, which a set_max_delay bounds, may go without an input delay.
proc check_constrained {} {
  tee -variable log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  if {[string trim $log] ne ""} {
    error "check_setup:\n[join [lrange [split $log \n] 0 20] \n]"
  }
  tee -variable log -quiet {check_setup -verbose -no_input_delay -no_output_delay}
  foreach line [split $log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    if {$name ni [concat $::env(PLACE_ASYNC_INPUTS) $::env(PLACE_CLOCK_PORTS)]} {
      error "port $name has no delay: $log"
    }
  }
}

# Every macro is fixed, inside the core, on the manufacturing grid and free of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [dict values [find_macros]] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin is on its net, and both grids reach every instance.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
