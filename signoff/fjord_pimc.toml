include = "signoff/fjord_pimc.limits.toml"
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

[power]
workload = "test=workload"
