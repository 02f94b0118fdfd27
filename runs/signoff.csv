name,figure,value
fjord_pimc,bench_cycles_per_sample,8
fjord_pimc,bench_idle_from_ns,1532.5
fjord_pimc,bench_idle_to_ns,11532.5
fjord_pimc,bench_latency_cycles,16
fjord_pimc,bench_reseed_cycles,160
fjord_pimc,cell_area_um2,14916.3
fjord_pimc,core_area_um2,34890.7
fjord_pimc,die_area_um2,35719.2
fjord_pimc,excepted_endpoints,324
fjord_pimc,exceptions,9
fjord_pimc,hold_slack_ns,0.006501
fjord_pimc,max_delays_ns,1
fjord_pimc,period_ns,1
fjord_pimc,power_mw,39.2987
fjord_pimc,setup_slack_ns,0.004512
fjord_pimc,synth_cells,84141
fjord_pimc,timed_endpoints,68138
fjord_pimc,wire_length_um,684851
