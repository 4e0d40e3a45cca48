include tools/check_tools.mk
ifndef amc_slice_MACROS
include flow/amc_slice/design.mk
endif
ifndef wragby_amc_MACROS
include flow/wragby_amc/design.mk
endif

FLOW_HOME ?= /opt/orfs/flow
CHECK_BUILD := build/checks
CHECK_LEVELS := amc_slice wragby_amc
CHECK_MODES := func shift
CHECK_CORNERS := slow fast
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

level_results = build/flow/$(1)/results/asap7/$(1)/base
# The newest by date of the given stages, since a stage that runs again leaves later ones behind
latest_database = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(2),$(call level_results,$(1))/$(stage).odb)) 2>/dev/null))

# STAGES
# The checks judge the final layout. CHECK_STAGE (or CHECK_STAGE_LEVEL) picks another: synth,
# 3_place, 4_cts, 5_route, or newest for the newest database. Before the final stage the netlist
# and the estimated wires are written from the database into build/checks/stages.
CHECK_STAGE ?= 6_final
stage_choice = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))
stage_of = $(if $(filter newest,$(call stage_choice,$(1))),$(basename $(notdir $(call latest_database,$(1),6_final 5_route 4_cts 3_place))),$(call stage_choice,$(1)))
stage_database = $(call level_results,$(1))/$(call stage_of,$(1)).odb
stage_netlist = $(if $(filter synth,$(call stage_of,$(1))),build/synth/$(1)/$(1).v,$(if $(filter 6_final,$(call stage_of,$(1))),$(call level_results,$(1))/6_final.v,$(CHECK_BUILD)/stages/$(1)/$(call stage_of,$(1)).v))
stage_spef = $(if $(filter 6_final,$(call stage_of,$(1))),$(call level_results,$(1))/6_final.spef,$(CHECK_BUILD)/stages/$(1)/$(call stage_of,$(1)).spef)
flat_stage = $(call stage_of,amc_slice)_$(call stage_of,wragby_amc)

# LIBERTY
# LVT and SLVT cells, the RVT buffer that the SDC names as port driver, and the macros, which have
# one view for both corners. At the top the slice enters by its own view of the corner.
corner_tag_slow := SS
corner_tag_fast := FF
cell_libs = $(foreach vt,LVT SLVT,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(corner_tag_$(1))_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(corner_tag_$(1))_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(corner_tag_$(1))_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(corner_tag_$(1))_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(corner_tag_$(1))_nldm_211120.lib.gz) \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_$(corner_tag_$(1))_nldm_220122.lib.gz
macro_libs = $(foreach macro,$($(1)_MACROS),$(KIT_LIB)/$(macro).lib)
level_libs_amc_slice = $(call cell_libs,$(1)) $(call macro_libs,amc_slice)
# Before the slice's own views exist, the top's flow reads a preliminary slow view, and so does
# this check; there is no fast one then.
slice_view_slow ?= $(firstword $(wildcard $(call level_results,amc_slice)/amc_slice_slow.lib) $(wragby_amc_SLICE_LIB))
slice_view_fast ?= $(call level_results,amc_slice)/amc_slice_fast.lib
level_libs_wragby_amc = $(call cell_libs,$(1)) $(call macro_libs,wragby_amc) $(slice_view_$(1))
flat_libs = $(call cell_libs,$(1)) $(call macro_libs,amc_slice) $(call macro_libs,wragby_amc)

# CONSTRAINTS
level_sdc_amc_slice = constraints/amc_slice/amc_slice.sdc
level_sdc_wragby_amc = constraints/wragby_amc/$(1).sdc

# STAGE NETLISTS
# Written again whenever the database is newer. The databases are only read here, never made.
export_stage = stage=$(call stage_of,$(1)); database=$(call stage_database,$(1)); netlist=$(call stage_netlist,$(1)); \
  if [ $$stage != synth ] && [ $$stage != 6_final ] && { [ ! -f $$netlist ] || [ $$database -nt $$netlist ]; }; then \
    test -f $$database || { echo "$(1): no database $$database"; exit 1; }; \
    mkdir -p $$(dirname $$netlist); \
    CHECK_DATABASE=$$database CHECK_NETLIST=$$netlist CHECK_SPEF_OUT=$(call stage_spef,$(1)) FLOW_HOME=$(FLOW_HOME) \
      CHECK_LIBERTY='$(call cell_libs,slow) $(call macro_libs,$(1))' $(CHECK_TIMER) checks/write_netlist.tcl \
      > $${netlist%.v}.log 2>&1 || { tail -n 5 $${netlist%.v}.log; exit 1; }; \
  fi
export_stages = $(call export_stage,amc_slice) && $(call export_stage,wragby_amc)

# VERDICT
# $(1) log, $(2) command. A run passes only if the command exits 0, its log holds no FAIL line and
# its last verdict line is PASS.
run_check = mkdir -p $(dir $(1)); $(2) > $(1) 2>&1; status=$$?; \
  grep -E '^(FIGURE|PASS|FAIL)|^[a-z_]+: ' $(1); \
  test $$status -eq 0 && ! grep -q '^FAIL' $(1) && grep -E '^(PASS|FAIL)' $(1) | tail -n 1 | grep -q '^PASS'

# $(1) log, $(2) command, $(3) the miss that the bad input must show
expect_miss = mkdir -p $(dir $(1)); \
  if $(2) > $(1) 2>&1 && ! grep -q '^FAIL' $(1); then echo "selftest: $(1) passed a bad input"; exit 1; fi; \
  grep -q -E '$(3)' $(1) || { echo "selftest: $(1) failed for another reason"; tail -n 5 $(1); exit 1; }; \
  echo "selftest: $(1) failed as it must"

.PHONY: check-slvt-chip check-clock-flat check-flat-timing check-scan-shift check-xprop checks-selftest \
  selftest-slvt selftest-hold selftest-clock selftest-flat-timing selftest-scan-shift selftest-xprop

# SLVT SHARE
# Each level's final netlist, and the chip with the slice netlist under each of its copies.
define slvt_level
.PHONY: check-slvt-$(1)
check-slvt-$(1):
	@$$(call export_stage,$(1))
	@$$(call run_check,$(CHECK_BUILD)/slvt/$(1)_$$(call stage_of,$(1)).log,python3 checks/slvt_share.py $$(call stage_netlist,$(1)))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call slvt_level,$(level))))

check-slvt-chip:
	@$(export_stages)
	@$(call run_check,$(CHECK_BUILD)/slvt/chip_$(flat_stage).log,python3 checks/slvt_share.py $(flat_files))

selftest-slvt:
	@$(call expect_miss,$(CHECK_BUILD)/selftest/slvt.log,SLVT_LIMIT_PCT=0.5 python3 checks/slvt_share.py \
	  build/synth/amc_slice/amc_slice.v build/synth/wragby_amc/wragby_amc.v,SLVT cells. over 0.5%)

# HOLD BUFFER AREA
# Scan stitching adds hold buffers too, so the share is taken at the first clock tree and at the end.
define hold_level
.PHONY: check-hold-$(1)
check-hold-$(1):
	@failed=0; for stage in $$(sort 4_cts $$(filter-out synth,$$(call stage_of,$(1)))); do \
	  $$(call run_check,$(CHECK_BUILD)/hold/$(1)_$$$$stage.log,CHECK_DATABASE=$(call level_results,$(1))/$$$$stage.odb \
	    CHECK_LABEL=$(1)_$$$$stage $$(CHECK_TIMER) checks/hold_buffer_area.tcl) || failed=1; \
	done; exit $$$$failed
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call hold_level,$(level))))

selftest-hold:
	@$(call expect_miss,$(CHECK_BUILD)/selftest/hold.log,HOLD_LIMIT_PCT=0.01 \
	  CHECK_DATABASE=$(call latest_database,amc_slice,6_final 5_route 4_cts) CHECK_LABEL=amc_slice \
	  $(CHECK_TIMER) checks/hold_buffer_area.tcl,hold buffers. not under 0.01%)

# CLOCK TREE
# Every mode and corner in a session of its own, with the budgets of the plan (section Clock). A slice
# is held to the skew of a slice and to its own insertion budget, read with the SDC's port driver on
# its clock port. The top is held to the tap window at each slice clock port, and the flat run to the
# insertion limit and the skew across the hierarchy.
clock_limits_amc_slice := CLOCK_SKEW_LIMIT_PS=60 CLOCK_INSERTION_LIMIT_PS=306
clock_limits_wragby_amc := CLOCK_SKEW_LIMIT_PS=120 CLOCK_INSERTION_LIMIT_PS=650 CHECK_BLOCK=amc_slice \
  CLOCK_TAP_WINDOW_PS_slow='315 330' CLOCK_TAP_WINDOW_PS_fast='235 250' CLOCK_TAP_SPREAD_PS=15

stage_parasitics = $(if $(filter 6_final,$(call stage_of,$(1))),CHECK_SPEF=$(call stage_spef,$(1)),CHECK_PARASITICS=placement)

define clock_level
.PHONY: check-clock-$(1) check-clock-cts-$(1)
check-clock-$(1):
	@failed=0; $$(foreach mode,$(CHECK_MODES),$$(foreach corner,$(CHECK_CORNERS),\
	  $$(call run_check,$(CHECK_BUILD)/clock/$(1)_$$(call stage_of,$(1))_$$(mode)_$$(corner).log,\
	    CHECK_MODE=$$(mode) CHECK_CORNER=$$(corner) CHECK_LIBERTY='$$(call level_libs_$(1),$$(corner))' \
	    CHECK_DATABASE=$$(call stage_database,$(1)) $$(call stage_parasitics,$(1)) \
	    CHECK_SDC=$$(call level_sdc_$(1),$$(mode)) $$(clock_limits_$(1)) \
	    $$(CHECK_TIMER) checks/clock_tree.tcl) || failed=1;)) exit $$$$failed

# The clock tree database before routing, with wires estimated from the placement.
check-clock-cts-$(1):
	@failed=0; $$(foreach mode,$(CHECK_MODES),$$(foreach corner,$(CHECK_CORNERS),\
	  $$(call run_check,$(CHECK_BUILD)/clock/$(1)_cts_$$(mode)_$$(corner).log,\
	    CHECK_MODE=$$(mode) CHECK_CORNER=$$(corner) CHECK_LIBERTY='$$(call level_libs_$(1),$$(corner))' \
	    CHECK_DATABASE=$(call level_results,$(1))/4_cts.odb CHECK_PARASITICS=placement \
	    CHECK_SDC=$$(call level_sdc_$(1),$$(mode)) $$(clock_limits_$(1)) \
	    $$(CHECK_TIMER) checks/clock_tree.tcl) || failed=1;)) exit $$$$failed
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call clock_level,$(level))))

flat_inputs = CHECK_NETLISTS='$(call stage_netlist,amc_slice) $(call stage_netlist,wragby_amc)' \
  CHECK_TOP=wragby_amc CHECK_BLOCK=amc_slice \
  CHECK_SPEF=$(call stage_spef,wragby_amc) CHECK_BLOCK_SPEF=$(call stage_spef,amc_slice)
flat_files = $(call stage_netlist,amc_slice) $(call stage_netlist,wragby_amc)

check-clock-flat:
	@$(export_stages)
	@failed=0; $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(call run_check,$(CHECK_BUILD)/clock/flat_$(flat_stage)_$(mode)_$(corner).log,\
	    CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_LIBERTY='$(call flat_libs,$(corner))' $(flat_inputs) \
	    CHECK_SDC=$(call level_sdc_wragby_amc,$(mode)) $(CHECK_TIMER) checks/clock_tree.tcl) || failed=1;)) \
	exit $$failed

# TRUNK STAGES
# Arrival and slew at each buffer of the top's trunk, func mode, and each trunk net's wire by layer: a
# report for the run records, not a check.
.PHONY: report-clock-stages
report-clock-stages:
	@mkdir -p $(CHECK_BUILD)/clock
	@$(foreach corner,$(CHECK_CORNERS),CHECK_MODE=func CHECK_CORNER=$(corner) \
	  CHECK_LIBERTY='$(call level_libs_wragby_amc,$(corner))' CHECK_DATABASE=$(call stage_database,wragby_amc) \
	  $(call stage_parasitics,wragby_amc) CHECK_SDC=$(call level_sdc_wragby_amc,func) \
	  $(CHECK_TIMER) scripts/clock_stages.tcl > $(CHECK_BUILD)/clock/stages_$(corner).log 2>&1 && \
	  grep '^STAGE' $(CHECK_BUILD)/clock/stages_$(corner).log | sed 's/^/$(corner) /' || exit 1;)
	@python3 scripts/net_layers.py build/flow/wragby_amc/wragby_amc_final.def '^clock_(trunk|split|leg|branch|slice)_[0-9]+$$'

# A limit of 1 ps on insertion, a copy of the SDC that limits clock-path slew to 10 ps, and a tap window of
# 0 to 1 ps on the top.
selftest_clock_inputs = CHECK_LIBERTY='$(call level_libs_amc_slice,slow)' CHECK_PARASITICS=placement \
  CHECK_DATABASE=$(call latest_database,amc_slice,6_final 5_route 4_cts)

selftest-clock:
	@$(call expect_miss,$(CHECK_BUILD)/selftest/clock.log,CLOCK_INSERTION_LIMIT_PS=1 $(selftest_clock_inputs) \
	  CHECK_SDC=$(level_sdc_amc_slice) $(CHECK_TIMER) checks/clock_tree.tcl,insertion .* over 1 ps)
	@{ cat $(level_sdc_amc_slice); echo 'set_max_transition 10 -clock_path [get_clocks clk]'; } \
	  > $(CHECK_BUILD)/selftest/clock_slew.sdc
	@$(call expect_miss,$(CHECK_BUILD)/selftest/clock_slew.log,$(selftest_clock_inputs) \
	  CHECK_SDC=$(CHECK_BUILD)/selftest/clock_slew.sdc $(CHECK_TIMER) checks/clock_tree.tcl,clock pins over 10 ps of slew)
	@$(call expect_miss,$(CHECK_BUILD)/selftest/clock_tap.log,CHECK_LIBERTY='$(call level_libs_wragby_amc,slow)' \
	  CHECK_PARASITICS=placement CHECK_DATABASE=$(call latest_database,wragby_amc,6_final 5_route 4_cts) \
	  CHECK_BLOCK=amc_slice CLOCK_TAP_WINDOW_PS_slow='0 1' CHECK_SDC=$(call level_sdc_wragby_amc,func) \
	  $(CHECK_TIMER) checks/clock_tree.tcl,outside the budget of 0 to 1 ps)

# FLAT TIMING
check-flat-timing:
	@$(export_stages)
	@failed=0; $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(call run_check,$(CHECK_BUILD)/flat_timing/$(flat_stage)_$(mode)_$(corner).log,\
	    CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_LIBERTY='$(call flat_libs,$(corner))' $(flat_inputs) \
	    CHECK_SDC=$(call level_sdc_wragby_amc,$(mode)) $(CHECK_TIMER) checks/flat_timing.tcl) || failed=1;)) \
	exit $$failed

# The synthesized netlists have no clock tree and no wires, so their flat slack is negative.
selftest-flat-timing:
	@$(call expect_miss,$(CHECK_BUILD)/selftest/flat_timing.log,CHECK_LIBERTY='$(call flat_libs,slow)' \
	  CHECK_NETLISTS='build/synth/amc_slice/amc_slice.v build/synth/wragby_amc/wragby_amc.v' \
	  CHECK_TOP=wragby_amc CHECK_BLOCK=amc_slice CHECK_PARASITICS=none CHECK_SDC=$(call level_sdc_wragby_amc,func) \
	  $(CHECK_TIMER) checks/flat_timing.tcl,setup slack -)

# SCAN SHIFT
# The kit's cell models name the RVT cells, so run-time copies are made for LVT and SLVT. Each flop
# output gets a delay of 10 ps, so that a flop on a deeper branch of the clock tree, which sees its
# edge a few steps later in a run without delays, still takes the old value of its neighbour.
CHECK_CELLS := $(CHECK_BUILD)/cells
CHECK_CELL_FILES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020

$(CHECK_CELLS)/stamp:
	mkdir -p $(CHECK_CELLS)
	for vt in L SL; do \
	  for file in $(CHECK_CELL_FILES); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
	      $(KIT_CELLS)/asap7sc7p5t_$$file.v > $(CHECK_CELLS)/$${file%%_RVT*}_$$vt.v || exit 1; \
	  done; \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELLS)/empty.v > $(CHECK_CELLS)/PHYSICAL_$$vt.v || exit 1; \
	done
	touch $@

# $(1) folder, $(2) slice netlist, $(3) top netlist, $(4) chain description
scan_sources = mkdir -p $(1) && { ls $(CHECK_CELLS)/*.v rtl/macros/*.sv; echo $(2); echo $(3); echo checks/scan_shift_tb.sv; } \
  > $(1)/sources.f

CHECK_SCAN := $(CHECK_BUILD)/scan/$(flat_stage)
check-scan-shift: $(CHECK_CELLS)/stamp
	@$(export_stages)
	@$(call run_check,$(CHECK_SCAN)/chains.log,python3 checks/scan_chains.py wragby_amc \
	  $(CHECK_SCAN)/chains.txt $(flat_files))
	@$(call scan_sources,$(CHECK_SCAN),$(call stage_netlist,amc_slice),$(call stage_netlist,wragby_amc))
	@$(call run_check,$(CHECK_SCAN)/shift.log,$(call check_simulate_gates,$(CHECK_SCAN)/sources.f,\
	  scan_shift_tb,,+chains=$(CHECK_SCAN)/chains.txt))

# One chain of the top is cut in a copy of the newest netlists that the layout has, and both the
# trace and the shift run, which keeps the chain lengths of the intact netlist, must miss it.
SELFTEST_SCAN := $(CHECK_BUILD)/selftest/scan
selftest-scan-shift: $(CHECK_CELLS)/stamp
	@mkdir -p $(SELFTEST_SCAN)
	@$(foreach level,$(CHECK_LEVELS),\
	  CHECK_DATABASE=$(call latest_database,$(level),6_final 5_route 4_cts 3_place) CHECK_NETLIST=$(SELFTEST_SCAN)/$(level).v \
	    $(CHECK_TIMER) checks/write_netlist.tcl > $(SELFTEST_SCAN)/$(level).log 2>&1 || \
	    { echo "selftest: no netlist of $(level) written"; exit 1; };)
	@$(call run_check,$(SELFTEST_SCAN)/intact.log,python3 checks/scan_chains.py wragby_amc $(SELFTEST_SCAN)/chains.txt \
	  $(SELFTEST_SCAN)/amc_slice.v $(SELFTEST_SCAN)/wragby_amc.v) || \
	  { echo "selftest: the intact netlists do not trace, so the cut cannot be judged"; exit 1; }
	@python3 checks/cut_chain.py $(SELFTEST_SCAN)/wragby_amc.v $(SELFTEST_SCAN)/wragby_amc_cut.v
	@$(call expect_miss,$(SELFTEST_SCAN)/cut_trace.log,python3 checks/scan_chains.py wragby_amc \
	  $(SELFTEST_SCAN)/cut_chains.txt $(SELFTEST_SCAN)/amc_slice.v $(SELFTEST_SCAN)/wragby_amc_cut.v,reaches nothing)
	@$(call scan_sources,$(SELFTEST_SCAN),$(SELFTEST_SCAN)/amc_slice.v,$(SELFTEST_SCAN)/wragby_amc_cut.v)
	@$(call expect_miss,$(SELFTEST_SCAN)/cut_shift.log,$(call check_simulate_gates,$(SELFTEST_SCAN)/sources.f,\
	  scan_shift_tb,,+chains=$(SELFTEST_SCAN)/chains.txt),chain [0-9]+ .* differs)

# X PROPAGATION
XPROP_SOURCES = rtl/amc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/macros/*.sv)) \
  tb/cells/ICGx2_ASAP7_75t_L.sv $(shell cat rtl/slice/files.f rtl/top/files.f) checks/xprop_tb.sv

.PHONY: $(CHECK_BUILD)/xprop/sources.f
$(CHECK_BUILD)/xprop/sources.f:
	@mkdir -p $(dir $@)
	@printf '%s\n' $(XPROP_SOURCES) > $@

check-xprop: $(CHECK_BUILD)/xprop/sources.f
	@$(call run_check,$(CHECK_BUILD)/xprop/run.log,$(call check_simulate,$<,xprop_tb))

selftest-xprop: $(CHECK_BUILD)/xprop/sources.f
	@$(call expect_miss,$(CHECK_BUILD)/selftest/xprop.log,$(call check_simulate,$<,xprop_tb,XPROP_SPOIL),unknown control output)

# The same run on the gate netlists, with the kit's cell models and the macro models.
CHECK_XPROP_GATES := $(CHECK_BUILD)/xprop/$(flat_stage)
.PHONY: check-xprop-gates selftest-xprop-gates
check-xprop-gates: $(CHECK_CELLS)/stamp
	@$(export_stages)
	@mkdir -p $(CHECK_XPROP_GATES)
	@{ ls $(CHECK_CELLS)/*.v rtl/macros/*.sv; echo rtl/amc_pkg.sv; echo $(flat_files); echo checks/xprop_tb.sv; } \
	  > $(CHECK_XPROP_GATES)/sources.f
	@$(call run_check,$(CHECK_XPROP_GATES)/run.log,$(call check_simulate_gates,$(CHECK_XPROP_GATES)/sources.f,xprop_tb))

selftest-xprop-gates: $(CHECK_CELLS)/stamp
	@$(export_stages)
	@$(call expect_miss,$(CHECK_BUILD)/selftest/xprop_gates.log,$(call check_simulate_gates,$(CHECK_XPROP_GATES)/sources.f,\
	  xprop_tb,XPROP_SPOIL),unknown control output)

# SELF-TESTS
checks-selftest: selftest-slvt selftest-hold selftest-clock selftest-flat-timing selftest-scan-shift selftest-xprop \
  selftest-xprop-gates equiv-selftest equiv-selftest-layout
