source flow/common.tcl

read_db $build/5_place.odb
read_libraries SS
set_parasitics

# A trial global route of the placed design. Its congestion table is the estimate.
global_route -allow_congestion
