include = ["signoff/fjord_pimc.limits.toml", "signoff/fjord_pimc.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/fjord_pimc/1_synth.v"
odb = "build/fjord_pimc/6_final.odb"
gds = "build/fjord_pimc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fjord_pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fjord_pimc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout database after synthesis"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY, and NONSEQ and SEQ are decoded alike (interface notes, Registers), so only htrans[1] decides"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.u_sync.sync_stage1"]
modes = ["func"]
reason = "the core reset pin is asynchronous and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_ahb_rst_sync.u_sync.sync_stage1"]
modes = ["func"]
reason = "the fabric reset pin is asynchronous and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack", "core_rst"]
reason = "four-phase handshake of the register bridge, and the core's synchronized reset as a level that the fabric side reads"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_word_write", "u_bridge.req_word_addr", "u_bridge.req_word_wdata"]
reason = "request word held from req until ack, and captured under u_bridge.u_capture_gate, whose enable follows the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rsp_word_err", "u_bridge.rsp_word_rdata"]
reason = "response word held from ack until req falls, and captured under u_bridge.u_result_gate, whose enable follows the synchronized ack"

# The outline that the 54% starting utilization gives at the RTL freeze (runs/rtl_freeze.rst)
[[goal]]
figure = "die_area_um2"
max = 35720

# The bench's runs past the twelve that design.json can list
[[extra_bench]]
top = "fjord_pimc_tb"
files = ["tb/fjord_pimc_tb.sv"]
plusargs = ["+test=recall_rehit", "+test=reset_fabric_bus", "+test=ramp_read", "+test=save_event"]
