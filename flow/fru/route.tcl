# ==============================================================
# route.tcl
# Global and detailed routing of the FRU on M2 to M7
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl
source flow/scan.tcl

set ::clock_tree_built 1
open_stage cts
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# ==============================================================
# Global routing
# ==============================================================

set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion.rpt

# Setup repair that may resize any cell also shrank the scan enable's
# buffers, whose slews it does not see with the enable held at 0 (one
# BUFx12f became a BUFx4 with 53 loads and 324 ps of slew at sign-off).
# Such a level keeps them as the tree stage's repair sized them.
if {!$repair_keep_logic} {
    foreach inst [scan_enable_buffers scan_en] { $inst setDoNotTouch 1 }
}

estimate_parasitics -global_routing
repair_timing -setup {*}[expr {$repair_keep_logic ? "-skip_pin_swap" : ""}]
set ::hold_repair_margin $hold_margin
source $::env(HOLD_REPAIR)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ==============================================================
# Detailed routing
# ==============================================================

filler_placement $fill_cells
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1]

# ==============================================================
# Reports
# ==============================================================

save_stage route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set summary $build_dir/reports/route_summary.rpt
report_wns -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_wns -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $summary
report_design_area >> $summary
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $build_dir/reports/route_ends.rpt
