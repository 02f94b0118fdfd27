source flow/common.tcl

read_db $build/5_place.odb
read_libraries SS
set_parasitics

# A trial global route of the placed design, its overflow kept as the congestion estimate.
tee -file $reports/place_congestion.txt \
  [list global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt]
