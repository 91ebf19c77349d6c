# ==============================================================
# place.tcl
# Timing-driven placement, scan stitching and spares of the FRU
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl
source flow/scan.tcl

open_stage floorplan
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Global placement
# ==============================================================

global_placement -timing_driven -density $place_density

# ==============================================================
# Scan chains
# ==============================================================

# Chains are stitched on the global placement, then the lockup
# latches go beside the flop that launches into them.
stitch_scan_chains $scan_chains SDFH* $lockup_latch clk_axi
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set launch ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set launch $iterm }
    }
    lassign [[$launch getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ==============================================================
# Spare cells
# ==============================================================

# Islands of spare gates and flops, inputs tied low, for the parity
# change. Each stands beside the logic that the change touches: west
# of the bucket table (lookup check), at the register block, among the
# walk and release registers, and east of the array by the egress.
proc spare_island {name x y} {
    global spare_islands tie_low
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm [lindex $tie_low 1]] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set index 0
    foreach {master count} [dict get $spare_islands $name] {
        for {set n 0} {$n < $count} {incr n} {
            set spare [odb::dbInst_create $block [$db findMaster $master] ${name}_$index]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            if {![string match *DF* $master]} { $spare setDoNotTouch 1 }
            incr index
        }
    }
    puts [format "place: spare island %s with %d cells at (%.1f, %.1f) um" $name $index \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# Mean location of the cells whose names match a pattern.
proc cells_centre {pattern} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} { error "place: no cell matches $pattern" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { return [$inst getBBox] }
    }
    error "place: no macro matches $pattern"
}

set table_box [macro_box {^u_lookup\..*u_macro$}]
spare_island spare_table [expr {[$table_box xMin] - round(4.0 * $dbu)}] [expr {([$table_box yMin] + [$table_box yMax]) / 2}]

spare_island spare_regs {*}[cells_centre {^u_regs\.}]

spare_island spare_walk {*}[cells_centre {^u_failover\.(ret_|walk_|hold_)}]

set east_x 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(scoreboard|failover)\.} [$inst getName]]} {
        set east_x [expr {max($east_x, [[$inst getBBox] xMax])}]
    }
}
lassign [cells_centre {^u_egress\.g_out}] egress_x egress_y
spare_island spare_east [expr {$east_x + round(4.0 * $dbu)}] $egress_y

# The lockup latches and spares were made in the database, so their
# supply pins join the grid's nets here.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ==============================================================
# Repair and legalization
# ==============================================================

buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup {*}[expr {$repair_keep_logic ? "-skip_pin_swap" : ""}]
detailed_placement
check_placement

# ==============================================================
# Reports
# ==============================================================

estimate_parasitics -placement
file mkdir $build_dir/reports
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $build_dir/reports/place_ends.rpt
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build_dir/reports/place_paths.rpt
set summary $build_dir/reports/place_summary.rpt
report_wns -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_wns -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_check_types -max_delay -min_delay -corner ss -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $summary
report_design_area >> $summary

save_stage place
