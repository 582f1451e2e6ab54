# Top level
include = "signoff/ddp_top.limits.toml"
design = "design.json"

[files]
synth = "build/ddp_top/1_2_yosys.v"
odb = "build/ddp_top/results/asap7/ddp_top/base/6_final.odb"
gds = "build/ddp_top/results/asap7/ddp_top/base/6_final.gds"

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

[[macro]]
name = "ddp_slice"
lef = "build/ddp_top/abstract/ddp_slice.lef"
lib = { slow = "build/ddp_top/abstract/ddp_slice_slow.lib", fast = "build/ddp_top/abstract/ddp_slice_fast.lib", typical = "build/ddp_top/abstract/ddp_slice_typical.lib" }

[[macro]]
name = "ddp_cmpl"
lef = "build/ddp_top/abstract/ddp_cmpl.lef"
lib = { slow = "build/ddp_top/abstract/ddp_cmpl_slow.lib", fast = "build/ddp_top/abstract/ddp_cmpl_fast.lib", typical = "build/ddp_top/abstract/ddp_cmpl_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds scan_en and test_mode low"

# Clocks and resets take the drivers of the other ports
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

# West edge test ports take the descriptor budget in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"

# Scan shift keeps the functional budgets
[[timing.port]]
name = "dsc*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ctx_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
