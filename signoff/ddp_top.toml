# Top level
include = "signoff/ddp_top.limits.toml"
design = "design.json"

[files]
synth = "build/ddp_top/1_2_yosys.v"
odb = "build/ddp_top/results/asap7/ddp_top/fix/6_final.odb"
gds = "build/ddp_top/results/asap7/ddp_top/fix/6_final.gds"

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
gds = "build/ddp_slice/6_final.gds"
report = "build/signoff/ddp_slice/report.json"
lib = { slow = "build/ddp_top/abstract/ddp_slice_slow.lib", fast = "build/ddp_top/abstract/ddp_slice_fast.lib", typical = "build/ddp_top/abstract/ddp_slice_typical.lib" }

[[macro]]
name = "ddp_cmpl"
lef = "build/ddp_top/abstract/ddp_cmpl.lef"
gds = "build/ddp_cmpl/6_final.gds"
report = "build/signoff/ddp_cmpl/report.json"
lib = { slow = "build/ddp_top/abstract/ddp_cmpl_slow.lib", fast = "build/ddp_top/abstract/ddp_cmpl_fast.lib", typical = "build/ddp_top/abstract/ddp_cmpl_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "ddp_slice/scan_in*" = 0, "ddp_cmpl/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds scan_en and test_mode low, and the partitions' scan_in pins, tied low in the RTL and joined to the chains by the stitching, carry no function there"

# Reserved fields and unused port bits
[[allow]]
what = "constant_output"
names = [
  "ctx_rsp_data[9]", "ctx_rsp_data[10]", "ctx_rsp_data[11]",
  "ctx_rsp_data[12]", "ctx_rsp_data[13]", "ctx_rsp_data[14]",
  "ctx_rsp_data[15]", "ctx_rsp_data[16]", "ctx_rsp_data[17]",
  "ctx_rsp_data[18]", "ctx_rsp_data[19]", "ctx_rsp_data[20]",
  "ctx_rsp_data[21]", "ctx_rsp_data[22]", "ctx_rsp_data[23]",
  "ctx_rsp_data[24]", "ctx_rsp_data[25]", "ctx_rsp_data[26]",
  "ctx_rsp_data[27]", "ctx_rsp_data[28]", "ctx_rsp_data[29]",
  "ctx_rsp_data[30]", "ctx_rsp_data[31]", "ctx_rsp_data[64]",
  "ctx_rsp_data[65]", "ctx_rsp_data[66]", "ctx_rsp_data[67]",
  "ctx_rsp_data[68]", "ctx_rsp_data[69]", "ctx_rsp_data[70]",
  "ctx_rsp_data[71]", "ctx_rsp_data[72]", "ctx_rsp_data[73]",
  "ctx_rsp_data[74]", "ctx_rsp_data[75]", "ctx_rsp_data[76]",
  "ctx_rsp_data[77]", "ctx_rsp_data[78]", "ctx_rsp_data[79]",
  "ctx_rsp_data[80]", "ctx_rsp_data[81]", "ctx_rsp_data[82]",
  "ctx_rsp_data[83]", "ctx_rsp_data[84]", "ctx_rsp_data[85]",
  "ctx_rsp_data[86]", "ctx_rsp_data[87]", "ctx_rsp_data[88]",
  "ctx_rsp_data[89]", "ctx_rsp_data[90]", "ctx_rsp_data[91]",
  "ctx_rsp_data[92]", "ctx_rsp_data[93]", "ctx_rsp_data[94]",
  "ctx_rsp_data[95]", "ctx_rsp_data[96]", "ctx_rsp_data[97]",
  "ctx_rsp_data[98]", "ctx_rsp_data[99]", "ctx_rsp_data[100]",
  "ctx_rsp_data[101]", "ctx_rsp_data[102]", "ctx_rsp_data[103]",
  "ctx_rsp_data[104]", "ctx_rsp_data[105]", "ctx_rsp_data[106]",
  "ctx_rsp_data[107]", "ctx_rsp_data[108]", "ctx_rsp_data[109]",
  "ctx_rsp_data[110]", "ctx_rsp_data[111]", "ctx_rsp_data[112]",
  "ctx_rsp_data[113]", "ctx_rsp_data[114]", "ctx_rsp_data[115]",
  "ctx_rsp_data[116]", "ctx_rsp_data[117]", "ctx_rsp_data[118]",
  "ctx_rsp_data[119]", "ctx_rsp_data[122]", "ctx_rsp_data[123]",
  "ctx_rsp_data[124]", "ctx_rsp_data[125]",
]
reason = "reserved bits of the context responses are constant by format"

[[allow]]
what = "unread_input"
names = [
  "apb_penable", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
  "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
  "ctx_req_data[116]", "ctx_req_data[117]", "ctx_req_data[118]",
  "ctx_req_data[119]", "ctx_req_data[120]", "ctx_req_data[121]",
  "ctx_req_data[122]", "ctx_req_data[123]", "ctx_req_data[124]",
  "ctx_req_data[125]", "dsc0_data[87]", "dsc0_data[88]", "dsc0_data[89]",
  "dsc0_data[90]", "dsc0_data[91]", "dsc0_data[92]", "dsc0_data[93]",
  "dsc0_data[94]", "dsc0_data[95]", "dsc0_data[96]", "dsc0_data[97]",
  "dsc0_data[98]", "dsc0_data[99]", "dsc0_data[100]", "dsc0_data[101]",
  "dsc0_data[102]", "dsc0_data[103]", "dsc0_data[104]", "dsc0_data[105]",
  "dsc0_data[106]", "dsc0_data[107]", "dsc0_data[108]", "dsc0_data[109]",
  "dsc0_data[110]", "dsc0_data[111]", "dsc0_data[112]", "dsc0_data[113]",
  "dsc0_data[114]", "dsc0_data[115]", "dsc0_data[116]", "dsc0_data[117]",
  "dsc0_data[118]", "dsc0_data[119]", "dsc0_data[120]", "dsc0_data[121]",
  "dsc0_data[122]", "dsc0_data[123]", "dsc0_data[124]", "dsc0_data[125]",
  "dsc0_data[126]", "dsc0_data[127]", "dsc1_data[87]", "dsc1_data[88]",
  "dsc1_data[89]", "dsc1_data[90]", "dsc1_data[91]", "dsc1_data[92]",
  "dsc1_data[93]", "dsc1_data[94]", "dsc1_data[95]", "dsc1_data[96]",
  "dsc1_data[97]", "dsc1_data[98]", "dsc1_data[99]", "dsc1_data[100]",
  "dsc1_data[101]", "dsc1_data[102]", "dsc1_data[103]", "dsc1_data[104]",
  "dsc1_data[105]", "dsc1_data[106]", "dsc1_data[107]", "dsc1_data[108]",
  "dsc1_data[109]", "dsc1_data[110]", "dsc1_data[111]", "dsc1_data[112]",
  "dsc1_data[113]", "dsc1_data[114]", "dsc1_data[115]", "dsc1_data[116]",
  "dsc1_data[117]", "dsc1_data[118]", "dsc1_data[119]", "dsc1_data[120]",
  "dsc1_data[121]", "dsc1_data[122]", "dsc1_data[123]", "dsc1_data[124]",
  "dsc1_data[125]", "dsc1_data[126]", "dsc1_data[127]",
]
reason = "the bridge starts an access in its setup phase, so apb_penable adds nothing; no register takes the other write data bits; the descriptor and context request bits are reserved"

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
from = ["u_regs.u_response.data"]
reason = "loaded in clk only as the acknowledge rises, for a performed or a refused request, and held until the next acknowledge, also through a core reset; taken in pclk only after the synchronized acknowledge"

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
from = ["u_core_reset_sync.sync_copy[0].sync_stage2"]
modes = ["func"]
reason = "core reset state carried into pclk by u_core_state_sync, a ddp_reset_sync whose first two flops take it asynchronously and whose output falls two pclk edges after it and rises four edges after it; the bridge only uses it to refuse accesses that it has not passed to clk"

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
