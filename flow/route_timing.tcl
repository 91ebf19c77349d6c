# ==============================================================
# route_timing.tcl
# Routed timing of a saved stage on the router's own extraction
# ==============================================================
# Opens STAGE of BUILD_DIR, extracts with coupling, reads the
# extraction back (the timer keeps the earlier parasitics until it is
# read), and writes the summary figures in the form of the stages'
# summaries to OUT, with the worst ends beside it. Nothing is saved to
# the database. RT_CORNER (ss or ff) loads that corner alone.

source flow/common.tcl
source flow/fru/setup.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
set build_dir $::env(RT_BUILD_DIR)
set out       $::env(RT_OUT)
set corner    [expr {[info exists ::env(RT_CORNER)] ? $::env(RT_CORNER) : ""}]
open_stage $::env(RT_STAGE) $corner
set_routing_layers -signal $routing_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set spef [file rootname $out].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef  $spef

# With RT_CORNER, one corner is loaded, as in sign-off, and the
# constraints are read again on the routed parasitics: the port
# budgets then count from the register nearest the routed mean
# arrival of that corner, not from the one that the stage's own
# parasitics gave when the database was opened.
if {$corner ne ""} {
    read_constraints
    set_propagated_clock [all_clocks]
}

report_wns -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_wns -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
set ends [file rootname $out]_ends.rpt
if {$corner eq ""} {
    report_checks -corner ss -path_delay max -group_path_count 10 -format end > $ends
    report_checks -corner ff -path_delay min -group_path_count 10 -format end >> $ends
} else {
    report_checks -path_delay max -group_path_count 10 -format end > $ends
    report_checks -path_delay min -group_path_count 10 -format end >> $ends
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > [file rootname $out]_paths.rpt
}
file delete $spef
