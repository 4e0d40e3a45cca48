export DESIGN_NAME = amc_slice
export PLATFORM = asap7

REPOSITORY = $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DESIGN_DIR = $(REPOSITORY)/flow/amc_slice
FLOW_COMMON_DIR = $(REPOSITORY)/flow/common
include $(FLOW_DESIGN_DIR)/design.mk

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(REPOSITORY)/build/synth/amc_slice/amc_slice.v
export SDC_FILE = $(REPOSITORY)/$(amc_slice_SDC)
export TIMING_SDC = $(SDC_FILE)
export TIMING_MODE = flow

# LIBRARIES
# LVT gives the flops, taps and clock tree, SLVT the critical paths. The port driver of the SDC
# is an RVT buffer, so its library is read too and its cells are barred.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(foreach macro,$(amc_slice_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(amc_slice_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Die 162.054 x 272.160 um (3,001 sites by 1,008 rows), core inset by 1.08 um on every side.
export DIE_AREA = 0 0 162.054 272.160
export CORE_AREA = 1.080 1.080 160.974 271.080
export FOOTPRINT_TCL = $(FLOW_DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DESIGN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_COMMON_DIR)/output_buffers.tcl
export SCAN_CHAINS = 8
export TNS_END_PERCENT = 100

# CLOCK TREE
# The tree builder balances the branches behind the clock gates against the rest. Its leaves aimed at
# a slew of 33 ps, which took ten levels to the gated registers (356 ps of insertion); a slew of 55 ps
# at the slow corner stays within sign-off's 60 ps at the typical one. SRAM clock pins given 15 or 30 ps
# of lead by -latency_as_skew took the whole tree 30 to 60 ps later, so the SRAMs keep the lead that
# the tree gives them. A trunk from the pin feeds taps near the clock gates, the SRAMs and the other
# registers (clock_trunk.tcl), which holds the SRAM lead within 5 to 33 ps and the skew under 57 ps.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DESIGN_DIR)/clock_trunk.tcl
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 50 -max_slew 55
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON_DIR)/post_cts.tcl
# Hold inside a block read 4 to 6 ps worse in flat timing than alone, so 5 ps stay in hand.
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTE
# Sinks whose clock slew at SS on the global routes exceeds 75 ps get a copy of their leaf buffer
# (clock_leaf_copies.tcl). On the routed slice the slew at TT read 0.68 to 0.72 of that estimate, so
# sign-off's limit of 60 ps at TT lies near 85 ps here.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON_DIR)/clock_leaf_copies.tcl
export CLOCK_LEAF_SLEW_PS = 75

# ROUTING
# Set here rather than left to the stock route script, so that the hold repair on the routed slice routes
# its nets again with the same arguments.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
# Sign-off read four SRAM write-data pins up to 5.5 ps short of hold at FF, which the project's FF session
# read at +10.7 ps and more, so the routed slice pads every macro input that keeps under 20 ps (run f3).
export HOLD_TAKEBACK_MACRO_MARGIN = 20
# With those pads, sign-off read a shift link into the sweep's pointers 1.8 ps short of hold at FF, where
# the project's FF session read +2.9 ps; four endpoints read under 6 ps there. The routed slice's last
# hold repair keeps 8 ps.
export HOLD_TAKEBACK_HOLD_MARGIN = 8
