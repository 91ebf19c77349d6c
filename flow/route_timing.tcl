# ==============================================================
# route_timing.tcl
# Routed timing of a saved stage on the router's own extraction
# ==============================================================
# Opens STAGE of BUILD_DIR, extracts with coupling, reads the
# extraction back (the timer keeps the earlier parasitics until it is
# read), and writes the summary figures in the form of the stages'
# summaries to OUT, with the worst ends beside it. Nothing is saved to
# the database.

source flow/common.tcl
source flow/fru/setup.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
set build_dir $::env(RT_BUILD_DIR)
set out       $::env(RT_OUT)
open_stage $::env(RT_STAGE)
set_routing_layers -signal $routing_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set spef [file rootname $out].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef  $spef

report_wns -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_wns -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
report_checks -corner ss -path_delay max -group_path_count 10 -format end > [file rootname $out]_ends.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format end >> [file rootname $out]_ends.rpt
file delete $spef
