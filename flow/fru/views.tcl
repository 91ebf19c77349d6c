# ==============================================================
# views.tcl
# Hand-off views of a routed FRU database at one corner
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl

# common.tcl fixes its own count, so the make rule's one is set again
set_thread_count $::env(THREADS)

set corner    $::env(VIEW_CORNER)
set database  $::env(VIEW_DB)
set final     $::env(VIEW_OUT)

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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.$corner.spef

# ==============================================================
# Timing model
# ==============================================================

# The model is written from a copy of the functional constraints
# without set_driving_cell, because write_timing_model may count the
# input ports' driving cell into every arc, the clock's too, and a top
# would then read hold from the block too optimistic.
set in [open $sdc_file]
set lines [split [read $in] \n]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "views: $sdc_file sets no driving cell to leave out"
}
set model_sdc $build_dir/views/${design}_func_undriven.sdc
set out [open $model_sdc w]
puts -nonewline $out [join $kept \n]
close $out

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The timer sees the extraction only once it is read back: without
# this the model holds no wire delay at all.
read_spef $final/$design.$corner.spef
write_timing_model -library_name ${design}_$corner $final/$design.$corner.lib

# ==============================================================
# Abstract and netlist
# ==============================================================

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $final/$design.lef
    write_verilog $final/$design.v
}
