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

.PHONY: all bench function early layout-checks route-gate signoff ci

all: place

# --------------------------------------------------------------
# Function: bench on the RTL, mutants
# --------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

# --------------------------------------------------------------
# Constraints and taps on the placed layout
# --------------------------------------------------------------

early: $(BUILD)/place/$(BLOCK).def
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
# Continuous integration
# --------------------------------------------------------------

ci:
	bash .ci/steps.sh
