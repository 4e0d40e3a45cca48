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

define equiv_level
.PHONY: equiv-$(1)
equiv-$(1):
	@mkdir -p $(EQUIV_BUILD)/$(1)
	@if [ -n "$$(EQUIV_NETLIST_$(1))" ]; then netlist=$$(EQUIV_NETLIST_$(1)); \
	elif [ -f $(call equiv_results,$(1))/6_final.v ]; then netlist=$(call equiv_results,$(1))/6_final.v; \
	elif [ -n "$(call equiv_database,$(1))" ]; then netlist=$(EQUIV_BUILD)/$(1)/layout.v; \
	  CHECK_DATABASE=$(call equiv_database,$(1)) CHECK_NETLIST=$$$$netlist $(LAYPNR) -exit checks/write_netlist.tcl \
	    > $(EQUIV_BUILD)/$(1)/write_netlist.log 2>&1 || { tail -n 5 $(EQUIV_BUILD)/$(1)/write_netlist.log; exit 1; }; \
	else netlist=build/synth/$(1)/$(1).v; fi; \
	echo "equiv: $(1) against $$$$netlist"; \
	EQUIV_HINTS=$$(or $$(EQUIV_HINTS_$(1)),build/synth/$(1)/stages) tools/equiv_run.sh $(1) $$$$netlist $(EQUIV_BUILD)/$(1) '$$(call equiv_libraries,$(1))' '$$(equiv_sources_$(1))' \
	  '$$(equiv_boxes_$(1))'
endef
$(foreach level,amc_slice wragby_amc,$(eval $(call equiv_level,$(level))))

# SELF-TEST
# The slice's synthesized netlist must prove equal, and a copy with one XOR turned into an XNOR
# must not.
EQUIV_SELFTEST := $(EQUIV_BUILD)/selftest
.PHONY: equiv-selftest
equiv-selftest:
	@mkdir -p $(EQUIV_SELFTEST)
	@tools/equiv_run.sh amc_slice build/synth/amc_slice/amc_slice.v $(EQUIV_SELFTEST)/intact \
	  '$(call equiv_libraries,amc_slice)' '$(equiv_sources_amc_slice)' > $(EQUIV_SELFTEST)/intact.log 2>&1 || \
	  { tail -n 5 $(EQUIV_SELFTEST)/intact.log; echo "selftest: the intact netlist does not prove, so the spoiled one cannot be judged"; exit 1; }
	@sed '0,/^  XOR2x2_ASAP7_75t_L /s//  XNOR2x2_ASAP7_75t_L /' build/synth/amc_slice/amc_slice.v > $(EQUIV_SELFTEST)/spoiled.v
	@cmp -s build/synth/amc_slice/amc_slice.v $(EQUIV_SELFTEST)/spoiled.v && { echo "selftest: no XOR2x2 to spoil"; exit 1; } || true
	@if tools/equiv_run.sh amc_slice $(EQUIV_SELFTEST)/spoiled.v $(EQUIV_SELFTEST)/spoiled \
	  '$(call equiv_libraries,amc_slice)' '$(equiv_sources_amc_slice)' > $(EQUIV_SELFTEST)/spoiled.log 2>&1; then \
	  echo "selftest: the spoiled netlist proved equal"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(EQUIV_SELFTEST)/spoiled.log || \
	  { tail -n 5 $(EQUIV_SELFTEST)/spoiled.log; echo "selftest: the spoiled netlist failed for another reason"; exit 1; }
	@echo "selftest: $(EQUIV_SELFTEST)/spoiled.log failed as it must"
