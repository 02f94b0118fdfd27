# PORTS BY DOMAIN
set core_inputs [get_ports {ref_a_valid ref_a_data* ref_b_valid ref_b_data* ul_valid ul_data* evt_valid evt_data*}]
set core_outputs [get_ports {cln_valid cln_data* evt_done evt_hit}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set fabric_scan_inputs [get_ports {scan_in[12]}]
set fabric_scan_outputs [get_ports {scan_out[12]}]
set resets [get_ports {core_rst_n ahb_hresetn}]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# RESETS
# Both resets are asynchronous and enter a two-flop synchronizer in their own domain. Each is given
# its domain's clock so that the path counts as constrained, and then only the wire to the
# synchronizer is bounded, with no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ahb_hclk 0 [get_ports ahb_hresetn]
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

# REGISTER BRIDGE
# The request and response words are loaded only when their side starts a handshake and stay stable
# while the request or the acknowledge passes a two-flop synchronizer, so a crossing between the two
# domains' registers needs only its wire bounded, to one core period, and no hold check.
set fabric_registers [all_registers -clock ahb_hclk]
set core_registers [all_registers -clock core_clk]
set_max_delay -ignore_clock_latency 1000 -from $fabric_registers -to $core_registers
set_max_delay -ignore_clock_latency 1000 -from $core_registers -to $fabric_registers
set_false_path -hold -from $fabric_registers -to $core_registers
set_false_path -hold -from $core_registers -to $fabric_registers
