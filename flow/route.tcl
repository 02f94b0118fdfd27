source flow/common.tcl
source flow/checks.tcl
source flow/clock_balance.tcl
source flow/stage.tcl

read_db $build/7_global.odb
read_libraries $::env(CTS_CORNERS)
set_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set report [open $reports/route.txt w]
set started [clock seconds]
proc elapsed {step} {
  puts "ROUTE $step done at [expr {[clock seconds] - $::started}] s"
  puts $::report "$step done at [expr {[clock seconds] - $::started}] s"
}

# The global routes come from the previous stage, stored in the database.
if {![grt::have_routes]} {
  error "$build/7_global.odb holds no global routes"
}

# DETAILED ROUTE
# A net that the router cannot reach stops it with an error, and the database is kept for inspection.
# The router writes its violations after every iteration as well, one file an iteration beside the report,
# so that a route that converges slowly shows where its violations stay before it ends: r14's stopped after ten
# iterations with nothing to read.
if {[catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1} message]} {
  close $report
  write_db $build/7_route_failed.odb
  error $message
}
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
}
puts $report "detailed route violations $violations"
elapsed {detailed route}
# Violations are reported and the stage goes on, so that one run reaches the sign-off, whose routing check
# fails on them; the stage's report and the violation file name them.
if {$violations} {
  puts "WARNING: $violations violations after detailed route, see $reports/route_drc.rpt"
}
write_db $build/7_route.odb

# PARASITICS
# The extraction drops the router's patches from the database in memory, so it comes after the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef -corner SS $build/7_route.spef
read_spef -corner FF $build/7_route.spef
report_clock_balance $report $::env(CTS_CORNERS)
report_figures $report "detailed route, extracted"
elapsed {extraction}
close $report
