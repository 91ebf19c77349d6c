# ==============================================================
# routed_repair.tcl
# Routed repair with the router's own command
# ==============================================================

# Sourced by flow/fru/eco.tcl on the routed database (ROUTED_REPAIR in
# tools.mk). Each round extracts, repairs setup, hold and limits,
# routes the changed nets and keeps the round only if it gains; with
# -all_gains a round stands for any gain, since one round alone was
# kept without it and setup stayed 51 ps short.
# routed_extract_args (settings) adds options to the repair's extractions:
# -exact prices every net, where the repair would price most by estimate.
if {![info exists ::routed_extract_args]} { set ::routed_extract_args {} }
repair_routed_timing -rounds 6 -more_rounds -all_gains \
    -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -hold_args [list -hold_missed_only] \
    -extract_args [concat [list -ext_model_file $::platform/rcx_patterns.rules] $::routed_extract_args] \
    -route_args [list -bottom_routing_layer [lindex [split $::routing_layers -] 0] \
                      -top_routing_layer [lindex [split $::routing_layers -] 1]]
