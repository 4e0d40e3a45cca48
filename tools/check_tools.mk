# Commands that run the project's own checks (checks/checks.mk). Timing and database scripts take
# OpenROAD's commands and run in laypnr; simulations run in poppy, four-state.
LAYPNR ?= /usr/local/bin/laypnr
CHECK_THREADS ?= 4

CHECK_TIMER = $(LAYPNR) -exit

# $(1) file list, $(2) top module, $(3) macros to define, $(4) plusargs
check_simulate = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1 \
  $(addprefix -D,$(3)) $(4)

# Gate netlists run without the cells' specify blocks: delays and timing checks are off.
check_simulate_gates = poppy sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) --seed 1 \
  $(addprefix -D,$(3)) $(4)
