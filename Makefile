# ==============================================================
# Makefile
# Build, check and sign off the FRU block
# ==============================================================

SHELL   := /bin/bash
CONFIG  := signoff/fru.toml
JOBS    ?= 8

include flow/flow.mk
include model/model.mk
include tools/equiv.mk
include tools/scan_shift.mk
include tools/bench.mk
include checks/checks.mk
include eco/eco.mk
include eco/prefetch.mk
include lp/lp.mk
include flow/handoff.mk

.PHONY: all bench function eco-function eco2-function early early-run layout-checks route-gate eco-route-gate eco2-route-gate eco2-start-timing check-floorplan-final own-checks eco-own-checks signoff ci

FINAL_DEF    ?= $(BUILD)/final/$(BLOCK).def
FINAL_LAYOUT ?= $(BUILD)/final/$(BLOCK).gds
# base layout of an ECO, whose chains hold the ECO's flops on top
FINAL_BASE_DEF ?=

all: place

# --------------------------------------------------------------
# Function: bench on the RTL, mutants
# --------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# the same on the RTL and bench of the parity change
eco-function: eco-src
	signoff run signoff/fru_eco.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco-function

# the same on the RTL and bench of the page prefetch change
eco2-function: eco2-src
	signoff run signoff/fru_eco2.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco2-function

# --------------------------------------------------------------
# Constraints and taps on the placed layout
# --------------------------------------------------------------

early: $(BUILD)/place/$(BLOCK).odb
	$(MAKE) --no-print-directory early-run

# the same run on the saved placement, without rebuilding it
early-run:
	signoff run $(CONFIG) --early $(BUILD)/place/$(BLOCK).def -j $(JOBS) --out build/signoff/early

# --------------------------------------------------------------
# Supplies and macros of the routed layout
# --------------------------------------------------------------

layout-checks: $(BUILD)/final/$(BLOCK).gds
	signoff run $(CONFIG) --only grid,macros -j $(JOBS) --out build/signoff/layout

# --------------------------------------------------------------
# Routed slack and router violations against the pending list
# --------------------------------------------------------------

route-gate: $(BUILD)/eco/$(BLOCK).odb
	python3 checks/route_gate.py $(BUILD)/reports/eco_summary.rpt $(BUILD)/reports/eco_drc.rpt signoff/pending

# The prefetch stage reads its extraction back before its summary. The
# gate also prints the parity database's figures on the same extraction
# (make eco2-start-timing), the start that the ECO is held against.
eco2-route-gate: $(ECO2_LAYOUT)/$(BLOCK).odb eco2-start-timing
	@echo "route-gate: fru_eco2: start (parity database, same extraction): $$(tr '\n' ' ' < $(ECO2_DIR)/reports/start_timing.rpt)"
	python3 checks/route_gate.py $(ECO2_DIR)/reports/eco_prefetch_summary.rpt $(ECO2_DIR)/reports/eco_prefetch_drc.rpt \
	    signoff/pending fru_eco2

eco-route-gate: $(ECO_LAYOUT)/$(BLOCK).odb
	python3 checks/route_gate.py $(ECO_DIR)/reports/eco_parity_summary.rpt $(ECO_DIR)/reports/eco_parity_drc.rpt \
	    signoff/pending fru_eco

# The own row routed_slack of the prefetch level excuses only its setup
# figure: the gate must pass a summary within it and fail one beyond it
# in setup and in hold.
.PHONY: route-gate-bad

route-gate-bad:
	@mkdir -p build/checks
	printf 'wns max -5.0\ntns max -9.0\nwns min 0.0\ntns min 0.0\n' > build/checks/within_row.rpt
	printf 'wns max -48.0\ntns max -90.0\nwns min -25.0\ntns min -40.0\n' > build/checks/beyond_row.rpt
	: > build/checks/no_violations.rpt
	python3 checks/route_gate.py build/checks/within_row.rpt build/checks/no_violations.rpt signoff/pending fru_eco2
	@if python3 checks/route_gate.py build/checks/beyond_row.rpt build/checks/no_violations.rpt \
	    signoff/pending fru_eco2 > build/checks/route_gate_beyond.log 2>&1; then \
	    cat build/checks/route_gate_beyond.log; echo "route-gate-bad: a miss beyond the own row passed"; exit 1; fi
	@grep "setup slack -48.0 ps (the own row excuses -5.4 ps), hold slack -25.0 ps" build/checks/route_gate_beyond.log
	@echo "route-gate-bad: the misses beyond the own row were rejected, as they must be"

# --------------------------------------------------------------
# Sign-off: the command and the project's own checks
# --------------------------------------------------------------

SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=
OWN_CHECKS    := scan-shift reset-check slvt-share check-floorplan-final equiv-route m4-spacing def-names

check-floorplan-final: $(FINAL_LAYOUT)
	$(FLOORPLAN_CHECK) $(FINAL_DEF) --chains $(if $(FINAL_BASE_DEF),--base $(FINAL_BASE_DEF))

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(OWN_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

# The own checks read the parity ECO's layout and patched RTL with these
ECO_CHECK_VARS := FINAL_DEF=$(ECO_FINAL)/$(BLOCK).def FINAL_LAYOUT=$(ECO_FINAL)/$(BLOCK).gds \
                  FINAL_BASE_DEF=$(BUILD)/final/$(BLOCK).def CHECK_DEF=$(ECO_FINAL)/$(BLOCK).def \
                  SCAN_SHIFT_NETLIST=$(ECO_FINAL)/$(BLOCK).v SCAN_SHIFT_BASE=$(BUILD)/final/$(BLOCK).v \
                  SCAN_SHIFT_DIR=build/scan_shift_eco \
                  EQUIV_ROUTE_NETLIST=$(ECO_FINAL)/$(BLOCK).v EQUIV_ROUTE_SYNTH=$(ECO_SYNTH)/$(BLOCK).v \
                  EQUIV_ROUTE_RTL=$(ECO_SYNTH)/rtl EQUIV_ROUTE_DIR=build/equiv-r-eco \
                  RESET_CHECK_RTL=$(ECO_SRC)/rtl RESET_CHECK_DIR=build/reset_check_eco

# The scan chain check reads the base's netlist for the base chain lengths.
eco-own-checks: $(BUILD)/final/$(BLOCK).lef
	$(MAKE) --no-print-directory own-checks OWN_CHECK_VARS="$(ECO_CHECK_VARS)"

# The same for the page prefetch ECO, whose chains are the parity
# database's
ECO2_CHECK_VARS := FINAL_DEF=$(ECO2_FINAL)/$(BLOCK).def FINAL_LAYOUT=$(ECO2_FINAL)/$(BLOCK).gds \
                   FINAL_BASE_DEF=$(BUILD)/final/$(BLOCK).def CHECK_DEF=$(ECO2_FINAL)/$(BLOCK).def \
                   SCAN_SHIFT_NETLIST=$(ECO2_FINAL)/$(BLOCK).v SCAN_SHIFT_BASE=$(BUILD)/final/$(BLOCK).v \
                   SCAN_SHIFT_DIR=build/scan_shift_eco2 \
                   EQUIV_ROUTE_NETLIST=$(ECO2_FINAL)/$(BLOCK).v EQUIV_ROUTE_SYNTH=$(ECO2_SYNTH)/$(BLOCK).v \
                   EQUIV_ROUTE_RTL=$(ECO2_SYNTH)/rtl EQUIV_ROUTE_DIR=build/equiv-r-eco2 \
                   RESET_CHECK_RTL=$(ECO2_SRC)/rtl RESET_CHECK_DIR=build/reset_check_eco2

eco2-own-checks: $(BUILD)/final/$(BLOCK).lef eco-prefetch
	$(MAKE) --no-print-directory own-checks OWN_CHECK_VARS="$(ECO2_CHECK_VARS)"

# Sign-off runs that go side by side are bounded by their peak memory:
# a run takes one of SIGNOFF_SLOTS slots, as many as fit in 90% of the
# machine's memory at SIGNOFF_PEAK_GB each (30 GB: the largest peak
# measured of a level's sign-off run, 26.0 GB in fru_lp's release run,
# with a 15% margin; README), and waits for a free slot. On a machine of 47 GB that is one at a time, whatever -j
# make is given; the layouts still build side by side.
SIGNOFF_PEAK_GB ?= 30
SIGNOFF_SLOTS   ?= $(shell awk -v peak=$(SIGNOFF_PEAK_GB) '/^MemTotal/ { n = int($$2 / 1048576 * 0.9 / peak); print (n < 1) ? 1 : n }' /proc/meminfo)

# $(call signoff_level,NAME,CONFIG,OWN_CHECK_VARS): the sign-off command
# with --record and every own check on one level, in a slot. Output and
# wall time are kept in build/signoff/NAME.log and NAME-own-checks.log,
# the peak memory of each part in NAME.memory and NAME-own-checks.memory,
# and the status in build/signoff/NAME.status.
define signoff_level
	@mkdir -p build/signoff; status=0; slot=""; \
	while [ -z "$$slot" ]; do \
	    for n in $$(seq 1 $(SIGNOFF_SLOTS)); do \
	        exec {lock}>build/signoff/slot$$n.lock; \
	        if flock -n $$lock; then slot=$$n; break; fi; exec {lock}>&-; \
	    done; test -n "$$slot" || sleep 20; \
	done; \
	echo "signoff: $(1) runs in slot $$slot of $(SIGNOFF_SLOTS) ($(SIGNOFF_PEAK_GB) GB each)"; \
	start=$$(date +%s); \
	python3 flow/peak_memory.py build/signoff/$(1).memory \
	    signoff run $(2) -j $(SIGNOFF_JOBS) --record $(SIGNOFF_FLAGS) --out build/signoff/$(1) 2>&1 | tee build/signoff/$(1).log; \
	test $${PIPESTATUS[0]} = 0 || status=1; \
	echo "signoff: $(1) wall time $$(( $$(date +%s) - start )) s, peak $$(grep peak_gb build/signoff/$(1).memory | cut -d' ' -f2) GB" \
	    | tee -a build/signoff/$(1).log; \
	python3 flow/peak_memory.py build/signoff/$(1)-own-checks.memory \
	    $(MAKE) --no-print-directory own-checks OWN_CHECK_VARS="$(3)" 2>&1 | tee build/signoff/$(1)-own-checks.log; \
	test $${PIPESTATUS[0]} = 0 || status=1; \
	echo "signoff: $(1) own checks peak $$(grep peak_gb build/signoff/$(1)-own-checks.memory | cut -d' ' -f2) GB" \
	    | tee -a build/signoff/$(1)-own-checks.log; \
	echo $$status > build/signoff/$(1).status
endef

.PHONY: signoff-fru signoff-eco signoff-eco2 signoff-lp

signoff-fru: $(BUILD)/final/$(BLOCK).gds $(BUILD)/final/$(BLOCK).lef
	$(call signoff_level,fru,$(CONFIG),)

signoff-eco: $(ECO_FINAL)/$(BLOCK).gds eco-views $(BUILD)/final/$(BLOCK).lef
	$(call signoff_level,fru_eco,signoff/fru_eco.toml,$(ECO_CHECK_VARS))

signoff-eco2: eco-prefetch eco2-views $(BUILD)/final/$(BLOCK).lef
	$(call signoff_level,fru_eco2,signoff/fru_eco2.toml,$(ECO2_CHECK_VARS))

signoff-lp: lp-layout eco-prefetch $(BUILD)/floorplan/$(BLOCK).odb
	$(call signoff_level,fru_lp,signoff/fru_lp.toml,$(LP_CHECK_VARS))

# Rebuilds the levels from the committed files: the base, the parity
# ECO on the base's routed database, the prefetch ECO on the parity
# database and the derivative with gated SRAM clocks. It runs the
# sign-off command and every own check on each level of SIGNOFF_LEVELS,
# one sign-off at a time on a machine of 47 GB (the slots above), and
# fails if any fails. A level left out of SIGNOFF_LEVELS is not signed
# off, though its layout is built where another level needs it.
SIGNOFF_LEVELS ?= fru fru_eco fru_eco2 fru_lp
SIGNOFF_TARGET_fru      := signoff-fru
SIGNOFF_TARGET_fru_eco  := signoff-eco
SIGNOFF_TARGET_fru_eco2 := signoff-eco2
SIGNOFF_TARGET_fru_lp   := signoff-lp

signoff: $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_TARGET_$(level)))
	@for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(grep -E "^SIGNOFF " build/signoff/$$level.log | tail -1); \
	    echo "signoff: $$level: $${verdict:-no verdict}, own checks $$(tail -2 build/signoff/$$level-own-checks.log | head -1)"; \
	    cat build/signoff/$$level.memory | tr '\n' ' '; echo; \
	done
	@for level in $(SIGNOFF_LEVELS); do test "$$(cat build/signoff/$$level.status)" = 0 || exit 1; done

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

ci:
	bash .ci/steps.sh
