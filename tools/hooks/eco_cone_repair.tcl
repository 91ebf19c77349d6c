# ==============================================================
# eco_cone_repair.tcl
# Setup repair of the ECO's copied cones on global routes
# ==============================================================

# Sourced by flow/fru/eco_parity.tcl (ECO_CONE_REPAIR in eco.mk) while
# the base cells away from the new logic are held by dont_touch. No
# cell is moved for shorter wires. Rebuilding the cones (-remap) was
# tried, and left 42 router violations where the new cells crowd beside
# the bucket table. The margin below zero keeps the repair's own hold
# pass from padding ends that meet hold narrowly on these estimates.
# Ends that miss on them are still padded; the routed repair reads hold
# again on extracted wires.
repair_timing -setup -skip_pin_swap -skip_cell_moves -hold_margin -50
