# Slice partition
include = "signoff/ddp_slice.limits.toml"
design = "designs/ddp_slice.json"

[files]
synth = "build/ddp_slice/1_2_yosys.v"
odb = "build/ddp_slice/results/asap7/ddp_slice/base/6_final.odb"
gds = "build/ddp_slice/results/asap7/ddp_slice/base/6_final.gds"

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

# Port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "req_data*"
modes = ["func"]
input_ns = [0.0, 0.658]

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.0, 0.558]

[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.0, 0.558]

[[timing.port]]
name = "cmd_valid"
modes = ["func"]
output_ns = [0.0, 0.658]

[[timing.port]]
name = "cmd_data*"
modes = ["func"]
output_ns = [0.0, 0.658]

[[timing.port]]
name = "cmd_ready"
modes = ["func"]
input_ns = [0.0, 0.458]

[[timing.port]]
name = "rsp_valid"
modes = ["func"]
output_ns = [0.0, 0.658]

[[timing.port]]
name = "rsp_data*"
modes = ["func"]
output_ns = [0.0, 0.658]

[[timing.port]]
name = "rsp_ready"
modes = ["func"]
input_ns = [0.0, 0.558]

[[timing.port]]
name = "exc_*"
modes = ["func"]
output_ns = [0.0, 0.658]

[[timing.port]]
name = "ecc_fix"
modes = ["func"]
output_ns = [0.0, 0.658]

[[timing.port]]
name = "inj_*"
modes = ["func"]
input_ns = [0.0, 0.658]
