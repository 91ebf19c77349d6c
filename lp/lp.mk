# ==============================================================
# lp.mk
# Derivative level fru_lp: the prefetch level's function with gated
# SRAM clocks, implemented again from synthesis
# ==============================================================
# The RTL is rtl/ with the parity and prefetch patches (the copy that
# eco/prefetch.mk makes) and lp/macro_clocks.patch on top. Then
# lp/throughput.patch mends the hold-queue release and the page freeing
# in the RTL and adds their tests to a copy of the prefetch level's
# bench, and lp/engines.patch sets ENGINES to 32. The layout runs the
# base's stages in build/lp, with the scan enable timed in the
# functional mode.

LP_DIR      := build/lp
LP_SRC      := $(LP_DIR)/src
LP_PATCH    := lp/macro_clocks.patch
LP_PATCHES  := lp/throughput.patch lp/engines.patch
LP_FINAL    := $(LP_DIR)/final
LP_FUNC_SDC := constraints/fru_lp_func.sdc

# the base's stages, run in the derivative's folder on its RTL
# The pins are copied from the base's floorplan, whose pins the parity
# and prefetch levels keep, so the base's floorplan is made first.
LP_PINS    = $(BUILD)/floorplan/$(BLOCK).def
LP_MAKE    = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL_DIR=$(LP_SRC)/rtl PIN_SOURCE=$(LP_PINS) FUNC_SDC=$(LP_FUNC_SDC)

.PHONY: lp-layout lp-src lp-synth lp-floorplan lp-place lp-cts lp-route lp-eco lp-gds lp-views lp-views-check lp-picture \
        lp-function lp-estimate lp-route-gate lp-route-gate-bad lp-own-checks

# --------------------------------------------------------------
# Patched copy of the RTL
# --------------------------------------------------------------

$(LP_SRC)/applied: $(LP_PATCH) $(LP_PATCHES) $(ECO2_SRC)/applied
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cp -r $(ECO2_SRC)/rtl $(LP_SRC)/
	@if grep -q "^+++ b/tb/" $(LP_PATCH); then echo "lp-src: the gated-clock patch must change RTL only"; exit 1; fi
	patch -d $(LP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(LP_PATCH)
	cp -r $(ECO2_SRC)/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	@if find $(LP_SRC) -name '*.rej' | grep -q .; then echo "lp-src: rejected hunks"; exit 1; fi
	@touch $@

lp-src: $(LP_SRC)/applied

# --------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------

lp-synth:     lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) synth
lp-floorplan: lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) floorplan
lp-place:     lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) place
lp-cts:       lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) cts
lp-route:     lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) route
lp-eco:       lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) eco
lp-gds:       lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) gds
lp-views:     lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) views
lp-picture:   lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) $(LP_FINAL)/$(BLOCK).png

# GDS and views in one call, so that no two calls build the same stages
lp-layout:    lp-src $(BUILD)/floorplan/$(BLOCK).odb ; $(LP_MAKE) gds views

lp-views-check: lp-views
	$(LP_MAKE) views-check

# Routed timing of the final database on the router's extraction, read
# back with coupling, one corner a session as sign-off times it: setup
# at SS, hold at FF, with the port budgets counted on the routed
# parasitics (flow/route_timing.tcl with RT_CORNER). The gate holds
# that summary and the router's violations against the pending list.
LP_TIMING = THREADS=$(THREADS) RT_BUILD_DIR=$(LP_DIR) RT_STAGE=eco FLOW_FUNC_SDC=$(LP_FUNC_SDC)

lp-route-gate: lp-eco
	@mkdir -p $(LP_DIR)/reports $(LP_DIR)/logs
	for corner in ss ff; do \
	    $(LP_TIMING) RT_CORNER=$$corner RT_OUT=$(LP_DIR)/reports/eco_timing_$$corner.rpt \
	        $(PNR_CMD) flow/route_timing.tcl > $(LP_DIR)/logs/eco_timing_$$corner.log 2>&1 \
	        || { tail -20 $(LP_DIR)/logs/eco_timing_$$corner.log; exit 1; }; \
	done
	{ grep -E "^(wns|tns) max" $(LP_DIR)/reports/eco_timing_ss.rpt; grep -E "^(wns|tns) min" $(LP_DIR)/reports/eco_timing_ff.rpt; } \
	    > $(LP_DIR)/reports/eco_timing.rpt
	python3 checks/route_gate.py $(LP_DIR)/reports/eco_timing.rpt $(LP_DIR)/reports/eco_drc.rpt signoff/pending fru_lp

# The gate must fail on the summary with setup at -1.0 ps: the own row
# routed_slack of the prefetch level does not count for this level.
lp-route-gate-bad:
	@mkdir -p $(LP_DIR)/checks
	printf 'wns max -1.0\ntns max -1.0\nwns min 0.0\ntns min 0.0\n' > $(LP_DIR)/checks/missed_summary.rpt
	: > $(LP_DIR)/checks/no_violations.rpt
	@if python3 checks/route_gate.py $(LP_DIR)/checks/missed_summary.rpt $(LP_DIR)/checks/no_violations.rpt \
	    signoff/pending fru_lp > $(LP_DIR)/checks/route_gate_bad.log 2>&1; then \
	    cat $(LP_DIR)/checks/route_gate_bad.log; echo "lp-route-gate-bad: a setup miss passed"; exit 1; fi
	@grep "not in the pending list: setup slack -1.0 ps" $(LP_DIR)/checks/route_gate_bad.log
	@echo "lp-route-gate-bad: the setup miss was rejected, as it must be"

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
                 EQUIV_ROUTE_RTL=$(LP_DIR)/synth/rtl EQUIV_ROUTE_DIR=build/equiv-r-lp EQUIV_REGISTERS=free \
                 RESET_CHECK_RTL=$(LP_SRC)/rtl RESET_CHECK_DIR=build/reset_check_lp

# The floorplan check holds the derivative's final DEF against the
# base's floorplan: the same macro placement, pins and outline. The
# routed repair rebuilds cones here, among them the enables of the clock
# gates' copies, which then no longer pair with their original by name,
# so the routed netlist is proved with registers matched by behaviour
# (paired, the proof ended undecided on 45 copies).
lp-own-checks: lp-layout $(BUILD)/floorplan/$(BLOCK).odb
	$(MAKE) --no-print-directory own-checks OWN_CHECK_VARS="$(LP_CHECK_VARS)"

# The proof of the routed netlist, as the own checks run it, must reject
# a copy with one gate changed.
.PHONY: lp-equiv-route-bad
lp-equiv-route-bad: lp-layout
	$(MAKE) --no-print-directory equiv-route-bad $(filter EQUIV_%,$(LP_CHECK_VARS))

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

# --------------------------------------------------------------
# Page watch runs on the derivative's RTL
# --------------------------------------------------------------

# The derivative's bench with the prefetch level's page watch and page
# check watch (tb/fru_page_watch.sv, tb/fru_room_watch.sv), as make
# eco2-watch runs them, on the derivative's RTL (the simulator's calls
# are tools/bench.mk's).
.PHONY: lp-watch

# the bench's 12 runs, two of them with the tests of release 1.3 chained
LP_WATCH_RUNS := workload linerate,prefetch_rate windows,parity_registers,one_engine_acks,free_pace \
	failover,stale_flag,drain_end,scan_starve overlap,parity_dr23,prefetch \
	restore,parity_dr24,rehome_rate,mark_lapse shortage,parity_walk,parity_release,parity_failed_owner \
	errors,registers,parity_lookup nolive,parity_nolive reset_core,parity_scan \
	reset_axi,parity_case5,parity_dr22 restore_race,restore_lookup,prefetch_random

lp-watch: lp-src eco2-src
	$(call watch_files,$(WATCH_DIR)/lp,$(LP_SRC)/rtl,fru_room_watch.sv,$(LP_SRC)/tb)
	@failed=0; for run in $(LP_WATCH_RUNS); do \
	    $(call watch_run,$(WATCH_DIR)/lp,$$run); \
	    printf '%-56s %s\n' $$run "$$(cat $(WATCH_DIR)/lp/$$run.verdict)"; \
	    grep -q "^PASS" $(WATCH_DIR)/lp/$$run.verdict || { failed=1; grep "ERROR" $(WATCH_DIR)/lp/$$run.log | head -3; }; \
	done; \
	if [ $$failed = 0 ]; then echo "lp-watch: PASS, $(words $(LP_WATCH_RUNS)) runs"; else echo "lp-watch: FAIL"; exit 1; fi

# --------------------------------------------------------------
# Router's extraction against sign-off's on one path
# --------------------------------------------------------------

# The path is timed at SS on the router's extraction (constraints as
# the stage opened them, and read again on it) and on sign-off's own
# SPEF, and the parasitics of its nets and of the whole design are set
# side by side. Sign-off's SPEF comes from a run of its parasitics
# check alone. By default the path is the derivative's worst at SS;
# GAP_LEVEL=eco takes the parity database's egress path instead.
# GAP_FROM and GAP_TO are pins or ports.
GAP_LEVEL ?= lp
GAP_DIR    = build/gap-$(GAP_LEVEL)
ifeq ($(GAP_LEVEL),eco)
GAP_CONFIG = signoff/fru_eco.toml
GAP_BUILD  = $(ECO_DIR)
GAP_STAGE  = parity
GAP_FROM  ?= eg_ready
GAP_TO    ?= u_egress.out_read[4]$$_SDFF_PP0_/D
else
GAP_CONFIG = signoff/fru_lp.toml
GAP_BUILD  = $(LP_DIR)
GAP_STAGE  = eco
GAP_FROM  ?= u_egress.out_read[17]$$_SDFF_PP0_/CLK
GAP_TO    ?= eg_keep[19]
endif

.PHONY: extraction-gap

extraction-gap:
	@mkdir -p $(GAP_DIR)
	signoff run $(GAP_CONFIG) --only parasitics -j 4 --out build/signoff/gap-$(GAP_LEVEL) > $(GAP_DIR)/signoff.log 2>&1; \
	    test -s build/signoff/gap-$(GAP_LEVEL)/parasitics/SS.spef || { tail -5 $(GAP_DIR)/signoff.log; exit 1; }
	THREADS=$(THREADS) GAP_BUILD=$(GAP_BUILD) GAP_STAGE=$(GAP_STAGE) GAP_OUT=$(GAP_DIR)/paths.rpt \
	    GAP_FROM='$(GAP_FROM)' GAP_TO='$(GAP_TO)' GAP_SPEF=build/signoff/gap-$(GAP_LEVEL)/parasitics/SS.spef \
	    $(PNR_CMD) flow/extraction_gap.tcl > $(GAP_DIR)/paths.log 2>&1 || { tail -20 $(GAP_DIR)/paths.log; exit 1; }
	@grep -E "^===|clock network delay|input external delay|slack \(" $(GAP_DIR)/paths.rpt
	python3 flow/extraction_gap.py $(GAP_DIR)/paths.router.spef build/signoff/gap-$(GAP_LEVEL)/parasitics/SS.spef \
	    $(GAP_DIR)/paths.nets | tee $(GAP_DIR)/nets.rpt

# --------------------------------------------------------------
# Clock arrival at the SRAMs
# --------------------------------------------------------------

# The clock's arrival at every SRAM's clock pin, at the SRAM clock gates
# and over the registers of clk, at one corner, on a level's routed
# database and sign-off's extraction of that corner (from a run of the
# parasitics check alone). ARR_LEVEL=eco2 reads the prefetch database.
ARR_LEVEL  ?= lp
ARR_CORNER ?= ss
ARR_DIR     = build/arrivals-$(ARR_LEVEL)
ifeq ($(ARR_LEVEL),eco2)
ARR_CONFIG = signoff/fru_eco2.toml
ARR_BUILD  = $(ECO2_DIR)
ARR_STAGE  = prefetch
else
ARR_CONFIG = signoff/fru_lp.toml
ARR_BUILD  = $(LP_DIR)
ARR_STAGE  = eco
endif
ARR_SPEF = build/signoff/arrivals-$(ARR_LEVEL)/parasitics/$(shell echo $(ARR_CORNER) | tr a-z A-Z).spef

.PHONY: clock-arrivals

clock-arrivals:
	@mkdir -p $(ARR_DIR)
	signoff run $(ARR_CONFIG) --only parasitics -j 4 --out build/signoff/arrivals-$(ARR_LEVEL) > $(ARR_DIR)/signoff.log 2>&1; \
	    test -s $(ARR_SPEF) || { tail -5 $(ARR_DIR)/signoff.log; exit 1; }
	THREADS=$(THREADS) ARR_BUILD=$(ARR_BUILD) ARR_STAGE=$(ARR_STAGE) ARR_CORNER=$(ARR_CORNER) ARR_SPEF=$(ARR_SPEF) \
	    ARR_OUT=$(ARR_DIR)/$(ARR_CORNER).rpt $(PNR_CMD) flow/clock_arrivals.tcl > $(ARR_DIR)/$(ARR_CORNER).log 2>&1 \
	    || { tail -20 $(ARR_DIR)/$(ARR_CORNER).log; exit 1; }
	@grep -E "^(corner|registers|srams|sram clock)" $(ARR_DIR)/$(ARR_CORNER).rpt

# Hold buffers of the prefetch and gated levels' routed netlists, by the
# kind of end that they pad (SRAM inputs, register inputs and the rest)
.PHONY: hold-ends

hold-ends: lp-layout eco-prefetch
	python3 flow/hold_ends.py $(ECO2_FINAL)/$(BLOCK).v $(LP_FINAL)/$(BLOCK).v

# --------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------

# clock-to-output of the output ports in the prefetch and gated levels'
# timing views, corner by corner, for the integration notes
.PHONY: lp-outputs

lp-outputs: lp-views eco2-views
	python3 flow/handoff.py outputs --before $(ECO2_FINAL) --after $(LP_FINAL)

# report excerpts of the derivative's database, from its own sign-off run
LP_HANDOFF_OUT  ?= doc/handoff/fru_lp
LP_SIGNOFF_RUN  ?= build/signoff/fru_lp
LP_SIGNOFF_NAME ?= $(LP_SIGNOFF_RUN)
LP_LAYOUT_NAME  ?= $(LP_DIR)

.PHONY: handoff-lp-reports

handoff-lp-reports: lp-layout
	$(MAKE) --no-print-directory handoff-reports LAYOUT=$(LP_DIR) HANDOFF_DB=$(LP_DIR)/eco/$(BLOCK).odb \
	    HANDOFF_FINAL=$(LP_FINAL) OUT=$(LP_HANDOFF_OUT) LAYOUT_NAME="$(LP_LAYOUT_NAME)" \
	    SIGNOFF_RUN=$(LP_SIGNOFF_RUN) SIGNOFF_NAME="$(LP_SIGNOFF_NAME)" \
	    HANDOFF_TARGET="make handoff-lp-reports"
