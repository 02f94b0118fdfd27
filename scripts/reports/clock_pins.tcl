source scripts/reports/common.tcl
source flow/clock_balance.tcl

set corner $::env(CORNER)
set limit $::env(CLOCK_PIN_SLEW_PS)
report_open clock-pins
define_corners $corner
read_design $corner
read_mode func

# EVERY CLOCK PIN OVER THE LIMIT
# Clock pins of registers, gates and macros, with the driver of their net and its fanout, worst first.
set over {}
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[is_buffer $inst]} continue
  incr pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $limit} continue
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set driver [driver_of $net]
  set source [expr {$driver eq "" ? "port" : "[$driver getName] ([[$driver getMaster] getName])"}]
  lappend over [list $slew [get_full_name $pin] $source [llength [loads_of $net]]]
}
report ""
report [format "clock pins over %.1f ps at %s: %d of %d" $limit $corner [llength $over] $pins]
foreach item [lsort -real -decreasing -index 0 $over] {
  lassign $item slew name source fanout
  report [format "  %6.1f ps  %s  from %s, fanout %d" $slew $name $source $fanout]
}

# BRANCH SPREAD AND PORT REGISTERS
report ""
set file [open $::reports/clock-pins.balance.txt w]
report_clock_balance $file $corner
close $file
set in [open $::reports/clock-pins.balance.txt]
foreach line [split [string trim [read $in]] \n] {
  report $line
}
close $in
file delete $::reports/clock-pins.balance.txt

# A listing for diagnosis only: sign-off's clocks check judges these pins, so the report passes once written.
verdict 1 [format "listed %d clock pins over %.1f ps at %s" [llength $over] $limit $corner]
