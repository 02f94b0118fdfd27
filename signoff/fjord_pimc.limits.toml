kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_256x128 = 3.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ahb_hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["ul_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["cln_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[goal]]
figure = "bench_cycles_per_sample"
max = 8

[[goal]]
figure = "bench_max_latency_cycles"
max = 25

[[goal]]
figure = "bench_max_reseed_cycles"
max = 280

[[goal]]
figure = "die_area_um2"
max = 36667
