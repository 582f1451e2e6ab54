# Slice partition
kind = "block"
kit = "asap7"

# twice the specification's estimate of 21,000 cells
cells = 42000

[limits]
# partition share of the 3% IR budget
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2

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

# outline fixed at RTL freeze: placed cells with scan flops, spares and taps
# (3,066 um2) and SRAMs (4,254 um2) at 53% of the core
[[goal]]
figure = "die_area_um2"
min = 13950
max = 14250
