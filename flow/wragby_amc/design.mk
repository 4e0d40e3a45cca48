wragby_amc_RTL = rtl/amc_pkg.sv $(wildcard rtl/common/*.sv) rtl/top/files.f
wragby_amc_SDC = constraints/wragby_amc/func.sdc
wragby_amc_MACROS = fakeram7_2048x39 fakeram7_64x256
# Scan flops are placed by the flow's own script and clock gates come from the RTL, so repair may
# add neither. Of the RVT library only the port driver of the SDC is read. The HB delay cells stay
# barred here, since with them free the slew repair of placement took HB1xp67 as a wire buffer
# (270 ps a stage); hold repair after the tree frees them.
wragby_amc_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

# The slice enters as a hardened block: its own abstract once written, else a preliminary one.
wragby_amc_SLICE_VIEWS = build/flow/amc_slice/results/asap7/amc_slice/base
wragby_amc_SLICE_LEF ?= $(firstword $(wildcard $(wragby_amc_SLICE_VIEWS)/amc_slice.lef) build/flow/wragby_amc/scratch/slice_abstract/amc_slice.lef)
wragby_amc_SLICE_LIB ?= $(firstword $(wildcard $(wragby_amc_SLICE_VIEWS)/amc_slice_slow.lib) build/flow/wragby_amc/scratch/slice_abstract/amc_slice.lib)
wragby_amc_SLICE_FAST_LIB ?= $(firstword $(wildcard $(wragby_amc_SLICE_VIEWS)/amc_slice_fast.lib) build/flow/wragby_amc/scratch/slice_abstract/amc_slice.lib)
wragby_amc_SLICE_TYPICAL_LIB ?= $(firstword $(wildcard $(wragby_amc_SLICE_VIEWS)/amc_slice_typical.lib) build/flow/wragby_amc/scratch/slice_abstract/amc_slice.lib)
wragby_amc_LIBERTY = $(wragby_amc_SLICE_LIB)

# The routed top gives back the hold buffers that its setup-failing paths can spare (run record Top
# setup round).
wragby_amc_HOLD_TAKEBACK = 1

# The routed top then pads the outputs that the flat view reads within 5 ps of a hold miss at FF, in
# either mode, timed with the slice's own final netlist and wires (run record Sign-off of the final
# layouts).
wragby_amc_FLAT_HOLD = 1
wragby_amc_FLAT_HOLD_MARGIN = 5
wragby_amc_FLAT_MODES = func shift
wragby_amc_FLAT_BLOCK = amc_slice
wragby_amc_FLAT_BLOCK_NETLIST = $(wragby_amc_SLICE_VIEWS)/6_final.v
wragby_amc_FLAT_BLOCK_SPEF = $(wragby_amc_SLICE_VIEWS)/6_final.spef

# Bump feed points of the drop analysis, and the top's own reports
wragby_amc_BUMP_SOURCES = signoff/wragby_amc.power.toml
wragby_amc_REPORT_TARGETS = congestion strip-report

# Floorplan and scan targets that the placed top is held to. The strip has no utilization of its own in
# the specification, so only a ceiling is set, at which the placer still spreads the egress logic.
wragby_amc_TARGETS = TARGET_UTILIZATION=max:75 TARGET_TOLERANCE=0 \
  TARGET_PINS='ingress*:left:M4,M6 egress*:right:M4,M6 *:bottom:M5' TARGET_ORIENTATIONS='R0' TARGET_HALO=2 \
  TARGET_CHANNEL=8 TARGET_CHAINS=8 TARGET_BLOCK_CHAINS=8 TARGET_ENABLE_FANOUT=64 TARGET_TOP_LAYER=M9 \
  TARGET_SIGNAL_LAYER=M7
wragby_amc_CHECK_LEFS = $(wragby_amc_SLICE_LEF)

# Last, the routed top repairs the hold endpoints that sign-off's own parasitics read under 3 ps
# (flow/common/signoff_hold.tcl): sign-off read one path between two branches of the clock trunk at
# -3.0 ps at FF that the flow read at +17.5 ps (run record Sign-off parasitics).
wragby_amc_SIGNOFF_HOLD = 1
wragby_amc_SIGNOFF_HOLD_MARGIN = 3
# Its port hold budgets there are sign-off's own at FF (flow/common/signoff_hold.tcl, Port hold budgets).
wragby_amc_SIGNOFF_HOLD_PORTS = 1
