# Top level
include = "signoff/ddp_top.limits.toml"
design = "design.json"

[files]
synth = "build/ddp_top/1_2_yosys.v"
odb = "build/ddp_top/results/6_final.odb"
gds = "build/ddp_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddp_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds scan_en and test_mode low"
