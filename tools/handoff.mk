# Sessions of the hand-off and of the slice budget table. Every session's log is kept in
# build/handoff/logs.
HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_TIMER = $(LAYPNR) -exit -threads $(FLOW_THREADS)

# VIEWS
# $(1) level. Typical comes last: its session also writes the netlist, and its LEF is the one kept.
HANDOFF_CORNERS = slow fast typical

define handoff_views
mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
for corner in $(HANDOFF_CORNERS); do \
  netlist=; if [ $$corner = typical ]; then netlist=$(abspath $(HANDOFF))/$(1)/$(1).v; fi; \
  $($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) LOG_DIR=$(abspath $(HANDOFF_LOGS)) \
    RUN_LOG_NAME_STEM=$(1)_views_$$corner ABSTRACT_SOURCE=6_final CORNERS=$$corner \
    ABSTRACT_DIR=$(abspath $(HANDOFF))/$(1) ABSTRACT_NETLIST=$$netlist > /dev/null \
    || { tail -20 $(HANDOFF_LOGS)/$(1)_views_$$corner.log; exit 1; }; \
  printf '%s\t%s\n' $(1)/$(1)_$$corner.lib \
    "flow/common/abstract.tcl on 6_final.odb with the SPEF, $$corner corner alone (logs/$(1)_views_$$corner.log)" \
    >> $(HANDOFF)/steps.tsv; \
done
printf '%s\t%s\n' $(1)/$(1).lef "flow/common/abstract.tcl on 6_final.odb (logs/$(1)_views_typical.log)" \
  $(1)/$(1).v "flow/common/abstract.tcl on 6_final.odb, physical-only cells left out (logs/$(1)_views_typical.log)" \
  >> $(HANDOFF)/steps.tsv
endef

# SLICE BUDGET TABLE
# The slice's port delays as its sign-off reads them in each mode, and the arrival at the four slice
# clock pins of the routed top at SS and FF in each mode, each in a session of its own.
TABLE = $(HANDOFF)/table
TABLE_CORNERS = slow fast
TABLE_MODES = func shift
table_slice = build/flow/amc_slice/results/asap7/amc_slice/base
table_top = build/flow/wragby_amc/results/asap7/wragby_amc/base

define slice_budget_sessions
mkdir -p $(TABLE) $(HANDOFF_LOGS)
for mode in $(TABLE_MODES); do \
  SIGNOFF_MODE=$$mode TABLE_LIBERTY='$(call level_libs_amc_slice,slow)' TABLE_DATABASE=$(table_slice)/6_final.odb \
    TABLE_SPEF=$(table_slice)/6_final.spef TABLE_SDC=constraints/amc_slice/amc_slice.sdc \
    TABLE_OUTPUT=$(TABLE)/amc_slice_$$mode.sdc \
    $(HANDOFF_TIMER) scripts/slice_port_budgets.tcl > $(HANDOFF_LOGS)/slice_budgets_$$mode.log 2>&1 \
    || { tail -20 $(HANDOFF_LOGS)/slice_budgets_$$mode.log; exit 1; }; \
done
endef

define slice_tap_sessions
mkdir -p $(TABLE) $(HANDOFF_LOGS)
$(foreach corner,$(TABLE_CORNERS),$(foreach mode,$(TABLE_MODES),\
  TABLE_MODE=$(mode) TABLE_CORNER=$(corner) TABLE_LIBERTY='$(call level_libs_wragby_amc,$(corner))' \
    TABLE_DATABASE=$(table_top)/6_final.odb TABLE_SPEF=$(table_top)/6_final.spef \
    TABLE_SDC=constraints/wragby_amc/$(mode).sdc TABLE_BLOCK=amc_slice \
    $(HANDOFF_TIMER) scripts/slice_clock_latency.tcl > $(HANDOFF_LOGS)/slice_taps_$(mode)_$(corner).log 2>&1 \
    || { tail -20 $(HANDOFF_LOGS)/slice_taps_$(mode)_$(corner).log; exit 1; };))
endef
