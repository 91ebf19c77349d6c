# ==============================================================
# lp.mk
# Derivative level fru_lp: the prefetch level's function with gated
# SRAM clocks, implemented again from synthesis
# ==============================================================
# The RTL is rtl/ with the parity and prefetch patches (the copy that
# eco/prefetch.mk makes) and lp/macro_clocks.patch on top, applied to
# a copy of the RTL only. The bench is the prefetch level's, unchanged.
# The layout runs the base's stages in build/lp.

LP_DIR    := build/lp
LP_SRC    := $(LP_DIR)/src
LP_PATCH  := lp/macro_clocks.patch
LP_FINAL  := $(LP_DIR)/final

# the base's stages, run in the derivative's folder on its RTL
LP_MAKE    = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL_DIR=$(LP_SRC)/rtl

.PHONY: lp-src lp-synth lp-floorplan lp-place lp-cts lp-route lp-eco lp-gds lp-views lp-views-check lp-picture \
        lp-function lp-estimate lp-route-gate lp-own-checks

# --------------------------------------------------------------
# Patched copy of the RTL
# --------------------------------------------------------------

$(LP_SRC)/applied: $(LP_PATCH) $(ECO2_SRC)/applied
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cp -r $(ECO2_SRC)/rtl $(LP_SRC)/
	patch -d $(LP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(LP_PATCH)
	@if find $(LP_SRC) -name '*.rej' | grep -q .; then echo "lp-src: rejected hunks"; exit 1; fi
	@if grep -q "^+++ b/tb/" $(LP_PATCH); then echo "lp-src: the patch must change RTL only"; exit 1; fi
	@touch $@

lp-src: $(LP_SRC)/applied

# --------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------

lp-synth:     lp-src ; $(LP_MAKE) synth
lp-floorplan: lp-src ; $(LP_MAKE) floorplan
lp-place:     lp-src ; $(LP_MAKE) place
lp-cts:       lp-src ; $(LP_MAKE) cts
lp-route:     lp-src ; $(LP_MAKE) route
lp-eco:       lp-src ; $(LP_MAKE) eco
lp-gds:       lp-src ; $(LP_MAKE) gds
lp-views:     lp-src ; $(LP_MAKE) views
lp-picture:   lp-src ; $(LP_MAKE) $(LP_FINAL)/$(BLOCK).png

lp-views-check: lp-views
	$(LP_MAKE) views-check

# The routed repair stage's summary, on its last extraction read back
# with coupling (flow/fru/eco.tcl), against the pending list
lp-route-gate: lp-eco
	python3 checks/route_gate.py $(LP_DIR)/reports/eco_summary.rpt $(LP_DIR)/reports/eco_drc.rpt signoff/pending fru_lp

# --------------------------------------------------------------
# Bench on the RTL, coverage and mutants
# --------------------------------------------------------------

lp-function: lp-src eco2-src
	signoff run signoff/fru_lp.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/lp-function

# --------------------------------------------------------------
# Power estimate of the plan
# --------------------------------------------------------------

# The access count of every SRAM on the workload (the run below, on
# the prefetch level's RTL) and the macros' Liberty give the estimate
# of specification section 14.6.
lp-estimate: $(LP_DIR)/access/workload.log
	python3 lp/power_estimate.py --counts $< --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM

# --------------------------------------------------------------
# Own checks on the derivative's layout
# --------------------------------------------------------------

LP_CHECK_VARS := FINAL_DEF=$(LP_FINAL)/$(BLOCK).def FINAL_LAYOUT=$(LP_FINAL)/$(BLOCK).gds \
                 CHECK_DEF=$(LP_FINAL)/$(BLOCK).def \
                 SCAN_SHIFT_NETLIST=$(LP_FINAL)/$(BLOCK).v SCAN_SHIFT_DIR=build/scan_shift_lp \
                 EQUIV_ROUTE_NETLIST=$(LP_FINAL)/$(BLOCK).v EQUIV_ROUTE_SYNTH=$(LP_DIR)/synth/$(BLOCK).v \
                 EQUIV_ROUTE_RTL=$(LP_DIR)/synth/rtl EQUIV_ROUTE_DIR=build/equiv-r-lp \
                 RESET_CHECK_RTL=$(LP_SRC)/rtl RESET_CHECK_DIR=build/reset_check_lp

# The floorplan check holds the derivative's final DEF against the
# base's floorplan: the same macro placement, pins and outline.
lp-own-checks: lp-views $(BUILD)/floorplan/$(BLOCK).odb
	$(MAKE) --no-print-directory own-checks OWN_CHECK_VARS="$(LP_CHECK_VARS)"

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
