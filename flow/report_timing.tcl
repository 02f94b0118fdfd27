source flow/common.tcl
source flow/checks.tcl

set mode $::env(MODE)
read_db $build/5_place.odb
read_libraries SS
set_parasitics
read_constraints constraints/fjord_pimc_$mode.sdc
estimate_parasitics -placement
check_constrained
set file [open $reports/place_timing_$mode.txt w]

# Cells on a path, its start and end aside.
proc depth {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [$pin instance]
    if {$cell ne "NULL"} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return [expr {max(0, [dict size $cells] - 2)}]
}

proc path_line {path_end} {
  set start [[[$path_end path] start_path] pin]
  return [format "%9.1f ps  depth %2d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [depth $path_end] \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}

# SUMMARY
puts $file "mode $mode, corner SS, placed, ideal clocks"
foreach side {max min} {
  puts $file [format "worst %s slack %.1f ps, total negative %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# WORST ENDPOINTS
puts $file "\nworst setup paths, one an endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts $file [path_line $path_end]
}

# ACCUMULATE LOOPS
puts $file "\naccumulate loops"
set flops {}
foreach cell [all_registers -cells] {
  dict set flops [get_full_name $cell] 1
}
foreach pattern $::env(PLACE_ACC_REGISTERS) {
  set registers [lmap cell [get_cells -quiet $pattern] { expr {[dict exists $flops [get_full_name $cell]] ? $cell : [continue]} }]
  if {![llength $registers]} {
    error "no registers match $pattern"
  }
  set paths [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1]
  if {![llength $paths]} {
    error "no path from $pattern back to itself"
  }
  puts $file "$pattern ([llength $registers] registers): [path_line [lindex $paths 0]]"
}

# GATED FLOPS
# check_constrained above found every register clocked. Behind each gate the flops' scan inputs must
# also keep their hold checks, which shift mode gets only while the gates' test pins stay free.
puts $file "\nclock gates"
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inputs {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set flop [$iterm getInst]
    if {[[$flop getMaster] findMTerm SI] ne "NULL"} {
      lappend inputs [get_pins [get_full_name [sta::find_instance [$flop getName]]]/SI]
    }
  }
  if {![llength $inputs]} {
    puts $file "[$inst getName]: no scan flops"
    continue
  }
  set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
  if {![llength $paths]} {
    error "no hold check on the scan inputs behind [$inst getName]"
  }
  puts $file "[$inst getName]: [llength $inputs] scan flops, worst SI hold [path_line [lindex $paths 0]]"
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/place_paths_$mode.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/place_paths_$mode.txt
close $file
