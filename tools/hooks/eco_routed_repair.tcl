# ==============================================================
# eco_routed_repair.tcl
# Routed repair of the ECO with the router's own command
# ==============================================================

# Sourced by flow/fru/eco_parity.tcl (ECO_ROUTED_REPAIR in eco.mk).
# The rounds are those of the base's routed repair, but setup repair
# moves no cell for shorter wires or off sagging rails, so that base
# cells stay where the base database has them.
repair_routed_timing -rounds 6 -more_rounds -all_gains \
    -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -repair_args [list -skip_cell_moves] \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer [lindex [split $::routing_layers -] 0] \
                      -top_routing_layer [lindex [split $::routing_layers -] 1]]
