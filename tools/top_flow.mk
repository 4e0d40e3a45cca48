FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
LAYPNR ?= /usr/local/bin/laypnr
GATESYN ?= gatesyn
OPENROAD ?= openroad

include flow/wragby_amc/design.mk

TOP_SYNTH = build/synth/wragby_amc
TOP_WORK = build/flow/wragby_amc
TOP_RESULTS = $(TOP_WORK)/results/asap7/wragby_amc/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/wragby_amc/config.mk) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(wragby_amc_DONT_USE)' \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-place-repair top-cts top-report top-sources top-congestion

# SYNTHESIS
top-synth:
	mkdir -p $(TOP_SYNTH)
	SYNTH_DIR=$(TOP_SYNTH) SYNTH_SDC=$(wragby_amc_SDC) SYNTH_MACROS='$(wragby_amc_MACROS)' \
	  SYNTH_LIBERTY=$(wragby_amc_SLICE_LIB) SYNTH_SOURCES='$(wragby_amc_RTL)' NUM_CORES=$(FLOW_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) /usr/bin/time -v $(GATESYN) tools/top_synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(TOP_SYNTH)/synth.log

# FLOORPLAN AND PLACEMENT
top-floorplan:
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/wragby_amc.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(wragby_amc_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

top-place:
	$(TOP_FLOW) do-place

# A trial of timing repair on the placed design, which the stock flow leaves to the clock tree step.
top-place-repair:
	$(TOP_FLOW) do-3_6_place_repair_timing
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) RUN_LOG_NAME_STEM=3_6_timing \
	  REPORT_ODB=3_6_place_repair_timing.odb REPORT_SDC=3_place.sdc > $(TOP_WORK)/wragby_amc_repaired_timing.rpt 2>&1

# CLOCK TREE
top-cts:
	$(TOP_FLOW) do-cts
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/wragby_amc/clock_report.tcl) RUN_LOG_NAME_STEM=4_clock \
	  > $(TOP_WORK)/wragby_amc_clock.rpt 2>&1

# REPORTS
top-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) RUN_LOG_NAME_STEM=3_timing \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc > $(TOP_WORK)/wragby_amc_placed_timing.rpt 2>&1
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/wragby_amc/strip_report.tcl) RUN_LOG_NAME_STEM=3_strip \
	  > $(TOP_WORK)/wragby_amc_strip.rpt 2>&1

$(TOP_WORK)/wragby_amc_placed.def: $(TOP_RESULTS)/3_place.odb
	DEF_SOURCE=$< DEF_OUTPUT=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $(TOP_WORK)/write_def.log 2>&1

top-sources: $(TOP_WORK)/wragby_amc_placed.def
	DESIGN_DEF=$< MACROS='$(wragby_amc_MACROS)' EXTRA_LEFS=$(wragby_amc_SLICE_LEF) FLOW_HOME=$(FLOW_HOME) \
	  SOURCES=signoff/wragby_amc.power.toml \
	  $(OPENROAD) -exit flow/wragby_amc/bump_sources.tcl > $(TOP_WORK)/power_sources.log 2>&1 \
	  || { tail -5 $(TOP_WORK)/power_sources.log; exit 1; }
	tail -1 $(TOP_WORK)/power_sources.log

top-congestion: $(TOP_WORK)/wragby_amc_placed.def
	DESIGN_DEF=$< IMAGE=$(abspath $(TOP_WORK))/wragby_amc_congestion.png MACROS='$(wragby_amc_MACROS)' \
	  EXTRA_LEFS=$(wragby_amc_SLICE_LEF) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/wragby_amc/congestion.tcl > $(TOP_WORK)/congestion.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/congestion.log; exit 1; }
