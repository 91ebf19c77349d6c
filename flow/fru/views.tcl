# ==============================================================
# views.tcl
# Hand-off views of a routed FRU database, one corner and mode
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl

# common.tcl fixes its own count, so the make rule's one is set again
set_thread_count $::env(THREADS)

set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set database  $::env(VIEW_DB)
set final     $::env(VIEW_OUT)
set constraints [dict get [dict create func $sdc_file shift $shift_sdc] $mode]

# run-time copies of the SRAM libraries and of the constraints
set build_dir $::env(VIEW_WORK)
file mkdir $final $build_dir/views

# ==============================================================
# Libraries
# ==============================================================

# The layout's stages read ss and ff alone. The typical corner is
# added in this session only, with the kit's TT cells and a tt copy
# of each SRAM's single view, so the layout itself stays as it was.
dict set cell_libs tt [string map {_SS_ _TT_} [dict get $cell_libs ss]]

# One corner a session: with several loaded, a written timing model
# takes the slow corner's clock-to-output at the fast corner too.
read_libraries $macros [list $corner]
read_db $database

# ==============================================================
# Parasitics
# ==============================================================

# The functional session extracts the corner, and the other modes
# read its SPEF.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $final/$design.$corner.spef
}

# ==============================================================
# Timing model
# ==============================================================

# The model is written from a copy of the mode's constraints without
# set_driving_cell, because write_timing_model may count the input
# ports' driving cell into every arc, the clock's too, and a top would
# then read hold from the block too optimistic.
set in [open $constraints]
set lines [split [read $in] \n]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "views: $constraints sets no driving cell to leave out"
}
set model_sdc $build_dir/views/${design}_${mode}_undriven.sdc
set out [open $model_sdc w]
puts -nonewline $out [join $kept \n]
close $out

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The timer sees the extraction only once it is read back: without
# this the model holds no wire delay at all.
read_spef $final/$design.$corner.spef

# the functional model keeps the plain name
if {$mode eq "func"} {
    set library ${design}_$corner
    set model   $final/$design.$corner.lib
} else {
    set library ${design}_${mode}_$corner
    set model   $final/$design.$mode.$corner.lib
}
write_timing_model -library_name $library $model

# The writer leaves the derates off the clock-to-output and clock tree
# arcs. The make rule scales them after this session, and holds each
# output and clock to the derated arrivals and latencies written here.
set arrivals [open $build_dir/views/$design.$mode.$corner.arrivals w]
foreach port [all_outputs] {
    with_output_to_variable text [list report_arrival -digits 3 $port]
    puts $arrivals "output [get_full_name $port] [string map {\n { }} $text]"
}
with_output_to_variable text report_clock_latency
puts $arrivals $text
close $arrivals

# ==============================================================
# Abstract and netlist
# ==============================================================

if {$corner eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $final/$design.lef
    write_verilog $final/$design.v
}
