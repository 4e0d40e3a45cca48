SHELL := /bin/bash
LEVELS := amc_slice wragby_amc
SIGNOFF ?= signoff

.PHONY: all test ci model model-bugs sim flow place route signoff-quick signoff-early signoff handoff checks

all: place

include tools/flow.mk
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

# Every check at every level, the slice first since the top needs its pass.
signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml || exit 1; \
	done

# FLOW
# The slice runs to its routed database and its abstract views, which the top reads; the top runs
# through placement and one pass of timing repair.
.PHONY: flow-slice flow-top
flow-slice:
	$(MAKE) --no-print-directory place-amc_slice cts-amc_slice
	$(MAKE) --no-print-directory build/flow/amc_slice/results/asap7/amc_slice/base/5_route.odb

flow-top:
	$(MAKE) --no-print-directory place-wragby_amc
	$(MAKE) --no-print-directory -f tools/top_flow.mk top-place-repair

# FLOW GATE
# Negative slack or router violations at the last stage each level reaches fail unless
# signoff/pending lists them.
FLOW_REPORTS = amc_slice:cts:build/flow/amc_slice/amc_slice_cts_timing.rpt \
  amc_slice:drc:build/flow/amc_slice/reports/asap7/amc_slice/base/5_route_drc.rpt

.PHONY: flow-gate flow-gate-selftest
flow-gate:
	python3 scripts/flow_gate.py signoff/pending $(FLOW_REPORTS)

flow-gate-selftest:
	@if python3 scripts/flow_gate.py /dev/null amc_slice:place:tests/cases/flow_gate_negative_setup.rpt; then \
	  echo "selftest: the gate passed a negative slack"; exit 1; fi
	@echo "selftest: the gate failed on a negative slack, as it must"

# CONTINUOUS CHECKS
# The top's flow, the early sign-off runs and equivalence are not in this list yet: none of them
# has been seen to pass from a clean checkout (see the README).
TEST_STEPS = signoff-quick signoff-mutants flow-slice flow-gate flow-gate-selftest \
  check-floorplan-amc_slice check-floorplan-selftest-amc_slice

.PHONY: test-steps signoff-mutants
test-steps:
	@echo $(TEST_STEPS)

test:
	for step in $(TEST_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

ci: test
