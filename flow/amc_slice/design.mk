amc_slice_RTL = rtl/amc_pkg.sv $(wildcard rtl/common/*.sv) rtl/slice/files.f
amc_slice_SDC = constraints/amc_slice/amc_slice.sdc
amc_slice_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
# Scan flops are placed by the flow's own script and clock gates come from the RTL, so repair may
# add neither. The HB delay cells fall under *xp* and stay barred here, because placement repair
# takes them for plain buffers and lost 21 ps by it; the hold repair after the tree frees them. Of
# the RVT library only the port driver of the SDC is read.
amc_slice_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R
# Floorplan and scan targets that the placed slice is held to
amc_slice_TARGETS = TARGET_UTILIZATION=62 TARGET_TOLERANCE=2 TARGET_PINS='*:bottom:M3,M5' \
  TARGET_ORIENTATIONS='R0 MY' TARGET_HALO=2 TARGET_CHANNEL=20 TARGET_CHAINS=8 TARGET_ENABLE_FANOUT=64 \
  TARGET_TOP_LAYER=M6 TARGET_SIGNAL_LAYER=M6

# The routed slice repairs the hold misses that only its extracted layout shows: with the clock trunk and
# the chains stitched again after the tree, a shift link read -1.1 ps at the end of the flow.
amc_slice_HOLD_TAKEBACK = 1

# The routed slice then repairs the hold endpoints that sign-off's own parasitics read under 3 ps
# (flow/common/signoff_hold.tcl): sign-off read an SRAM write-data pin at -0.8 ps at FF that the flow
# read at +6.6 ps or more (run record Sign-off parasitics).
amc_slice_SIGNOFF_HOLD = 1
amc_slice_SIGNOFF_HOLD_MARGIN = 3
