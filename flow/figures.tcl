# Slack at each corner, cells and area, as one block of lines in a stage's report.
proc report_figures {file title} {
  puts $file "\n$title"
  foreach corner {SS FF} {
    set setup [find_timing_paths -path_delay max -corner $corner -group_path_count 1]
    set hold [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    puts $file [format "%s: worst setup %.1f ps, worst hold %.1f ps" $corner \
      [sta::time_sta_ui [[lindex $setup 0] slack]] [sta::time_sta_ui [[lindex $hold 0] slack]]]
  }
  puts $file [format "total negative setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr count
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts $file [format "%d standard cells besides taps and fill, %.1f um2" $count $area]
  flush $file
}
