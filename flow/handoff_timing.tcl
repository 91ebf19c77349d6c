# ==============================================================
# handoff_timing.tcl
# Telemetry segment delays of a routed layout at SS
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl

# common.tcl fixes its own count, so the make rule's one is set again
set_thread_count $::env(THREADS)

set database $::env(HANDOFF_DB)
set final    $::env(HANDOFF_FINAL)
set work     $::env(HANDOFF_WORK)
file mkdir $work

# the constraints alone, as in the views, without the flow's margins
unset sram_hold_uncertainty

# ==============================================================
# Layout and parasitics
# ==============================================================

# The macros' renamed libraries go to the work folder, so the layout
# folder is only read.
set build_dir $work
read_libraries $macros ss
read_db $database
read_spef $final/$design.ss.spef

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ==============================================================
# Segments
# ==============================================================

# A segment starts at the pin or at the launching flop's clock pin,
# so a stage's delay holds its clock-to-output.
proc segment {out bit name from to start} {
    set ends [find_timing_paths -from $from -to $to -path_delay max]
    if {[llength $ends] != 1} {
        error "telemetry bit $bit, $name: [llength $ends] paths found"
    }
    set end    [lindex $ends 0]
    set points [get_property $end points]
    set last   [get_property [lindex $points end] arrival]
    if {$start eq ""} {
        set start [get_property [lindex $points 0] arrival]
    }

    set cells {}
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        dict set cells [get_full_name $cell] [get_property $cell ref_name]
    }
    puts $out [format "%d\t%s\t%.3f\t%s" $bit $name [expr {$last - $start}] [join [dict values $cells] ,]]
}

set out [open $work/telemetry_ss.tsv w]
puts $out "bit\tsegment\tdelay_ps\tmasters"

for {set bit 0} {$bit < $telemetry_bits} {incr bit} {
    set south    [get_cells "u_telemetry.south_stage\\\[$bit\\\]\$_DFF_P_"]
    set north    [get_cells "u_telemetry.north_stage\\\[$bit\\\]\$_DFF_P_"]
    set south_ck [get_pins -of_objects $south -filter "name == CLK"]
    set north_ck [get_pins -of_objects $north -filter "name == CLK"]
    set south_d  [get_pins -of_objects $south -filter "name == D"]
    set north_d  [get_pins -of_objects $north -filter "name == D"]

    segment $out $bit pin_stage1 [get_ports "tel_s_in\[$bit\]"] $south_d ""
    segment $out $bit stage1_stage2 $south_ck $north_d [get_property $south_ck arrival_max_rise]
    segment $out $bit stage2_pin $north_ck [get_ports "tel_n_out\[$bit\]"] [get_property $north_ck arrival_max_rise]
}
close $out
puts "handoff: telemetry segments of $telemetry_bits bits written to $work/telemetry_ss.tsv"
