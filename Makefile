SHELL := /bin/bash
LEVELS := amc_slice wragby_amc
SIGNOFF ?= signoff

.PHONY: all test ci model model-bugs sim flow place route signoff-quick signoff-early signoff handoff checks \
  integration-table check-views-selftest

all: place

include tools/flow.mk
# The slice's own GDS is copied into the slice's cell, which the top's merge leaves empty
# (scripts/block_gds.py).
wragby_amc_BLOCK_GDS = $(wragby_amc_SLICE_VIEWS)/6_final.gds
include tools/sim.mk
include tools/handoff.mk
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

# The layouts of the run records were built at eight threads, and a layout repeats exactly only at the
# thread count that made it, so this target pins that count. RELEASE=1 applies the release bars, which
# compare the figures with runs/signoff.csv, written by an earlier whole run with --record.
LAYOUT_THREADS := 8
SIGNOFF_ARGS = $(if $(filter 1,$(RELEASE)),--release)

signoff:
	$(MAKE) --no-print-directory FLOW_THREADS=$(LAYOUT_THREADS) flow-slice
	$(MAKE) --no-print-directory FLOW_THREADS=$(LAYOUT_THREADS) place-wragby_amc cts-wragby_amc \
	  route-wragby_amc final-wragby_amc
	status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_ARGS) -j $(LAYOUT_THREADS) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

checks:
	@failed=0; for check in $(TARGET_CHECKS); do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed

# HAND-OFF
# What chip integration takes of each level: GDS, netlist, SPEF, the SDC of each mode, the abstract
# (LEF and one Liberty view a corner) and a manifest. The views are written afresh from each final
# database and must agree with the final DEF before the manifest is written. ASAP7's extraction
# rules hold one RC set, so one SPEF a level serves every corner.
handoff_sdc_amc_slice = constraints/amc_slice/amc_slice.sdc
handoff_sdc_wragby_amc = constraints/wragby_amc/func.sdc constraints/wragby_amc/shift.sdc
handoff_sdc_name = $(if $(filter amc_slice,$(1)),amc_slice.sdc,wragby_amc_$(notdir $(2)))

handoff: final-amc_slice final-wragby_amc
	rm -rf $(addprefix $(HANDOFF)/,$(LEVELS) steps.tsv MANIFEST.tsv)
	mkdir -p $(HANDOFF)/logs
	for level in $(LEVELS); do \
	  results=build/flow/$$level/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef || exit 1; \
	  printf '%s\t%s\n' $$level/$$level.gds "make final-$$level (GDS merge), copy of $$results/6_final.gds" \
	    $$level/$$level.spef "make final-$$level (extraction), copy of $$results/6_final.spef; ASAP7 has one RC set, so this SPEF serves SS, TT and FF" \
	    >> $(HANDOFF)/steps.tsv; \
	done
	$(foreach level,$(LEVELS),$(foreach sdc,$(handoff_sdc_$(level)),\
	  cp $(sdc) $(HANDOFF)/$(level)/$(call handoff_sdc_name,$(level),$(sdc)) && \
	  printf '%s\t%s\n' $(level)/$(call handoff_sdc_name,$(level),$(sdc)) "source $(sdc)" >> $(HANDOFF)/steps.tsv;))
	$(call handoff_views,amc_slice)
	$(call handoff_views,wragby_amc)
	for level in $(LEVELS); do \
	  python3 scripts/check_views.py build/flow/$$level/$${level}_final.def $(HANDOFF)/$$level/$$level.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$$level/$${level}_$(corner).lib) \
	    > $(HANDOFF)/logs/check_views_$$level.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|^check_views: ' $(HANDOFF)/logs/check_views_$$level.log | head -20; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) $(LEVELS)
	cut -f 1,2,5 $(HANDOFF)/MANIFEST.tsv

# The view check must fail on a copy of the slice's views with one LEF pin renamed, with the LEF's
# width changed, and with one Liberty pin renamed.
SELFTEST_VIEWS = $(HANDOFF)/selftest
check-views-selftest:
	mkdir -p $(SELFTEST_VIEWS)
	sed -E 's/^(  (PIN|END) )clk$$/\1clock/' $(HANDOFF)/amc_slice/amc_slice.lef > $(SELFTEST_VIEWS)/pin.lef
	sed -E 's/^(  SIZE )[0-9.]+ BY/\1160.000 BY/' $(HANDOFF)/amc_slice/amc_slice.lef > $(SELFTEST_VIEWS)/size.lef
	sed -E 's/pin\("clk"\)/pin("clock")/' $(HANDOFF)/amc_slice/amc_slice_slow.lib > $(SELFTEST_VIEWS)/pin.lib
	for case in pin.lef:amc_slice_slow.lib:'no pin clk' size.lef:amc_slice_slow.lib:'SIZE 160.0 BY' \
	    amc_slice.lef:pin.lib:'no pin or bus clk'; do \
	  IFS=: read lef lib message <<< "$$case"; \
	  [ -f $(SELFTEST_VIEWS)/$$lef ] && lef=$(SELFTEST_VIEWS)/$$lef || lef=$(HANDOFF)/amc_slice/$$lef; \
	  [ -f $(SELFTEST_VIEWS)/$$lib ] && lib=$(SELFTEST_VIEWS)/$$lib || lib=$(HANDOFF)/amc_slice/$$lib; \
	  if python3 scripts/check_views.py build/flow/amc_slice/amc_slice_final.def $$lef $$lib \
	      > $(SELFTEST_VIEWS)/$${lef##*/}_$${lib##*/}.log 2>&1; then \
	    echo "selftest: the check passed $$lef with $$lib"; exit 1; fi; \
	  grep -F "$$message" $(SELFTEST_VIEWS)/$${lef##*/}_$${lib##*/}.log || \
	    { echo "selftest: $$lef with $$lib failed for another reason"; exit 1; }; \
	done
	@echo "selftest: the view check failed on every altered copy, as it must"

# SLICE BUDGET TABLE
# The generated section of the integration notes, from the routed top and the slice's own views.
# The layout is named by the commit of the working tree unless LAYOUT_COMMIT names the one it was
# built from.
LAYOUT_COMMIT ?= $(shell git describe --always --dirty)

integration-table: final-amc_slice final-wragby_amc
	$(slice_budget_sessions)
	$(slice_tap_sessions)
	python3 scripts/slice_budget_table.py --commit $(LAYOUT_COMMIT) --spec doc/plan.rst --doc doc/integration.rst \
	  $(foreach mode,$(TABLE_MODES),--budgets $(mode)=$(TABLE)/amc_slice_$(mode).sdc) \
	  $(foreach corner,$(TABLE_CORNERS),$(foreach mode,$(TABLE_MODES),--taps $(HANDOFF_LOGS)/slice_taps_$(mode)_$(corner).log))

# FLOW
# The slice runs to its routed layout and its views, which the top reads; the top then runs to its
# routed layout as well.
.PHONY: flow-slice flow-top
flow-slice:
	$(MAKE) --no-print-directory place-amc_slice cts-amc_slice route-amc_slice final-amc_slice
	$(MAKE) --no-print-directory abstract-amc_slice

flow-top:
	$(MAKE) --no-print-directory place-wragby_amc cts-wragby_amc route-wragby_amc final-wragby_amc

# FLOW GATE
# Negative slack or router violations at the last stage each level reaches fail unless
# signoff/pending lists them.
FLOW_REPORTS = amc_slice:cts:build/flow/amc_slice/amc_slice_cts_timing.rpt \
  amc_slice:drc:build/flow/amc_slice/reports/asap7/amc_slice/base/5_route_drc.rpt \
  amc_slice:final:build/flow/amc_slice/amc_slice_final_timing.rpt \
  wragby_amc:cts:build/flow/wragby_amc/wragby_amc_cts_timing.rpt \
  wragby_amc:drc:build/flow/wragby_amc/reports/asap7/wragby_amc/base/5_route_drc.rpt \
  wragby_amc:final:build/flow/wragby_amc/wragby_amc_final_timing.rpt

.PHONY: flow-gate flow-gate-selftest
flow-gate:
	python3 scripts/flow_gate.py signoff/pending $(FLOW_REPORTS)

flow-gate-selftest:
	@if python3 scripts/flow_gate.py /dev/null amc_slice:place:tests/cases/flow_gate_negative_setup.rpt; then \
	  echo "selftest: the gate passed a negative slack"; exit 1; fi
	@echo "selftest: the gate failed on a negative slack, as it must"
	@printf 'flow:amc_slice:cts  another stage\n' > build/flow_gate_selftest.pending
	@if python3 scripts/flow_gate.py build/flow_gate_selftest.pending \
	  amc_slice:place:tests/cases/flow_gate_negative_setup.rpt; then \
	  echo "selftest: a row of another stage covered a negative slack"; exit 1; fi
	@printf 'flow:amc_slice:place  this stage\n' > build/flow_gate_selftest.pending
	@python3 scripts/flow_gate.py build/flow_gate_selftest.pending \
	  amc_slice:place:tests/cases/flow_gate_negative_setup.rpt > /dev/null \
	  || { echo "selftest: a row of the stage did not cover its negative slack"; exit 1; }
	@echo "selftest: a flow:LEVEL:STAGE row covers that stage alone"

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
# The layout pictures of doc/images, from the final DEF of each level. The README's small picture of
# the top is drawn without wires at 7,200 pixels, where the standard cells are large enough to draw,
# and scaled to 600 by averaging (ImageMagick), so that the cells show as a texture beside the macros.
.PHONY: doc-images
doc-images: build/flow/amc_slice/amc_slice_final.def build/flow/wragby_amc/wragby_amc_final.def
	FLOW_HOME=$(FLOW_HOME) DESIGN_DEF=build/flow/amc_slice/amc_slice_final.def IMAGE=doc/images/amc_slice_routed.png \
	  IMAGE_WIDTH=500 MACROS='$(amc_slice_MACROS)' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > build/doc_images.log 2>&1
	FLOW_HOME=$(FLOW_HOME) DESIGN_DEF=build/flow/wragby_amc/wragby_amc_final.def IMAGE=doc/images/wragby_amc_routed.png \
	  IMAGE_WIDTH=1000 MACROS='$(wragby_amc_MACROS)' EXTRA_LEFS=$(wragby_amc_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl >> build/doc_images.log 2>&1
	FLOW_HOME=$(FLOW_HOME) DESIGN_DEF=build/flow/wragby_amc/wragby_amc_final.def IMAGE=build/wragby_amc_cells.png \
	  IMAGE_WIDTH=7200 IMAGE_NETS=0 MACROS='$(wragby_amc_MACROS)' EXTRA_LEFS=$(wragby_amc_SLICE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl >> build/doc_images.log 2>&1
	convert build/wragby_amc_cells.png -filter Box -resize 600x doc/images/wragby_amc_small.png
