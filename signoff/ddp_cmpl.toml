# Completion partition
include = "signoff/ddp_cmpl.limits.toml"
design = "designs/ddp_cmpl.json"

[files]
synth = "build/ddp_cmpl/1_2_yosys.v"
odb = "build/ddp_cmpl/6_final.odb"
gds = "build/ddp_cmpl/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddp_cmpl/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddp_cmpl/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The chip-level bench also builds the slices, whose interval and context
# SRAMs need their model
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds scan_en and test_mode low"

# Reserved fields of the buses
[[allow]]
what = "constant_output"
names = [
  "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]",
  "dma_data[118]", "dma_data[119]", "dma_data[120]", "dma_data[121]",
  "dma_data[122]", "dma_data[123]", "dma_data[124]", "dma_data[125]",
  "dma_data[126]", "dma_data[127]",
]
reason = "reserved bits of the completion records and the placement commands are constant by format"

[[allow]]
what = "unread_input"
names = [
  "cmd0_data[116]", "cmd0_data[117]", "cmd0_data[118]", "cmd0_data[119]",
  "cmd0_data[120]", "cmd0_data[121]", "cmd0_data[122]", "cmd0_data[123]",
  "cmd0_data[124]", "cmd0_data[125]", "cmd1_data[116]", "cmd1_data[117]",
  "cmd1_data[118]", "cmd1_data[119]", "cmd1_data[120]", "cmd1_data[121]",
  "cmd1_data[122]", "cmd1_data[123]", "cmd1_data[124]", "cmd1_data[125]",
  "cmd2_data[116]", "cmd2_data[117]", "cmd2_data[118]", "cmd2_data[119]",
  "cmd2_data[120]", "cmd2_data[121]", "cmd2_data[122]", "cmd2_data[123]",
  "cmd2_data[124]", "cmd2_data[125]", "cmd3_data[116]", "cmd3_data[117]",
  "cmd3_data[118]", "cmd3_data[119]", "cmd3_data[120]", "cmd3_data[121]",
  "cmd3_data[122]", "cmd3_data[123]", "cmd3_data[124]", "cmd3_data[125]",
]
reason = "reserved bits of the slices' command words carry nothing"

# Port budgets, from the mean clock arrival at the port registers
# Data inputs come from top-level registers and take a 20 ps minimum input
# delay (the plan, Port budgets). The other inputs keep 0.
[[timing.port]]
name = "*"
input_ns = [0.020, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "cmd*_data*"
modes = ["func"]
input_ns = [0.020, 0.608]

[[timing.port]]
name = "cmd*_valid"
modes = ["func"]
input_ns = [0.020, 0.558]

[[timing.port]]
name = "cmd*_ready"
modes = ["func"]
output_ns = [0.0, 0.558]

# The readies come straight from the top's pins (the plan, Port budgets)
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [-0.010, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [-0.010, 0.520]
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
input_ns = [0.020, 0.608]
