# Slice partition, revision A1

# Run from the root of the A1 source tree (make a1-signoff). There the design
# description, RTL and bench carry the respin's patches, and build/ leads to
# the A1 builds. The sign-off command reads the paths inside a design
# description from the root that it runs in, so the patched description,
# named from this checkout, would test the A0 RTL.
include = "signoff/ddp_slice.limits.toml"
design = "designs/ddp_slice.json"

[files]
synth = "build/ddp_slice/1_2_yosys.v"
odb = "build/ddp_slice/6_final.odb"
gds = "build/ddp_slice/6_final.gds"

# A1 is a metal-only change of the routed A0 slice. The start is a link to
# the A0 database that the ECO read, which it leaves in the A1 build. V0 is
# the only routing or cut layer below M1.
[frozen]
start = "build/ddp_slice/a0_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0"]
reason = "the overlap trim is wired from spare cells that A0 placed and clocked, on M1 and above"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# Reserved fields of the partition buses
[[allow]]
what = "constant_output"
names = [
  "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]",
  "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]",
  "cmd_data[124]", "cmd_data[125]", "rsp_data[39]", "rsp_data[42]",
  "rsp_data[43]", "rsp_data[44]", "rsp_data[45]", "rsp_data[46]",
  "rsp_data[47]", "rsp_data[48]", "rsp_data[49]", "rsp_data[50]",
  "rsp_data[51]", "rsp_data[52]", "rsp_data[53]", "rsp_data[54]",
  "rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]",
  "rsp_data[59]", "rsp_data[60]", "rsp_data[61]", "rsp_data[62]",
]
reason = "reserved bits of the command words and the context responses, and the response kind bit that both kinds set, are constant by format"

[[allow]]
what = "unread_input"
names = [
  "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]",
  "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]",
  "req_data[124]", "req_data[125]",
]
reason = "reserved bits of the request words carry nothing"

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
name = "req_data*"
modes = ["func"]
input_ns = [0.020, 0.608]

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.020, 0.558]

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
input_ns = [0.020, 0.608]
