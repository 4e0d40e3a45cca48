FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
LAYPNR ?= /usr/local/bin/laypnr
GATESYN ?= gatesyn
OPENROAD ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_DESIGNS := $(filter-out common,$(notdir $(wildcard flow/*)))

include $(wildcard flow/*/design.mk)

.PHONY: FORCE
FORCE:

# Canned recipes, called with the level first: a timing report of a stage (3_place, 4_cts,
# 5_route, 6_final), a DEF written from a database, and the abstract views of a stage.
define timing_report
$($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) RUN_LOG_NAME_STEM=$(2)_timing \
  REPORT_ODB=$(2).odb REPORT_SDC=$(2).sdc > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
mv $(3).log $(3)
endef

define write_def
DEF_SOURCE=$(2) DEF_OUTPUT=$(3) $(LAYPNR) -exit flow/common/write_def.tcl > $(3).log 2>&1 \
  || { tail -20 $(3).log; exit 1; }
endef

define abstract_views
for corner in slow fast typical; do \
  $($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=7_abstract_$$corner \
    ABSTRACT_SOURCE=$(2) CORNERS=$$corner || exit 1; \
done
endef

# One set of targets for each level (synth-amc_slice, floorplan-wragby_amc and so on). Each step
# depends on a stamp that holds the hash of its inputs' content; scripts/stamp.sh rewrites it only
# when the hash changes. The flow's own make is then called with its unconditional do- targets, and
# with -o on the synthesis results, which it would otherwise make again by date.
define flow_level
$(1)_SYNTH = build/synth/$(1)
$(1)_WORK = build/flow/$(1)
$(1)_RESULTS = build/flow/$(1)/results/asap7/$(1)/base
$(1)_REPORT_DIR = build/flow/$(1)/reports/asap7/$(1)/base
$(1)_STAMPS = build/flow/$(1)/stamps
$(1)_REPORTS = $$(addprefix flow/common/,report_timing.tcl abstract.tcl picture.tcl read_layout.tcl write_def.tcl \
  hold_takeback.tcl eco_route.tcl) \
  $$(addprefix flow/$(1)/,bump_sources.tcl congestion.tcl picture.tcl strip_report.tcl flat_export.tcl \
  flat_hold_list.tcl flat_hold_pad.tcl)
$(1)_HOOKS = flow/$(1)/config.mk flow/$(1)/design.mk $$(filter-out $$($(1)_REPORTS),$$(wildcard flow/$(1)/*.tcl) \
  $$(wildcard flow/common/*.tcl))
$(1)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$$(abspath build/flow/$(1)) \
  OPENROAD_EXE=$$(LAYPNR) \
  NUM_CORES=$$(FLOW_THREADS) \
  DONT_USE_CELLS='$$($(1)_DONT_USE)' \
  -o $$(abspath $$($(1)_RESULTS))/1_2_yosys.v \
  -o $$(abspath $$($(1)_RESULTS))/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) abstract-$(1) abstract-cts-$(1) \
  def-$(1) picture-$(1) timing-$(1)

# SYNTHESIS
$$($(1)_STAMPS)/synth: FORCE
	@scripts/stamp.sh $$@ -t '$$($(1)_MACROS)' tools/synth.tcl tools/flow.mk flow/$(1)/design.mk $$($(1)_SDC) \
	  $$($(1)_LIBERTY) $$($(1)_RTL)

$$($(1)_SYNTH)/$(1).v: $$($(1)_STAMPS)/synth
	mkdir -p $$($(1)_SYNTH)
	DESIGN_NAME=$(1) SYNTH_DIR=$$($(1)_SYNTH) SYNTH_SDC=$$($(1)_SDC) SYNTH_MACROS='$$($(1)_MACROS)' \
	  SYNTH_LIBERTY='$$($(1)_LIBERTY)' \
	  SYNTH_SOURCES='$$($(1)_RTL)' NUM_CORES=$$(FLOW_THREADS) FLOW_HOME=$$(FLOW_HOME) \
	  /usr/bin/time -v $$(GATESYN) tools/synth.tcl > $$($(1)_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $$($(1)_SYNTH)/synth.log; exit 1; }
	awk '/ cells$$$$/ { total = $$$$1 } \
	  /^ +[0-9]+ +[0-9.]+ +[A-Za-z]/ && $$$$3 != "cells" { if ($$$$3 ~ /^(BUF|TIE)/) buffers += $$$$1; \
	    else if ($$$$3 ~ /^(fake|SDF|DFF|ICG)/) other += $$$$1; else logic += $$$$1 } \
	  END { printf "cells %d\nlogic_cells_without_buffers %d\nbuffers_and_ties %d\nregisters_macros_gates %d\n", \
	    total, logic, buffers, other }' $$($(1)_SYNTH)/cell_usage.rpt > $$($(1)_SYNTH)/cell_count.txt
	cat $$($(1)_SYNTH)/cell_count.txt

synth-$(1): $$($(1)_SYNTH)/$(1).v

# FLOORPLAN
$$($(1)_STAMPS)/floorplan: $$($(1)_SYNTH)/$(1).v FORCE
	@scripts/stamp.sh $$@ -t '$$($(1)_DONT_USE)' $$< $$($(1)_SDC) $$($(1)_HOOKS)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_SYNTH)/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth do-floorplan

floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb

# PLACEMENT
$$($(1)_STAMPS)/place: $$($(1)_STAMPS)/floorplan FORCE
	@scripts/stamp.sh $$@ $$<

$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/place $$($(1)_RESULTS)/2_floorplan.odb
	$$($(1)_FLOW) do-place

$$($(1)_WORK)/$(1)_placed_timing.rpt: $$($(1)_RESULTS)/3_place.odb
	$$(call timing_report,$(1),3_place,$$@)
timing-$(1): $$($(1)_WORK)/$(1)_placed_timing.rpt

place-$(1): $$($(1)_RESULTS)/3_place.odb $$($(1)_WORK)/$(1)_placed.def $$($(1)_WORK)/$(1)_placed_timing.rpt

# CLOCK TREE
$$($(1)_STAMPS)/cts: $$($(1)_STAMPS)/place FORCE
	@scripts/stamp.sh $$@ $$<

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_STAMPS)/cts $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) do-cts

$$($(1)_WORK)/$(1)_cts_timing.rpt: $$($(1)_RESULTS)/4_cts.odb
	$$(call timing_report,$(1),4_cts,$$@)

cts-$(1): $$($(1)_RESULTS)/4_cts.odb $$($(1)_WORK)/$(1)_cts_timing.rpt

# ROUTING
# Three steps, each with its own database and stamp: the stock route, the router's ECO on its markers
# and, for a level with LEVEL_HOLD_TAKEBACK set, the hold take-back. The ECO steps write a temporary
# database that is renamed only when the step has ended, so a failed step leaves nothing that counts
# as made. The last step's database and marker report are then copied to 5_route.odb and
# 5_route_drc.rpt, the names that the finish step and the reports read. LEVEL_HOLD_TAKEBACK must be
# set in the level's design.mk, since the prerequisites below are expanded as this file is read.
$(1)_PRE_SIGNOFF_HOLD = $$(if $$($(1)_FLAT_HOLD),5_6_flat_hold,$$(if $$($(1)_HOLD_TAKEBACK),5_5_hold_takeback,5_4_route_eco))
$(1)_PRE_SIGNOFF_STAMP = $$(if $$($(1)_FLAT_HOLD),flat_hold,$$(if $$($(1)_HOLD_TAKEBACK),hold_takeback,route_eco))
$(1)_ROUTE_LAST = $$(if $$($(1)_SIGNOFF_HOLD),5_7_signoff_hold,$$($(1)_PRE_SIGNOFF_HOLD))
$(1)_OBJECTS = build/flow/$(1)/objects/asap7/$(1)/base

$$($(1)_STAMPS)/route: $$($(1)_STAMPS)/cts FORCE
	@scripts/stamp.sh $$@ $$<

$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_STAMPS)/route $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell
	cp $$($(1)_REPORT_DIR)/5_route_drc.rpt $$($(1)_REPORT_DIR)/5_2_route_drc.rpt

$$($(1)_STAMPS)/route_eco: $$($(1)_STAMPS)/route FORCE
	@scripts/stamp.sh $$@ $$< tools/route_eco.tcl

$$($(1)_RESULTS)/5_4_route_eco.odb: $$($(1)_STAMPS)/route_eco $$($(1)_RESULTS)/5_3_fillcell.odb
	rm -f $$(basename $$@).tmp.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath tools/route_eco.tcl) RUN_LOG_NAME_STEM=5_4_route_eco
	mv $$(basename $$@).tmp.odb $$@

$$($(1)_STAMPS)/hold_takeback: $$($(1)_STAMPS)/route_eco FORCE
	@scripts/stamp.sh $$@ $$< flow/common/hold_takeback.tcl flow/common/eco_route.tcl

$$($(1)_RESULTS)/5_5_hold_takeback.odb: $$($(1)_STAMPS)/hold_takeback $$($(1)_RESULTS)/5_4_route_eco.odb
	rm -f $$(basename $$@).tmp.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/common/hold_takeback.tcl) RUN_LOG_NAME_STEM=5_5_hold_takeback
	mv $$(basename $$@).tmp.odb $$@

# FLAT HOLD
# For a level with LEVEL_FLAT_HOLD set (and LEVEL_HOLD_TAKEBACK), a fourth step pads the outputs that
# the flat view reads short of hold at FF: the routed level is written out, timed flat at FF with its
# block's own netlist and wires in each mode, and padded (flow/LEVEL/flat_export.tcl,
# flat_hold_list.tcl, flat_hold_pad.tcl). The Liberty list is the flat timing check's.
$(1)_FLAT_HOLD_FILES = flow/$(1)/flat_export.tcl flow/$(1)/flat_hold_list.tcl flow/$(1)/flat_hold_pad.tcl \
  flow/common/eco_route.tcl checks/read_design.tcl checks/derates.tcl

$$($(1)_STAMPS)/flat_hold: $$($(1)_STAMPS)/hold_takeback FORCE
	@scripts/stamp.sh $$@ $$< -t '$$($(1)_FLAT_HOLD_MARGIN) $$($(1)_FLAT_MODES)' $$($(1)_FLAT_HOLD_FILES) \
	  $$($(1)_FLAT_BLOCK_NETLIST) $$($(1)_FLAT_BLOCK_SPEF)

$$($(1)_RESULTS)/5_6_flat_hold.odb: $$($(1)_STAMPS)/flat_hold $$($(1)_RESULTS)/5_5_hold_takeback.odb
	rm -f $$(basename $$@).tmp.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/$(1)/flat_export.tcl) RUN_LOG_NAME_STEM=5_6_flat_export
	for mode in $$($(1)_FLAT_MODES); do \
	  CHECK_NAME=flat_hold_list CHECK_MODE=$$$$mode CHECK_CORNER=fast CHECK_LIBERTY='$$(call flat_libs,fast)' \
	    CHECK_NETLISTS='$$($(1)_FLAT_BLOCK_NETLIST) $$($(1)_OBJECTS)/5_6_flat_top.v' CHECK_TOP=$(1) \
	    CHECK_BLOCK=$$($(1)_FLAT_BLOCK) CHECK_SPEF=$$($(1)_OBJECTS)/5_6_flat_top.spef \
	    CHECK_BLOCK_SPEF=$$($(1)_FLAT_BLOCK_SPEF) CHECK_SDC=constraints/$(1)/$$$$mode.sdc \
	    FLAT_HOLD_MARGIN=$$($(1)_FLAT_HOLD_MARGIN) FLAT_HOLD_LIST=$$($(1)_OBJECTS)/5_6_flat_hold_$$$$mode.txt \
	    $$(LAYPNR) -exit flow/$(1)/flat_hold_list.tcl > $$($(1)_WORK)/logs/asap7/$(1)/base/5_6_flat_hold_list_$$$$mode.log 2>&1 \
	    || { tail -20 $$($(1)_WORK)/logs/asap7/$(1)/base/5_6_flat_hold_list_$$$$mode.log; exit 1; }; \
	  grep '^flat_hold_list:' $$($(1)_WORK)/logs/asap7/$(1)/base/5_6_flat_hold_list_$$$$mode.log; \
	done
	FLAT_HOLD_MARGIN=$$($(1)_FLAT_HOLD_MARGIN) \
	  FLAT_HOLD_LISTS='$$(foreach mode,$$($(1)_FLAT_MODES),$$(abspath $$($(1)_OBJECTS))/5_6_flat_hold_$$(mode).txt)' \
	  $$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/$(1)/flat_hold_pad.tcl) RUN_LOG_NAME_STEM=5_6_flat_hold
	mv $$(basename $$@).tmp.odb $$@

# SIGN-OFF HOLD
# For a level with LEVEL_SIGNOFF_HOLD set, a last step repairs hold on sign-off's own parasitics: the
# routed database is written as DEF (LEVEL_prehold.def, which the level's sign-off configuration names
# when its variable layout is prehold), sign-off's parasitics check alone extracts it (and times it,
# 5 minutes at the slice and 22 at the top, which is why it has a stamp of its own), and
# flow/common/signoff_hold.tcl repairs every hold endpoint under LEVEL_SIGNOFF_HOLD_MARGIN ps on those
# parasitics and routes the new cells' nets.
$(1)_SIGNOFF_RC = $$($(1)_WORK)/signoff_rc

$$($(1)_STAMPS)/signoff_rc: $$($(1)_STAMPS)/$$($(1)_PRE_SIGNOFF_STAMP) FORCE
	@scripts/stamp.sh $$@ $$< signoff/$(1).toml

$$($(1)_SIGNOFF_RC)/parasitics/FF.spef: $$($(1)_STAMPS)/signoff_rc $$($(1)_RESULTS)/$$($(1)_PRE_SIGNOFF_HOLD).odb
	$$(call write_def,$(1),$$($(1)_RESULTS)/$$($(1)_PRE_SIGNOFF_HOLD).odb,$$($(1)_WORK)/$(1)_prehold.def)
	$$(SIGNOFF) run signoff/$(1).toml --only parasitics -D layout=prehold --out $$($(1)_SIGNOFF_RC) \
	  -j $$(FLOW_THREADS) > $$($(1)_WORK)/signoff_rc.log 2>&1 || { cat $$($(1)_WORK)/signoff_rc.log; exit 1; }

$$($(1)_STAMPS)/signoff_hold: $$($(1)_STAMPS)/signoff_rc FORCE
	@scripts/stamp.sh $$@ $$< -t '$$($(1)_SIGNOFF_HOLD_MARGIN) $$($(1)_SIGNOFF_HOLD_PORTS)' flow/common/signoff_hold.tcl \
	  flow/common/eco_route.tcl

$$($(1)_RESULTS)/5_7_signoff_hold.odb: $$($(1)_STAMPS)/signoff_hold $$($(1)_SIGNOFF_RC)/parasitics/FF.spef
	rm -f $$(basename $$@).tmp.odb
	SIGNOFF_HOLD_INPUT=$$($(1)_PRE_SIGNOFF_HOLD).odb SIGNOFF_HOLD_MARGIN=$$($(1)_SIGNOFF_HOLD_MARGIN) \
	  SIGNOFF_HOLD_PORTS=$$($(1)_SIGNOFF_HOLD_PORTS) SIGNOFF_RC=$$(abspath $$($(1)_SIGNOFF_RC)) \
	  $$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/common/signoff_hold.tcl) RUN_LOG_NAME_STEM=5_7_signoff_hold
	mv $$(basename $$@).tmp.odb $$@

# The stamp holds the last step's name, so that setting or clearing LEVEL_HOLD_TAKEBACK copies again.
$$($(1)_STAMPS)/routed: FORCE
	@scripts/stamp.sh $$@ -t $$($(1)_ROUTE_LAST)

$$($(1)_RESULTS)/5_route.odb: $$($(1)_STAMPS)/routed $$($(1)_RESULTS)/$$($(1)_ROUTE_LAST).odb
	cp $$($(1)_REPORT_DIR)/$$($(1)_ROUTE_LAST)_drc.rpt $$($(1)_REPORT_DIR)/5_route_drc.rpt
	cp $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_RESULTS)/5_route.sdc
	cp $$($(1)_RESULTS)/$$($(1)_ROUTE_LAST).odb $$(basename $$@).tmp.odb
	mv $$(basename $$@).tmp.odb $$@

$$($(1)_WORK)/$(1)_routed_timing.rpt: $$($(1)_RESULTS)/5_route.odb
	$$(call timing_report,$(1),5_route,$$@)

route-$(1): $$($(1)_RESULTS)/5_route.odb $$($(1)_WORK)/$(1)_routed_timing.rpt

# FILL, FINAL REPORT AND GDS
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_FLOW) do-finish

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_FLOW) do-gds
	$$(if $$($(1)_BLOCK_GDS),$$(PYTHON_EXE) scripts/block_gds.py $$@ $$@ $$($(1)_BLOCK_GDS))

$$($(1)_WORK)/$(1)_final_timing.rpt: $$($(1)_RESULTS)/6_final.odb
	$$(call timing_report,$(1),6_final,$$@)

final-$(1): $$($(1)_WORK)/$(1)_final.def $$($(1)_RESULTS)/6_final.gds $$($(1)_WORK)/$(1)_final_timing.rpt \
  $$($(1)_WORK)/$(1)_final.png

# ABSTRACT
# One session for each corner: with several corners loaded the fast view takes the slow
# clock-to-output. abstract-cts writes the same views from the clock tree stage, for a first
# floorplan of the top.
abstract-$(1): $$($(1)_RESULTS)/6_final.odb
	$$(call abstract_views,$(1),6_final)

abstract-cts-$(1): $$($(1)_RESULTS)/4_cts.odb
	$$(call abstract_views,$(1),4_cts)

# DEF AND PICTURE
# Layouts go to the sign-off checks and to pictures as DEF, which other tools read.
$$($(1)_WORK)/$(1)_placed.def: $$($(1)_RESULTS)/3_place.odb
	$$(call write_def,$(1),$$<,$$@)

$$($(1)_WORK)/$(1)_final.def: $$($(1)_RESULTS)/6_final.odb
	$$(call write_def,$(1),$$<,$$@)

def-$(1): $$($(1)_WORK)/$(1)_placed.def

$$($(1)_WORK)/$(1)_%.png: $$($(1)_WORK)/$(1)_%.def
	FLOW_HOME=$$(FLOW_HOME) DESIGN_DEF=$$< IMAGE=$$@ IMAGE_WIDTH=1200 MACROS='$$($(1)_MACROS)' \
	  EXTRA_LEFS='$$($(1)_CHECK_LEFS)' QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -exit flow/common/picture.tcl > $$(basename $$@)_picture.log 2>&1 \
	  || { tail -20 $$(basename $$@)_picture.log; exit 1; }

picture-$(1): $$($(1)_WORK)/$(1)_placed.png

# FLOORPLAN CHECK
$(1)_CHECK = CHECK_LEFS='$$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $$(foreach macro,$$($(1)_MACROS),$$(FLOW_HOME)/platforms/asap7/lef/$$(macro).lef) $$($(1)_CHECK_LEFS)' \
  CHECK_CONFIG=flow/$(1)/config.mk $$($(1)_TARGETS) $$(OPENROAD) -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan-$(1) check-floorplan-selftest-$(1)
check-floorplan-$(1): $$($(1)_WORK)/$(1)_placed.def
	CHECK_DEF=$$< $$($(1)_CHECK) > $$($(1)_WORK)/check_floorplan.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $$($(1)_WORK)/check_floorplan.log; exit $$$$status

# The check must fail on a layout with one signal pin moved to the opposite edge, on one with a macro
# turned so that its pins face the core edge and on one with a signal pin lifted to M8. Each case must
# fail with its own finding (pins, macros, layers).
check-floorplan-selftest-$(1): $$($(1)_WORK)/$(1)_placed.def
	scripts/spoil_def.sh pin $$< $$($(1)_WORK)/selftest_pin.def
	scripts/spoil_def.sh macro $$< $$($(1)_WORK)/selftest_macro.def
	scripts/spoil_def.sh layer $$< $$($(1)_WORK)/selftest_layer.def
	for case in pin:pins macro:macros layer:layers; do \
	  spoil=$$$${case%%:*}; finding=$$$${case#*:}; \
	  if CHECK_DEF=$$($(1)_WORK)/selftest_$$$$spoil.def $$($(1)_CHECK) > $$($(1)_WORK)/selftest_$$$$spoil.log 2>&1; then \
	    echo "selftest: the check passed the spoiled $$$$spoil case"; exit 1; \
	  fi; \
	  grep -E "^FAIL $$$$finding" $$($(1)_WORK)/selftest_$$$$spoil.log || \
	    { echo "selftest: the $$$$spoil case failed for another reason"; tail -5 $$($(1)_WORK)/selftest_$$$$spoil.log; exit 1; }; \
	done
	@echo "selftest: the check failed on every spoiled layout, as it must"

# LEVEL REPORTS
# A level's design.mk can ask for these: LEVEL_BUMP_SOURCES names the file that sources-LEVEL writes
# with the bump feed points of the drop analysis, and LEVEL_REPORT_TARGETS lists the targets of the
# level's own report scripts (congestion, strip-report).
ifneq ($$($(1)_BUMP_SOURCES),)
.PHONY: sources-$(1)
sources-$(1): $$($(1)_WORK)/$(1)_placed.def
	DESIGN_DEF=$$< MACROS='$$($(1)_MACROS)' EXTRA_LEFS='$$($(1)_CHECK_LEFS)' FLOW_HOME=$$(FLOW_HOME) \
	  SOURCES=$$($(1)_BUMP_SOURCES) $$(OPENROAD) -threads $$(FLOW_THREADS) -exit flow/$(1)/bump_sources.tcl \
	  > $$($(1)_WORK)/power_sources.log 2>&1 || { tail -5 $$($(1)_WORK)/power_sources.log; exit 1; }
	tail -1 $$($(1)_WORK)/power_sources.log
endif

# Global route congestion of the placed layout, as a picture
ifneq ($$(filter congestion,$$($(1)_REPORT_TARGETS)),)
.PHONY: congestion-$(1)
congestion-$(1): $$($(1)_WORK)/$(1)_congestion.png

$$($(1)_WORK)/$(1)_congestion.png: $$($(1)_WORK)/$(1)_placed.def
	DESIGN_DEF=$$< IMAGE=$$(abspath $$@) MACROS='$$($(1)_MACROS)' EXTRA_LEFS='$$($(1)_CHECK_LEFS)' \
	  FLOW_HOME=$$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -threads $$(FLOW_THREADS) -exit flow/$(1)/congestion.tcl > $$($(1)_WORK)/congestion.log 2>&1 \
	  || { tail -20 $$($(1)_WORK)/congestion.log; exit 1; }
endif

# Cells, utilization and wires across the cuts of the placed top's strip
ifneq ($$(filter strip-report,$$($(1)_REPORT_TARGETS)),)
.PHONY: strip-report-$(1)
strip-report-$(1): $$($(1)_WORK)/$(1)_strip.rpt

$$($(1)_WORK)/$(1)_strip.rpt: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/$(1)/strip_report.tcl) RUN_LOG_NAME_STEM=3_strip > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }
	mv $$@.log $$@
endif
endef

.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(foreach level,$(FLOW_DESIGNS),$(if $($(level)_TARGETS),check-floorplan-selftest-$(level)))

$(foreach level,$(FLOW_DESIGNS),$(eval $(call flow_level,$(level))))
