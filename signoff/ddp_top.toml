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
gds = "build/ddp_slice/results/asap7/ddp_slice/base/6_final.gds"
report = "build/signoff/ddp_slice/report.json"
lib = { slow = "build/ddp_top/abstract/ddp_slice_slow.lib", fast = "build/ddp_top/abstract/ddp_slice_fast.lib", typical = "build/ddp_top/abstract/ddp_slice_typical.lib" }

[[macro]]
name = "ddp_cmpl"
lef = "build/ddp_top/abstract/ddp_cmpl.lef"
gds = "build/ddp_cmpl/results/asap7/ddp_cmpl/base/6_final.gds"
report = "build/signoff/ddp_cmpl/report.json"
lib = { slow = "build/ddp_top/abstract/ddp_cmpl_slow.lib", fast = "build/ddp_top/abstract/ddp_cmpl_fast.lib", typical = "build/ddp_top/abstract/ddp_cmpl_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds scan_en and test_mode low"

# Clock-domain crossings of the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.pending", "u_regs.ack_q"]
reason = "bridge request into clk and its acknowledge into pclk, each through a two-flop ddp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.addr", "u_apb_bridge.wdata", "u_apb_bridge.write"]
reason = "held from the request until the acknowledge returns, and read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.error"]
reason = "held in clk from the acknowledge onwards, and taken in pclk only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset into u_core_reset_sync, released on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset into u_apb_reset_sync, released on pclk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_stage2"]
modes = ["func"]
reason = "core reset state carried into pclk by u_core_state_sync, which asserts at once and releases on pclk"

# Constant partition outputs
[[crossing]]
scheme = "static"
from = ["u_slice*.cmd_data[116]", "u_slice*.cmd_data[117]", "u_cmpl.dma_data[12*]", "u_cmpl.dma_data[118]", "u_cmpl.dma_data[119]", "u_cmpl.cpl_data[58]", "u_cmpl.cpl_data[59]", "u_cmpl.cpl_data[60]", "u_cmpl.cpl_data[61]"]
reason = "tied to 0 inside the partition, so its view has no timing arc for the pin"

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
