# Completion partition
include = "signoff/ddp_cmpl.limits.toml"
design = "designs/ddp_cmpl.json"

[files]
synth = "build/ddp_cmpl/1_2_yosys.v"
odb = "build/ddp_cmpl/results/6_final.odb"
gds = "build/ddp_cmpl/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddp_cmpl/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddp_cmpl/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds scan_en and test_mode low"
