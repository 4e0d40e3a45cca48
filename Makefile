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
# Sources only: lock, design description and testbench, at both levels.
signoff-quick:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.quick || exit 1; \
	done

# Constraints and taps on each placed layout.
signoff-early: $(foreach level,$(LEVELS),build/flow/$(level)/$(level)_placed.def)
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early build/flow/$$level/$${level}_placed.def --out build/signoff/$$level.early || exit 1; \
	done

# Every check at every level, the slice first since the top needs its pass.
signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml || exit 1; \
	done

# CONTINUOUS CHECKS
test: ci

ci: signoff-quick place check-floorplan-amc_slice check-floorplan-wragby_amc check-floorplan-selftest signoff-early
