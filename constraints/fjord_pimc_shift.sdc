# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]

# MODE
# Shift holds the scan enable of every scan flop at 1 and leaves the clock gates' test pins to the port,
# because the timer passes no clock edge through a gate whose test pin is tied to 1.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
# Each scan output is the AND of its chain's last flop with scan_en (flow/stitch.tcl), whose enable input
# shift holds at 1 like the flops' SE pins; the netlists before the stitch have no such gate.
set scan_out_gates [get_cells -quiet scan_out_gate_*]
if {[llength $scan_out_gates]} {
  set_case_analysis 1 [get_pins -of_objects $scan_out_gates -filter "name == B"]
}

source constraints/fjord_pimc_common.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival ahb_hclk]

# PORTS
# Every port has half of the shift period, against the clock of its domain. The scan enable is timed
# against core_clk alone: it drives 186 core gates and three fabric gates, and against ahb_hclk as well
# it paired the fabric's early clock with the core gates, 300 ps later, and failed hold for nothing.
set_input_delay {*}$core -max 5000 [concat $core_inputs $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $core_inputs $core_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core -max 5000 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core -min 0 [concat $core_outputs $core_scan_outputs]
set_input_delay {*}$fabric -max 5000 [concat $fabric_inputs $fabric_scan_inputs]
set_input_delay {*}$fabric -min 0 [concat $fabric_inputs $fabric_scan_inputs]
set_output_delay {*}$fabric -max 5000 [concat $fabric_outputs $fabric_scan_outputs]
set_output_delay {*}$fabric -min 0 [concat $fabric_outputs $fabric_scan_outputs]

