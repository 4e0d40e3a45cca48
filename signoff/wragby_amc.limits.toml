kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.45]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.32]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.45]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_ingress_messages_per_kcycle"
min = 3960

[[goal]]
figure = "bench_egress_flits_per_kcycle"
min = 1980

# The die outline fixed at RTL freeze: 770.418 x 385.29 um, twice as wide as tall,
# from four slices at 62% utilization, their channels, the west and east columns and the south strip.
[[goal]]
figure = "die_area_um2"
max = 297000
