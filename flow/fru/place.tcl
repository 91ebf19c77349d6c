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
# change: one west of the bucket table, one at the register block.
proc spare_island {name x y} {
    global spare_cells tie_low
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm [lindex $tie_low 1]] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set index 0
    foreach {master count} $spare_cells {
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
}

set table [$block findInst [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^u_lookup\..*u_macro$}] 0]]
set table_box [$table getBBox]
spare_island spare_table [expr {[$table_box xMin] - round(4.0 * $dbu)}] [expr {([$table_box yMin] + [$table_box yMax]) / 2}]

set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
spare_island spare_regs [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]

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
repair_timing -setup -skip_pin_swap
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
