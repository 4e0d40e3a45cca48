# Testbench runs in Poppy (make sim), and in Verilator as sign-off builds it (make sim-verilator).

SIM_BUILD ?= build/tb
SIM_SEED ?= 1
SIM_START ?= 1
SIM_PERIOD_NS ?= 0.909
SIM_THREADS ?= 4
SIM_TESTS := workload latency backtoback interleave scattered exhaust sweep seals stall errors config reset

SIM_FILE_LISTS := rtl/slice/files.f rtl/top/files.f tb/files.f
SIM_DESIGN := rtl/amc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/macros/*.sv)) tb/cells/ICGx2_ASAP7_75t_L.sv
SIM_SOURCES = $(SIM_DESIGN) $(foreach list,$(SIM_FILE_LISTS),$(shell cat $(list)))

SIM_VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module wragby_amc_tb \
  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

# A run passes when its last line, Verilator's closing lines, Poppy's warning counts and FIGURE
# lines aside, is BENCH PASS and nothing reports an error. Poppy's exit status counts too, since
# it gives 1 for a failed assertion of the design.
SIM_VERDICT = grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: warning: [0-9]* more like ' $(1) | grep -v '^ *$$' | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1)

# Each run takes the plusargs that sign-off gives it in design.json (seeds, power-up contents and
# SRAM upsets).
sim_plusargs = python3 -c "import json, sys; print(next(p for p in json.load(open('design.json'))['bench']['plusargs'] \
  if p.split()[0] == '+test=' + sys.argv[1]))" $(1)

.PHONY: sim sim-verilator sim-build sim-sources $(addprefix sim-verilator-,$(SIM_TESTS)) \
  $(addprefix sim-poppy-,$(SIM_TESTS)) $(addprefix sim-poppy-random-,$(SIM_TESTS))

sim-build: $(SIM_BUILD)/verilator/bench

$(SIM_BUILD)/verilator/bench: $(SIM_FILE_LISTS) $(SIM_DESIGN) $(shell cat $(SIM_FILE_LISTS) 2>/dev/null)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator $(SIM_VERILATOR_FLAGS) $(SIM_DESIGN) $(addprefix -f ,$(SIM_FILE_LISTS)) \
	  -Mdir $(SIM_BUILD)/verilator -o bench > $(SIM_BUILD)/verilator/build.log 2>&1 \
	  || (tail -n 40 $(SIM_BUILD)/verilator/build.log; exit 1)

sim-verilator: sim-build
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_BUILD)/run.$$test.log; \
	  args=$$($(call sim_plusargs,$$test)) || { echo "$$test: FAIL, no run in design.json"; failed=1; continue; }; \
	  $(SIM_BUILD)/verilator/bench +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if $(call SIM_VERDICT,$$log); then echo "$$test: pass, $$seconds s"; \
	  else echo "$$test: FAIL, see $$log"; grep -m 5 -e 'BENCH ERROR' -e 'BENCH FAIL' -e '%Error' $$log; failed=1; fi; \
	done; \
	exit $$failed

$(addprefix sim-verilator-,$(SIM_TESTS)): sim-verilator-%: sim-build
	args=$$($(call sim_plusargs,$*)) || exit 1; \
	$(SIM_BUILD)/verilator/bench +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/run.$*.log 2>&1; \
	tail -n 6 $(SIM_BUILD)/run.$*.log; $(call SIM_VERDICT,$(SIM_BUILD)/run.$*.log)

# POPPY
sim:
	@failed=0; \
	for run in $(addprefix poppy-,$(SIM_TESTS)) $(addprefix poppy-random-,$(SIM_TESTS)); do \
	  if $(MAKE) --no-print-directory -s sim-$$run > /dev/null 2>&1; then echo "$$run: pass"; \
	  else echo "$$run: FAIL, see $(SIM_BUILD)/poppy/"; failed=1; fi; \
	done; \
	exit $$failed

sim-sources:
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(SIM_SOURCES) > $(SIM_BUILD)/poppy/sources.f

$(addprefix sim-poppy-,$(SIM_TESTS)): sim-poppy-%: sim-sources
	args=$$($(call sim_plusargs,$*)) || exit 1; \
	poppy sim -f $(SIM_BUILD)/poppy/sources.f --top wragby_amc_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --seed $(SIM_SEED) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy/run.$*.log 2>&1; \
	status=$$?; tail -n 6 $(SIM_BUILD)/poppy/run.$*.log; $(call SIM_VERDICT,$(SIM_BUILD)/poppy/run.$*.log) && test $$status -eq 0

# From a random start the design's own assertions see state that no reset has cleared yet (the
# reset takes three register stages to reach the slices), so they are dropped here; the four-state
# runs keep them.
$(addprefix sim-poppy-random-,$(SIM_TESTS)): sim-poppy-random-%: sim-sources
	args=$$($(call sim_plusargs,$*)) || exit 1; \
	poppy sim -f $(SIM_BUILD)/poppy/sources.f --top wragby_amc_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --two-state=random:$(SIM_START) --two-state-module wragby_amc --two-state-no-assert \
	  --seed $(SIM_SEED) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy/run.random.$*.log 2>&1; \
	status=$$?; tail -n 6 $(SIM_BUILD)/poppy/run.random.$*.log; $(call SIM_VERDICT,$(SIM_BUILD)/poppy/run.random.$*.log) && test $$status -eq 0
