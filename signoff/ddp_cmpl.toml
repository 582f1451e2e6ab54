# Completion partition
include = "signoff/ddp_cmpl.limits.toml"
design = "designs/ddp_cmpl.json"

[files]
synth = "build/ddp_cmpl/1_2_yosys.v"
odb = "build/ddp_cmpl/results/asap7/ddp_cmpl/base/6_final.odb"
gds = "build/ddp_cmpl/results/asap7/ddp_cmpl/base/6_final.gds"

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

# Port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd*_data*"
modes = ["func"]
input_ns = [0.0, 0.658]

[[timing.port]]
name = "cmd*_valid"
modes = ["func"]
input_ns = [0.0, 0.558]

[[timing.port]]
name = "cmd*_ready"
modes = ["func"]
output_ns = [0.0, 0.558]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.608]

[[timing.port]]
name = "ecc_*"
modes = ["func"]
output_ns = [0.0, 0.658]

[[timing.port]]
name = "inj_*"
modes = ["func"]
input_ns = [0.0, 0.658]
