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
include checks/checks.mk
include eco/eco.mk
include flow/handoff.mk

.PHONY: all bench function early early-run layout-checks route-gate check-floorplan-final own-checks signoff ci

all: place

# --------------------------------------------------------------
# Function: bench on the RTL, mutants
# --------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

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

# --------------------------------------------------------------
# Sign-off: the command and the project's own checks
# --------------------------------------------------------------

SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=
OWN_CHECKS    := scan-shift reset-check slvt-share check-floorplan-final equiv-route m4-spacing

check-floorplan-final: $(BUILD)/final/$(BLOCK).gds
	$(FLOORPLAN_CHECK) $(BUILD)/final/$(BLOCK).def --chains

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

# Rebuilds the layout from the committed files, then runs the sign-off
# command and every own check, and fails if any of them fails.
# The command's output and wall time are kept in build/signoff/fru.log
# for the run record.
signoff: $(BUILD)/final/$(BLOCK).gds $(BUILD)/final/$(BLOCK).lef
	@mkdir -p build/signoff; status=0; start=$$(date +%s); \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record $(SIGNOFF_FLAGS) --out build/signoff/fru 2>&1 | tee build/signoff/fru.log; \
	test $${PIPESTATUS[0]} = 0 || status=1; \
	echo "signoff: wall time $$(( $$(date +%s) - start )) s" | tee -a build/signoff/fru.log; \
	$(MAKE) --no-print-directory own-checks 2>&1 | tee build/signoff/own-checks.log; \
	test $${PIPESTATUS[0]} = 0 || status=1; \
	exit $$status

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

ci:
	bash .ci/steps.sh
