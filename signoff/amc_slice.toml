include = "signoff/amc_slice.limits.toml"
design = "designs/amc_slice.json"

# The layout judged: the final one, or, with -D layout=prehold, the routed layout before the flow's
# hold repair on sign-off's parasitics, which this configuration's parasitics check extracts for it
# (flow makefile, section Sign-off hold).
[vars]
layout = "final"

[files]
synth = "build/synth/amc_slice/amc_slice.v"
def = "build/flow/amc_slice/amc_slice_$layout.def"
gds = "build/flow/amc_slice/results/asap7/amc_slice/base/6_final.gds"

# ROUTING
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/amc_slice/amc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amc_slice/amc_slice.sdc"]

# PORT BUDGETS
# Every slice port is registered next to its pin on both sides, so each side takes 0.45 of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# The top's own macros, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement"
