# Slice partition
include = "signoff/ddp_slice.limits.toml"
design = "designs/ddp_slice.json"

[files]
synth = "build/ddp_slice/1_2_yosys.v"
odb = "build/ddp_slice/results/6_final.odb"
gds = "build/ddp_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddp_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddp_slice/shift.sdc"]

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
