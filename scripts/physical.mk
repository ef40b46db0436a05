VARIANT ?= base
WORK ?= build/flow

# INPUTS
# Each check reads the final layout by default. FINAL_SPEF=placement estimates
# the wires instead, for runs before routing.
FINAL_DB ?= $(WORK)/results/asap7/bulbul_atw/$(VARIANT)/6_final.odb
FINAL_NETLIST ?= $(WORK)/results/asap7/bulbul_atw/$(VARIANT)/6_final.v
FINAL_SPEF ?= $(WORK)/results/asap7/bulbul_atw/$(VARIANT)/6_final.spef
SPEF_ARGUMENT = $(if $(filter placement,$(FINAL_SPEF)),placement,$(abspath $(FINAL_SPEF)))
SKEW_CORNERS ?= SS TT FF

# The library lists come from the vars.sh that ORFS writes for the variant.
FLOW_VARS = $(ORFS_MAKE) vars >/dev/null && export FLOW_HOME=$(ORFS) && \
	. $(WORK)/objects/asap7/bulbul_atw/$(VARIANT)/vars.sh

.PHONY: skew design-figures power check-routed

skew:
	$(FLOW_VARS) && status=0; \
	for corner in $(SKEW_CORNERS); do for mode in func shift; do \
	CHECK_CORNER=$$corner CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc \
	CHECK_DB=$(abspath $(FINAL_DB)) CHECK_SPEF=$(SPEF_ARGUMENT) \
	taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	scripts/check_skew.tcl || status=1; done; done; exit $$status

design-figures:
	CHECK_DB=$(abspath $(FINAL_DB)) taskset -c $(CPUS) openroad -no_init -no_splash -exit \
		-threads $(THREADS) scripts/check_design_figures.tcl

power:
	$(FLOW_VARS) && taskset -c $(CPUS) python3 scripts/check_power.py \
		--netlist $(FINAL_NETLIST) --db $(FINAL_DB) --spef $(SPEF_ARGUMENT) \
		--work $(WORK)/power/$(VARIANT) --jobs $(THREADS)

check-routed:
	$(call CHECK,routed,$(FINAL_DB))
