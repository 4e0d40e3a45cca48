include = ["signoff/wragby_amc.limits.toml", "signoff/wragby_amc.power.toml"]
design = "design.json"
# The top's timing audit at SS in func did not finish within the default time-out (60 minutes).
patience = 6

# POWER
# The specification gives each address table 4 mW, and its Liberty states 3.15 to 3.17 mW on the workload.
# The slices count with their own run's power, and every other macro's Liberty meets its figure.
[power]
macro_mw.fakeram7_2048x39 = 0.85

# The layout judged: the final one, or, with -D layout=prehold, the routed layout before the flow's
# hold repair on sign-off's parasitics, which this configuration's parasitics check extracts for it
# (flow makefile, section Sign-off hold).
[vars]
layout = "final"

[files]
synth = "build/synth/wragby_amc/wragby_amc.v"
def = "build/flow/wragby_amc/wragby_amc_$layout.def"
gds = "build/flow/wragby_amc/results/asap7/wragby_amc/base/6_final.gds"

# ROUTING
# Signals stay at or below M7, and only the supply grid reaches M8 and M9.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wragby_amc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wragby_amc/shift.sdc"]

# MACROS
[[macro]]
name = "amc_slice"
lef = "build/flow/amc_slice/results/asap7/amc_slice/base/amc_slice.lef"
gds = "build/flow/amc_slice/results/asap7/amc_slice/base/6_final.gds"
lib = { slow = "build/flow/amc_slice/results/asap7/amc_slice/base/amc_slice_slow.lib", fast = "build/flow/amc_slice/results/asap7/amc_slice/base/amc_slice_fast.lib", typical = "build/flow/amc_slice/results/asap7/amc_slice/base/amc_slice_typical.lib" }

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
