SHELL := /bin/bash
LEVELS := amc_slice wragby_amc
SIGNOFF ?= signoff

.PHONY: all test ci model model-bugs sim flow place route signoff-quick signoff-early signoff handoff checks

all: place

include tools/flow.mk
# The slice's own GDS is copied into the slice's cell, which the top's merge leaves empty
# (scripts/block_gds.py).
wragby_amc_BLOCK_GDS = $(wragby_amc_SLICE_VIEWS)/6_final.gds
# The top's routed database gives back the hold buffers that its setup-failing paths can spare
# (flow/common/hold_takeback.tcl, runs/07-top-setup-round.rst).
wragby_amc_HOLD_TAKEBACK = 1
include tools/sim.mk
-include tools/equiv.mk
-include checks/checks.mk

# PROTOCOL MODELS
# The Murphi runs take about three minutes and stay out of the continuous checks.
model:
	$(MAKE) -C model all

model-bugs:
	$(MAKE) -C model bugs

# FLOW
flow: place

place: $(addprefix place-,$(LEVELS))

route: $(addprefix route-,$(LEVELS))

# SIGN-OFF
# Sources only: lock, design description, testbench and coverage, at both levels.
signoff-quick:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage --out build/signoff/$$level.quick -j $(FLOW_THREADS) || exit 1; \
	done

# Mutants take about 5 minutes at the slice and 20 at the top.
signoff-mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants --out build/signoff/$$level.mutants -j $(FLOW_THREADS) || exit 1; \
	done

# Constraints and taps on each placed layout.
signoff-early: $(foreach level,$(LEVELS),build/flow/$(level)/$(level)_placed.def)
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early build/flow/$$level/$${level}_placed.def --out build/signoff/$$level.early -j $(FLOW_THREADS) || exit 1; \
	done

# Every level rebuilt to GDS, then every check at every level, the slice first since the top reads
# its views, and then the project's own target checks.
TARGET_CHECKS = check-slvt-amc_slice check-slvt-wragby_amc check-slvt-chip check-hold-amc_slice \
  check-hold-wragby_amc check-clock-amc_slice check-clock-wragby_amc check-clock-flat check-flat-timing \
  check-scan-shift check-xprop check-xprop-gates check-floorplan-amc_slice check-floorplan-wragby_amc

signoff:
	$(MAKE) --no-print-directory flow-slice
	$(MAKE) --no-print-directory place-wragby_amc cts-wragby_amc route-wragby_amc final-wragby_amc
	status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(FLOW_THREADS) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

checks:
	@failed=0; for check in $(TARGET_CHECKS); do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed

# HAND-OFF
# What chip integration takes of each level: GDS, netlist, SPEF, the SDC of each mode, and the
# abstract (LEF and one Liberty view a corner).
HANDOFF = build/handoff
handoff_sdc_amc_slice = constraints/amc_slice/amc_slice.sdc
handoff_sdc_wragby_amc = constraints/wragby_amc/func.sdc constraints/wragby_amc/shift.sdc

handoff: final-amc_slice final-wragby_amc abstract-amc_slice abstract-wragby_amc
	for level in $(LEVELS); do \
	  results=build/flow/$$level/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $$results/6_final.gds $$results/6_final.v $$results/6_final.spef $$results/$$level.lef \
	    $$results/$${level}_slow.lib $$results/$${level}_fast.lib $$results/$${level}_typical.lib $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(handoff_sdc_amc_slice) $(HANDOFF)/amc_slice/
	cp $(handoff_sdc_wragby_amc) $(HANDOFF)/wragby_amc/
	ls -l $(HANDOFF)/*

# FLOW
# The slice runs to its routed layout and its views, which the top reads; the top runs through its
# clock tree.
.PHONY: flow-slice flow-top
flow-slice:
	$(MAKE) --no-print-directory place-amc_slice cts-amc_slice route-amc_slice final-amc_slice
	$(MAKE) --no-print-directory abstract-amc_slice

flow-top:
	$(MAKE) --no-print-directory place-wragby_amc cts-wragby_amc

# FLOW GATE
# Negative slack or router violations at the last stage each level reaches fail unless
# signoff/pending lists them.
FLOW_REPORTS = amc_slice:cts:build/flow/amc_slice/amc_slice_cts_timing.rpt \
  amc_slice:drc:build/flow/amc_slice/reports/asap7/amc_slice/base/5_route_drc.rpt \
  amc_slice:final:build/flow/amc_slice/amc_slice_final_timing.rpt \
  wragby_amc:cts:build/flow/wragby_amc/wragby_amc_cts_timing.rpt

.PHONY: flow-gate flow-gate-selftest
flow-gate:
	python3 scripts/flow_gate.py signoff/pending $(FLOW_REPORTS)

flow-gate-selftest:
	@if python3 scripts/flow_gate.py /dev/null amc_slice:place:tests/cases/flow_gate_negative_setup.rpt; then \
	  echo "selftest: the gate passed a negative slack"; exit 1; fi
	@echo "selftest: the gate failed on a negative slack, as it must"

# CONTINUOUS CHECKS
TEST_STEPS = signoff-quick signoff-mutants flow-slice equiv-amc_slice check-floorplan-amc_slice \
  check-floorplan-selftest-amc_slice flow-top equiv-wragby_amc check-floorplan-wragby_amc \
  check-floorplan-selftest-wragby_amc signoff-early flow-gate flow-gate-selftest

.PHONY: test-steps signoff-mutants
test-steps:
	@echo $(TEST_STEPS)

test:
	for step in $(TEST_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

ci: test

# PICTURES
# The layout pictures of doc/images, from the final DEF of each level.
.PHONY: doc-images
doc-images: build/flow/amc_slice/amc_slice_final.def build/flow/wragby_amc/wragby_amc_final.def
	FLOW_HOME=$(FLOW_HOME) DESIGN_DEF=build/flow/amc_slice/amc_slice_final.def IMAGE=doc/images/amc_slice_routed.png \
	  IMAGE_WIDTH=500 MACROS='$(amc_slice_MACROS)' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > build/doc_images.log 2>&1
	FLOW_HOME=$(FLOW_HOME) DESIGN_DEF=build/flow/wragby_amc/wragby_amc_final.def IMAGE=doc/images/wragby_amc_routed.png \
	  IMAGE_WIDTH=1000 MACROS='$(wragby_amc_MACROS)' EXTRA_LEFS=$(wragby_amc_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl >> build/doc_images.log 2>&1
