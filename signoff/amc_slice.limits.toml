kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# The slice outline fixed at RTL freeze: 162.054 x 272.16 um, at 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 44200
