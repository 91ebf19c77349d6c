# ==============================================================
# lp.mk
# Derivative level fru_lp: the prefetch level's function with gated
# SRAM clocks, implemented again from synthesis
# ==============================================================

LP_DIR    := build/lp

.PHONY: lp-estimate

# --------------------------------------------------------------
# Power estimate of the plan
# --------------------------------------------------------------

# The access count of every SRAM on the workload (the run below, on
# the prefetch level's RTL) and the macros' Liberty give the estimate
# of specification section 14.6.
lp-estimate: $(LP_DIR)/access/workload.log
	python3 lp/power_estimate.py --counts $< --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The workload run of the prefetch level's RTL and bench, with
# lp/access_count.sv bound into every SRAM wrapper (the simulator's
# call is tools/bench.mk's)
LP_ACCESS_DIR ?= $(LP_DIR)/access

$(LP_ACCESS_DIR)/workload.log: lp/access_count.sv $(ECO2_SRC)/applied
	$(call watch_files,$(LP_ACCESS_DIR),$(ECO2_SRC)/rtl)
	@realpath lp/access_count.sv >> $(LP_ACCESS_DIR)/files.f
	@$(call watch_run,$(LP_ACCESS_DIR),workload); \
	    grep -Eq "^(PASS|FAIL exit 0,)" $(LP_ACCESS_DIR)/workload.verdict && grep -q "^BENCH PASS$$" $@ \
	    || { cat $(LP_ACCESS_DIR)/workload.verdict; rm -f $@; exit 1; }
	@echo "lp-access: workload passed (simulator exit 0, BENCH PASS; the count's lines follow it)"
