# ==============================================================
# extraction_gap.tcl
# One path timed on the router's extraction and on sign-off's
# ==============================================================
# Opens STAGE of BUILD_DIR with the slow corner alone, times the path
# from GAP_FROM to GAP_TO three ways and writes each report to OUT:
# the router's extraction with the constraints as the stage opened
# them, the same extraction with the constraints read again on it,
# and sign-off's SPEF (GAP_SPEF) with the constraints read again. It
# also writes the nets of the path, for flow/extraction_gap.py. Nothing
# is saved to the database.

source flow/common.tcl
source flow/fru/setup.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
set build_dir $::env(GAP_BUILD)
set out       $::env(GAP_OUT)
open_stage $::env(GAP_STAGE) ss
set_routing_layers -signal $routing_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# each end is a pin or a port
proc path_start {} {
    set start [get_pins -quiet $::env(GAP_FROM)]
    if {$start eq ""} { set start [get_ports $::env(GAP_FROM)] }
    return $start
}

proc path_end {} {
    set end [get_pins -quiet $::env(GAP_TO)]
    if {$end eq ""} { set end [get_ports $::env(GAP_TO)] }
    return $end
}

proc path_report {title} {
    global out
    set handle [open $out a]
    puts $handle "=== $title"
    close $handle
    report_checks -path_delay max -from [path_start] -to [path_end] \
        -fields {cap slew} -digits 2 >> $out
}

file delete $out
set spef [file rootname $out].router.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef  $spef
path_report "router extraction, constraints as opened"

read_constraints
set_propagated_clock [all_clocks]
path_report "router extraction, constraints read again"

read_spef $::env(GAP_SPEF)
read_constraints
set_propagated_clock [all_clocks]
path_report "sign-off extraction, constraints read again"

# nets of the path, driver to load
set nets {}
foreach path [find_timing_paths -path_delay max -from [path_start] -to [path_end]] {
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} { lappend nets [get_full_name $net] }
    }
}
set handle [open [file rootname $out].nets w]
puts $handle [join [lsort -unique $nets] \n]
close $handle
