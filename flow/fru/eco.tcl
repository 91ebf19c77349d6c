# ==============================================================
# eco.tcl
# Timing and limit repair on the routed FRU
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl

set ::clock_tree_built 1
open_stage route
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# ==============================================================
# Repair on extracted parasitics
# ==============================================================

# Fillers come out first so that new and resized cells find room,
# and go back in once the changed nets are routed again.
remove_fillers

# Port budgets count from the register nearest the mean clock arrival,
# found when the constraints are read. Where the settings ask, they are
# read again on the routed extraction before the repair, so that the
# repair counts from the register that sign-off finds.
if {[info exists routed_budgets_on_extraction] && $routed_budgets_on_extraction} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/eco/budgets.spef
    read_spef  $build_dir/eco/budgets.spef
    file delete $build_dir/eco/budgets.spef
    read_constraints
    set_propagated_clock [all_clocks]
}
source $::env(ROUTED_REPAIR)
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ==============================================================
# Reports
# ==============================================================

save_stage eco
file mkdir $build_dir/final
write_def $build_dir/final/$design.def

drt::check_drc -output_file $build_dir/reports/eco_drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set summary $build_dir/reports/eco_summary.rpt
report_wns -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_wns -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $summary
report_design_area >> $summary
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $build_dir/reports/eco_ends.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format end >> $build_dir/reports/eco_ends.rpt
