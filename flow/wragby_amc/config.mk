export DESIGN_NAME = wragby_amc
export PLATFORM = asap7

REPOSITORY = $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DESIGN_DIR = $(REPOSITORY)/flow/wragby_amc
FLOW_COMMON_DIR = $(REPOSITORY)/flow/common
include $(FLOW_DESIGN_DIR)/design.mk

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(REPOSITORY)/build/synth/wragby_amc/wragby_amc.v
export SDC_FILE = $(REPOSITORY)/$(wragby_amc_SDC)
export TIMING_SDC = $(SDC_FILE)
export TIMING_MODE = flow

# LIBRARIES
# LVT gives the flops, taps and tree, SLVT the critical paths and the clock trunk. The port driver of
# the SDC is an RVT buffer, so its library is read too and its cells are barred. The slice enters by
# its own view of each corner.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SLICE_LEF = $(REPOSITORY)/$(wragby_amc_SLICE_LEF)
SLICE_LIB = $(REPOSITORY)/$(wragby_amc_SLICE_LIB)
SLICE_FAST_LIB = $(REPOSITORY)/$(wragby_amc_SLICE_FAST_LIB)
SLICE_TYPICAL_LIB = $(REPOSITORY)/$(wragby_amc_SLICE_TYPICAL_LIB)
MACRO_LIBS = $(foreach macro,$(wragby_amc_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(wragby_amc_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLICE_LIB) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(MACRO_LIBS) $(SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
  $(MACRO_LIBS) $(SLICE_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  $(MACRO_LIBS) $(SLICE_TYPICAL_LIB)
# The merge leaves the slice's cell empty; its own GDS is copied in after the merge, with the via cells
# that it names like the top's but draws differently kept apart (scripts/block_gds.py).
export GDS_ALLOW_EMPTY = fake.*|amc_slice$$

# FLOORPLAN
# Die 770.418 x 385.290 um (14,267 sites by 1,427 rows). The core is inset by two rows on the west, east and
# south edges and reaches the north edge, where the slices stand flush with the die.
export DIE_AREA = 0 0 770.418 385.290
export CORE_AREA = 0.540 0.540 769.878 385.290
export FOOTPRINT_TCL = $(FLOW_DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DESIGN_DIR)/power.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DESIGN_DIR)/clock_gates.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DESIGN_DIR)/place_repair.tcl
export SCAN_CHAINS = 8
export TNS_END_PERCENT = 100

# CLOCK TREE
# The trunk is built by script before the tree; the tree builder then works only below its taps.
export PRE_CTS_TCL = $(FLOW_DESIGN_DIR)/clock_trunk.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# The last steps of setup repair move sinks between branches of the tree, which took slice clock pins off their
# taps and onto gated branches.
export SKIP_LAST_GASP = 1
export POST_CTS_TCL = $(FLOW_COMMON_DIR)/post_cts_balanced.tcl
# Mean insertion of the slice's registers at the slow corner, to which the top's registers are balanced
export CLOCK_SLICE_INSERTION = 285
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTING
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON_DIR)/global_route_repair.tcl

# ROUTING
# Set here rather than left to the stock route script, so that the hold take-back routes its nets again
# with the same arguments.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
# The hold take-back pads the ingress inputs that sign-off reads within 10 ps of a hold miss at FF
# (run record Closure round).
export HOLD_TAKEBACK_PAD_INPUTS = 1
# Hold buffers on paths within 20 ps of a setup miss are taken back where hold keeps 20 ps: the flat view
# read an ingress input 11 ps under this session, at -0.2 ps, behind four pads that kept 81 ps of hold
# at FF (run record Clock targets).
export HOLD_TAKEBACK_SETUP = 20
# The routed top is then repaired for setup with a margin of 10 ps, for the paths that read a few ps short
# only once extracted (run f3 read -8.0 ps on a staging write after the take-back).
export ROUTED_SETUP_MARGIN = 10

# REPORTS
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DESIGN_DIR)/layer_resistance.tcl
