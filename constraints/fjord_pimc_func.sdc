# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]

# MODE
# Functional mode holds scan shift off at the port, which also stops the clock gates' test override.
set_case_analysis 0 [get_ports scan_en]

source constraints/fjord_pimc_common.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival ahb_hclk]

# SAMPLE AND EVENT PORTS
set_input_delay {*}$core -max 400 [get_ports {ref_a_valid ref_a_data* ref_b_valid ref_b_data*}]
set_input_delay {*}$core -max 450 [get_ports {ul_valid ul_data*}]
set_input_delay {*}$core -max 500 [get_ports {evt_valid evt_data*}]
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 550 [get_ports {cln_valid cln_data*}]
set_output_delay {*}$core -max 500 [get_ports {evt_done evt_hit}]
set_output_delay {*}$core -min 0 $core_outputs

# AHB PORT
set_input_delay {*}$fabric -max 1250 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1250 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# SCAN PORTS
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 1250 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1250 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 1250 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs
