# Completion partition
kind = "block"
kit = "asap7"

# twice the specification's estimate of 18,500 cells
cells = 37000

[limits]
# partition share of the 3% IR budget
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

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
# (6,218 um2) and SRAMs (2,809 um2) at 53% of the core
[[goal]]
figure = "die_area_um2"
min = 17150
max = 17500
