# ==============================================================
# hold_repair.tcl
# Hold repair of the ends that miss, with the router's own option
# ==============================================================

# Sourced by flow/fru/cts.tcl and flow/fru/route.tcl (HOLD_REPAIR in
# tools.mk) with ::hold_repair_margin set. Without -hold_missed_only
# the repair also pads ends that already meet the margin.
repair_timing -hold -hold_margin $::hold_repair_margin -hold_missed_only
