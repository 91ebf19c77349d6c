# ==============================================================
# views_sdc.tcl
# Hand-off constraints of a routed FRU database in one mode
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl

# common.tcl fixes its own count, so the make rule's one is set again
set_thread_count $::env(THREADS)

set mode      $::env(VIEW_MODE)
set final     $::env(VIEW_OUT)
set build_dir $::env(VIEW_WORK)
set constraints [dict get [dict create func $sdc_file shift $shift_sdc] $mode]

# ==============================================================
# Layout at both corners
# ==============================================================

read_libraries $macros {ss ff}
read_db $::env(VIEW_DB)
foreach corner {ss ff} {
    read_spef -corner $corner $final/$design.$corner.spef
}

# ==============================================================
# Constraints
# ==============================================================

# The port budgets take as reference pin the register nearest the
# mean clock arrival. It is chosen here on the extracted trees of both
# corners, so the one file serves a top at every corner.
set ::clock_tree_built 1
read_sdc $constraints
set written $final/$design.$mode.sdc
write_sdc -no_timestamp $written

# With two corners loaded, write_sdc ties the driving cell to the slow
# library and each SRAM derate to a corner's copy (fakeram_256x64_ss),
# which a session at another corner lacks. Both are given back the
# form of the constraints, so each corner takes its own cells.
set in [open $written]
set text [read $in]
close $in
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
regsub -all {\{\w+_(?:ss|ff)/(\w+)\}} $text {{*/\1}} text
set seen [dict create]
set lines {}
foreach line [split $text \n] {
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend lines $line
}
set text [join $lines \n]
if {[regexp -line {^.*(?:-library |\w_(?:ss|ff)/).*$} $text line]} {
    error "views: $written still names a corner's library: $line"
}
set out [open $written w]
puts -nonewline $out $text
close $out
