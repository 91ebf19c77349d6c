# ==============================================================
# clock_arrivals.tcl
# Clock arrival at the registers and at the SRAM clock pins
# ==============================================================
# Opens STAGE of BUILD_DIR with one corner (ARR_CORNER, ss or ff),
# reads the SPEF ARR_SPEF (sign-off's extraction of that corner) and
# the constraints, and writes to ARR_OUT the rising arrival of clk, late
# and early, at every SRAM's clock pin, at every clock gate of an SRAM
# (lp level), and the spread and mean over the registers of clk. The
# skew of an SRAM is its late arrival less the registers' mean. Nothing
# is saved to the database.

source flow/common.tcl
source flow/fru/setup.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
set build_dir $::env(ARR_BUILD)
set corner    $::env(ARR_CORNER)
set out       $::env(ARR_OUT)
open_stage $::env(ARR_STAGE) $corner
read_spef $::env(ARR_SPEF)
read_constraints
set_propagated_clock [all_clocks]

# Arrival of the rising clock edge at a pin, in ps: early and late.
proc arrival {pin} {
    global corner
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_arrivals: no rising clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc stats {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

# registers of clk: the clock pins of the edge-triggered cells
set register_late {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    lappend register_late [lindex [arrival $pin] 1]
}
if {![llength $register_late]} { error "clock_arrivals: no register of clk" }
lassign [stats $register_late] count low high mean

set handle [open $out w]
puts $handle [format "corner %s, SPEF %s" $corner $::env(ARR_SPEF)]
puts $handle [format "registers of clk: %d, late arrival %.1f to %.1f ps, mean %.1f ps" $count $low $high $mean]
puts $handle [format "%-40s %-22s %8s %8s %8s" "sram or its clock gate" cell early late skew]

set macro_late {}
set gate_late {}
set gates 0
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[string match fakeram* $master]} {
        set pin [get_pins -of_objects $inst -filter "name == clk"]
        if {[llength $pin] != 1} { error "clock_arrivals: [get_full_name $inst] has no clk pin" }
        lassign [arrival $pin] early late
        lappend macro_late $late
        puts $handle [format "%-40s %-22s %8.1f %8.1f %8.1f" [get_full_name $inst] $master $early $late \
            [expr {$late - $mean}]]
    } elseif {[string match ICG* $master] && [string match *u_clock_gate* [get_full_name $inst]]} {
        incr gates
        lassign [arrival [get_pins -of_objects $inst -filter "name == CLK"]] early late
        lappend gate_late $late
        puts $handle [format "%-40s %-22s %8.1f %8.1f %8.1f" [get_full_name $inst] $master $early $late \
            [expr {$late - $mean}]]
    }
}
lassign [stats $macro_late] count low high macro_mean
puts $handle [format "srams: %d, late arrival %.1f to %.1f ps, mean %.1f ps; skew to the registers' mean %.1f to %.1f ps, mean %.1f ps" \
    $count $low $high $macro_mean [expr {$low - $mean}] [expr {$high - $mean}] [expr {$macro_mean - $mean}]]
if {$gates} {
    lassign [stats $gate_late] count low high gate_mean
    puts $handle [format "sram clock gates: %d, late arrival at CLK %.1f to %.1f ps, mean %.1f ps" $count $low $high $gate_mean]
} else {
    puts $handle "sram clock gates: none"
}
close $handle
