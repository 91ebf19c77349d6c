# ==============================================================
# tools.mk
# Commands of synthesis, layout, simulation and equivalence
# ==============================================================

THREADS      ?= 8

SYNTH_CMD     = gatesyn tools/synth.tcl
PATCH_SYNTH_CMD = gatesyn tools/synth_patch.tcl
PNR_CMD       = laypnr -no_splash -threads $(THREADS) -exit
SIM_CMD       = poppy
EQUIV_CMD     = eqcheck
EQUIV_RUN     = tools/equiv.sh

# Tool versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Routed repair on extracted parasitics, sourced by the ECO stage
ROUTED_REPAIR = tools/hooks/routed_repair.tcl
export ROUTED_REPAIR

# Hold repair at the trees and at global routing
HOLD_REPAIR   = tools/hooks/hold_repair.tcl
export HOLD_REPAIR
