# Top level
kind = "block"
kit = "asap7"

# twice the specification's estimate of 14,000 cells (the top's own logic)
cells = 28000

[limits]
# top share of the 3% IR budget
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# west edge descriptors
[[timing.port]]
name = "dsc*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# south edge commands and completions
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# north edge context and APB3
[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained rate of each port in Mpps
[[goal]]
figure = "bench_port_mpps"
min = 595

# descriptor to first placement command, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 14

# bounding box of the L, from the partitions' outlines at RTL freeze, the
# channels and the edge bands
[[goal]]
figure = "die_area_um2"
max = 160000
