# Equivalence of each level's last netlist with its RTL, in eqcheck. The last netlist is the routed
# one once it exists, else one written from the newest layout database, else the synthesized one.
# A stage that runs again leaves the later stages' databases behind, so newest means by date.
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
EQUIV_BUILD := build/checks/equiv
EQUIV_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

ifndef amc_slice_MACROS
include flow/amc_slice/design.mk
endif
ifndef wragby_amc_MACROS
include flow/wragby_amc/design.mk
endif

equiv_results = build/flow/$(1)/results/asap7/$(1)/base
equiv_database = $(firstword $(shell ls -t $(wildcard $(foreach stage,5_route 4_cts 3_place,$(call equiv_results,$(1))/$(stage).odb)) 2>/dev/null))
equiv_libraries = $(foreach vt,LVT SLVT,$(EQUIV_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQUIV_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(EQUIV_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(foreach macro,$($(1)_MACROS),$(EQUIV_LIB)/$(macro).lib)

# The top's reference keeps the slice as a black box, as its netlist does.
equiv_sources_amc_slice = $(amc_slice_RTL)
equiv_sources_wragby_amc = $(wragby_amc_RTL) rtl/slice/files.f
equiv_boxes_wragby_amc = amc_slice

# A layout netlist takes two jobs: the RTL against the synthesized netlist that the layout read
# (1_2_yosys.v), then that netlist against the layout's. equiv-synth-LEVEL proves the netlist of
# the last synthesis alone.
equiv_run = EQUIV_LABEL=$(2) EQUIV_HINTS=$$(or $$(EQUIV_HINTS_$(1)),build/synth/$(1)/stages) \
  tools/equiv_run.sh $(1) $(3) $(EQUIV_BUILD)/$(1)/$(2) '$$(call equiv_libraries,$(1))' '$$(equiv_sources_$(1))' \
  '$$(equiv_boxes_$(1))'

define equiv_level
.PHONY: equiv-$(1) equiv-synth-$(1)
equiv-synth-$(1):
	@mkdir -p $(EQUIV_BUILD)/$(1)
	@$(call equiv_run,$(1),$(1)_synthesis,build/synth/$(1)/$(1).v)

equiv-$(1):
	@mkdir -p $(EQUIV_BUILD)/$(1)
	@if [ -n "$$(EQUIV_NETLIST_$(1))" ]; then netlist=$$(EQUIV_NETLIST_$(1)); \
	elif [ -f $(call equiv_results,$(1))/6_final.v ]; then netlist=$(call equiv_results,$(1))/6_final.v; \
	elif [ -n "$(call equiv_database,$(1))" ]; then netlist=$(EQUIV_BUILD)/$(1)/layout.v; \
	  CHECK_DATABASE=$(call equiv_database,$(1)) CHECK_NETLIST=$$$$netlist $(LAYPNR) -exit checks/write_netlist.tcl \
	    > $(EQUIV_BUILD)/$(1)/write_netlist.log 2>&1 || { tail -n 5 $(EQUIV_BUILD)/$(1)/write_netlist.log; exit 1; }; \
	else netlist=build/synth/$(1)/$(1).v; fi; \
	start=$(call equiv_results,$(1))/1_2_yosys.v; \
	if [ $$$$netlist = build/synth/$(1)/$(1).v ] || [ ! -f $$$$start ]; then \
	  echo "equiv: $(1), the RTL against $$$$netlist"; \
	  $(call equiv_run,$(1),$(1)_synthesis,$$$$netlist); \
	else \
	  echo "equiv: $(1), the RTL against $$$$start, then that against $$$$netlist"; \
	  $(call equiv_run,$(1),$(1)_synthesis,$$$$start) && \
	  EQUIV_GOLDEN_NETLIST=$$$$start $(call equiv_run,$(1),$(1)_layout,$$$$netlist); \
	fi
endef
$(foreach level,amc_slice wragby_amc,$(eval $(call equiv_level,$(level))))

# SELF-TEST
# The slice's synthesized netlist must prove equal, and a copy in which the inverter that drives
# seal_valid is a buffer must not. A spoiled gate deep in the logic took the checker 38 minutes to
# find, against seconds for one at a port.
EQUIV_SELFTEST := $(EQUIV_BUILD)/selftest
.PHONY: equiv-selftest
equiv-selftest:
	@mkdir -p $(EQUIV_SELFTEST)
	@tools/equiv_run.sh amc_slice build/synth/amc_slice/amc_slice.v $(EQUIV_SELFTEST)/intact \
	  '$(call equiv_libraries,amc_slice)' '$(equiv_sources_amc_slice)' > $(EQUIV_SELFTEST)/intact.log 2>&1 || \
	  { tail -n 5 $(EQUIV_SELFTEST)/intact.log; echo "selftest: the intact netlist does not prove, so the spoiled one cannot be judged"; exit 1; }
	@perl -0pe 's/INVx1_ASAP7_75t_L (\S+) \(\n(\s*)\.Y\(seal_valid\)/BUFx2_ASAP7_75t_L $$1 (\n$$2.Y(seal_valid)/' \
	  build/synth/amc_slice/amc_slice.v > $(EQUIV_SELFTEST)/spoiled.v
	@! cmp -s build/synth/amc_slice/amc_slice.v $(EQUIV_SELFTEST)/spoiled.v || { echo "selftest: no inverter at seal_valid to spoil"; exit 1; }
	@if tools/equiv_run.sh amc_slice $(EQUIV_SELFTEST)/spoiled.v $(EQUIV_SELFTEST)/spoiled \
	  '$(call equiv_libraries,amc_slice)' '$(equiv_sources_amc_slice)' > $(EQUIV_SELFTEST)/spoiled.log 2>&1; then \
	  echo "selftest: the spoiled netlist proved equal"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(EQUIV_SELFTEST)/spoiled.log || \
	  { tail -n 5 $(EQUIV_SELFTEST)/spoiled.log; echo "selftest: the spoiled netlist failed for another reason"; exit 1; }
	@echo "selftest: $(EQUIV_SELFTEST)/spoiled.log failed as it must"

# The layout step must also fail on a copy of the slice's layout netlist in which the buffer that
# drives seal_valid is an inverter.
.PHONY: equiv-selftest-layout
equiv-selftest-layout:
	@test -f $(EQUIV_BUILD)/amc_slice/layout.v || { echo "selftest: no layout netlist of amc_slice (run make equiv-amc_slice)"; exit 1; }
	@test -f $(call equiv_results,amc_slice)/1_2_yosys.v || { echo "selftest: no 1_2_yosys.v of amc_slice"; exit 1; }
	@mkdir -p $(EQUIV_SELFTEST)
	@perl -0pe 's/BUFx2_ASAP7_75t_L (\S+) \((\.A\([^()]*\),\s*)\.Y\(seal_valid\)/INVx2_ASAP7_75t_L $$1 ($$2.Y(seal_valid)/' \
	  $(EQUIV_BUILD)/amc_slice/layout.v > $(EQUIV_SELFTEST)/layout_spoiled.v
	@! cmp -s $(EQUIV_BUILD)/amc_slice/layout.v $(EQUIV_SELFTEST)/layout_spoiled.v || { echo "selftest: no buffer at seal_valid to spoil"; exit 1; }
	@if EQUIV_GOLDEN_NETLIST=$(call equiv_results,amc_slice)/1_2_yosys.v tools/equiv_run.sh amc_slice \
	  $(EQUIV_SELFTEST)/layout_spoiled.v $(EQUIV_SELFTEST)/layout_spoiled '$(call equiv_libraries,amc_slice)' \
	  '$(equiv_sources_amc_slice)' > $(EQUIV_SELFTEST)/layout_spoiled.log 2>&1; then \
	  echo "selftest: the spoiled layout netlist proved equal"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(EQUIV_SELFTEST)/layout_spoiled.log || \
	  { tail -n 5 $(EQUIV_SELFTEST)/layout_spoiled.log; echo "selftest: the spoiled layout netlist failed for another reason"; exit 1; }
	@echo "selftest: $(EQUIV_SELFTEST)/layout_spoiled.log failed as it must"
