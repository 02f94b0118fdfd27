# Generator of runs/r27/estimate_vs_extracted.txt: run in OpenROAD from the checkout with DBF set to a
# final database whose SPEF lies beside it (r24: build/fjord_pimc/6_final.odb). Read-only.
source flow/common.tcl
source flow/checks.tcl
source flow/stage.tcl
read_db $::env(DBF)
read_libraries {SS}
set_parasitics
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET}} continue
  set n 0
  foreach it [$net getITerms] { if {[$it isInputSignal]} {incr n} }
  if {$n >= 12} { lappend nets [list [$net getName] $n] }
}
proc worst {name} {
  set w 0
  foreach p [get_pins -of_objects [sta::find_net $name]] {
    if {[get_property $p direction] ne "input"} continue
    foreach s [list [get_property $p slew_max_rise] [get_property $p slew_max_fall]] {
      if {[string is double -strict $s] && $s > $w} {set w $s}
    }
  }
  return $w
}
read_spef [file rootname $::env(DBF)].spef
set ext {}
foreach r $nets { dict set ext [lindex $r 0] [worst [lindex $r 0]] }
estimate_parasitics -placement
set out {}
foreach r $nets {
  lassign $r name n
  set e [worst $name]
  set x [dict get $ext $name]
  lappend out [list $name $n [format %.0f $e] [format %.0f $x] [expr {$e > 0 ? $x/$e : 0}]]
}
puts "nets with fanout >= 12: [llength $out]"
foreach r [lrange [lsort -real -decreasing -index 3 $out] 0 40] { puts [format "%-28s fo %3d est %4s ext %4s ratio %.2f" {*}$r] }
foreach lim {16 24 32 48 64} { set c 0; foreach r $out { if {[lindex $r 1] > $lim} {incr c} }; puts "fanout > $lim: $c" }
