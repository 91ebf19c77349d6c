# ==============================================================
# eco_prefetch.tcl
# Page prefetch check as a metal-only ECO
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl

set ::clock_tree_built 1
set build_dir build/eco
open_stage parity
set_routing_layers -signal $routing_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDefUnits]
set eco_dir build/eco2
set reports $eco_dir/reports
file mkdir $reports

# ==============================================================
# Parity database as it stands
# ==============================================================

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set base_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set base_wires [$net getName] [$wire getLength] }
}

# ==============================================================
# Patch
# ==============================================================

# Gates of fru_page_check, synthesized onto the spare cells' masters
# (eco/page_check_eco.v), as patch_ports and patch_cells.
source $eco_dir/patch/patch.tcl

# Each input of the patch reads a register's inverted output. The
# output takes the place of the pages_room flop's output at its
# functional loads; the scan chain keeps the flop's output.
set input_registers {
    pages_room_n        u_pages.pages_room
    prefetch_held_n[0]  u_pages.prefetch_count[0]
    prefetch_held_n[1]  u_pages.prefetch_count[1]
    prefetch_held_n[2]  u_pages.prefetch_count[2]
    prefetch_low_n      u_pages.low_valid
    prefetch_high_n     u_pages.high_valid
    stage_valid_n       u_ingress.s1_valid
    stage_beat_n[0]     u_ingress.s1_beat[0]
    stage_beat_n[1]     u_ingress.s1_beat[1]
    ready_n             u_ingress.in_ready
    in_packet_n         u_ingress.in_packet
    beat_count_n[0]     u_ingress.beat_count[0]
    beat_count_n[1]     u_ingress.beat_count[1]
}
set output_register {start_room_n u_pages.pages_room}

# Registers by their RTL name: the database escapes brackets and
# synthesis appends the kind of flop after a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    dict set registers $name $inst
}

proc register_output {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name in the database" }
    set iterm [[dict get $::registers $name] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: register $name has no QN net" }
    return [$iterm getNet]
}

set port_nets [dict create]
foreach port $patch_ports {
    lassign $port name direction
    if {$direction eq "input"} {
        if {![dict exists $input_registers $name]} { error "eco: patch input $name has no register" }
        dict set port_nets $name [register_output [dict get $input_registers $name]]
    } elseif {$name ne [lindex $output_register 0]} {
        error "eco: patch output $name has no place"
    }
}

# loads that move to the patch output: all but scan inputs
set room_net [register_output [lindex $output_register 1]]
set moved_loads {}
foreach iterm [$room_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    lappend moved_loads $iterm
}
if {![llength $moved_loads]} { error "eco: [$room_net getName] has no functional load" }

# ==============================================================
# Spare cells
# ==============================================================

# A spare is free while its output drives nothing.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 1 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
        if {[llength [$net getBTerms]]} { return 0 }
    }
    return 1
}

set spares [dict create]
set island_size [dict create]
set island_free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+)_[0-9]+$} [$inst getName] -> island]} continue
    dict incr island_size $island
    if {![spare_free $inst]} continue
    dict incr island_free $island
    dict lappend spares [[$inst getMaster] getName] [list $inst $island {*}[$inst getLocation]]
}

# Each gate aims at the mean of the pins that it connects to: the
# registers and loads where they stand, the other gates where they
# aim, repeated so that chains of gates settle. The gates then take
# the nearest free spare of their master, those nearest to a spare
# first.
set gate_nets [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    dict set gate_nets $name $pins
}

proc pin_points {net_name} {
    set points {}
    if {[dict exists $::port_nets $net_name]} {
        set net [dict get $::port_nets $net_name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [[$iterm getInst] getLocation] }
        }
    } elseif {$net_name eq [lindex $::output_register 0]} {
        foreach iterm $::moved_loads { lappend points [[$iterm getInst] getLocation] }
    }
    return $points
}

set aim [dict create]
for {set round 0} {$round < 20} {incr round} {
    dict for {name pins} $gate_nets {
        set points {}
        foreach {pin net_name} $pins {
            lappend points {*}[pin_points $net_name]
            dict for {other other_pins} $gate_nets {
                if {$other eq $name || ![dict exists $aim $other]} continue
                if {$net_name in [dict values $other_pins]} { lappend points [dict get $aim $other] }
            }
        }
        if {![llength $points]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points { lassign $point x y; set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}] }
        dict set aim $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

set pairs {}
foreach cell $patch_cells {
    lassign $cell name master pins
    if {![dict exists $spares $master]} { error "eco: no free spare of $master for $name" }
    if {![dict exists $aim $name]} { error "eco: gate $name connects to nothing placed" }
    lassign [dict get $aim $name] x y
    foreach spare [dict get $spares $master] {
        lassign $spare inst island sx sy
        lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $name $inst $island]
    }
}
set spare_for [dict create]
set used_spares [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance name inst island
    if {[dict exists $spare_for $name] || [dict exists $used_spares $inst]} continue
    dict set spare_for $name $inst
    dict set used_spares $inst $island
}
foreach cell $patch_cells {
    if {![dict exists $spare_for [lindex $cell 0]]} { error "eco: too few free spares of [lindex $cell 1]" }
}

# ==============================================================
# Connections
# ==============================================================

global_route -start_incremental

set touched_nets [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets $net 1 }
}

# patch nets: register outputs, the new room net and the gates' own
set room_new [odb::dbNet_create $block eco_prefetch_start_room_n]
proc patch_net {net_name} {
    if {[dict exists $::port_nets $net_name]} { return [dict get $::port_nets $net_name] }
    if {$net_name eq [lindex $::output_register 0]} { return $::room_new }
    set name eco_prefetch_net[string map {_ ""} $net_name]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

# the spare's tied inputs are freed and its pins take the gate's nets
foreach cell $patch_cells {
    lassign $cell name master pins
    set spare [dict get $spare_for $name]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
        $iterm disconnect
    }
    foreach {pin net_name} $pins {
        set net [patch_net $net_name]
        [$spare findITerm $pin] connect $net
        touch $net
    }
}

foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $room_new
}
touch $room_net
touch $room_new

# spare outputs left without a net before the ECO had no wire either
set rerouted {}
dict for {net _} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $net
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets to route again"

# ==============================================================
# Detailed routing of the changed nets
# ==============================================================

foreach pass {1 2} {
    detailed_route -output_drc $reports/eco_prefetch_route_drc.rpt \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] \
        -top_routing_layer [lindex [split $routing_layers -] 1]
}

# ==============================================================
# Database and netlist
# ==============================================================

set build_dir $eco_dir
save_stage prefetch
file mkdir $eco_dir/final
write_def     $eco_dir/final/$design.def
write_verilog $eco_dir/final/$design.v

drt::check_drc -output_file $reports/eco_prefetch_drc.rpt
# The timer sees the extraction only once it is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/prefetch/$design.spef
read_spef  $eco_dir/prefetch/$design.spef
set summary $reports/eco_prefetch_summary.rpt
report_wns -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_wns -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $summary
report_design_area >> $summary
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $reports/eco_prefetch_ends.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format end >> $reports/eco_prefetch_ends.rpt
report_checks -corner ss -path_delay max -through $room_new -digits 1 > $reports/eco_prefetch_paths.rpt
report_checks -corner ff -path_delay min -through $room_new -digits 1 >> $reports/eco_prefetch_paths.rpt
foreach {port register} $input_registers {
    report_checks -corner ss -path_delay max -through [register_output $register] -digits 1 -format end >> $reports/eco_prefetch_paths.rpt
}

# ==============================================================
# Run record
# ==============================================================

# A metal-only change keeps every cell, master and place.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { lappend changed_cells "added $name"; continue }
    lassign [dict get $base_cells $name] x y master
    if {$master ne [[$inst getMaster] getName]} { lappend changed_cells "resized $name" }
    if {[list $x $y] ne [$inst getLocation]} { lappend changed_cells "moved $name" }
}
if {[dict size $base_cells] != [llength [$block getInsts]]} {
    lappend changed_cells "[expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells fewer"
}

set other_wires {}
set rerouted_names [lmap net $rerouted { $net getName }]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {$name in $rerouted_names} continue
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] != [$wire getLength]} { lappend other_wires $name }
}

set spare_use [dict create]
set spare_lines {}
foreach cell $patch_cells {
    lassign $cell name master
    set spare [dict get $spare_for $name]
    dict incr spare_use [dict get $used_spares $spare]
    lassign [$spare getLocation] x y
    lappend spare_lines [format "  %-22s %-20s %8.2f %8.2f" [$spare getName] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set record [open $reports/eco_prefetch.rpt w]
puts $record "eco_prefetch: page prefetch check on the routed parity database"
puts $record [format "%-36s %8s" figure value]
puts $record [format "%-36s %8d" "patch gates" [llength $patch_cells]]
puts $record [format "%-36s %8d" "cells added, removed, resized, moved" [llength $changed_cells]]
puts $record [format "%-36s %8d" "nets routed again" [llength $rerouted]]
puts $record [format "%-36s %8d" "other nets with changed wires" [llength $other_wires]]
puts $record [format "%-36s %8d" "loads moved to the room net" [llength $moved_loads]]
puts $record "spare cells used by island:"
foreach island [lsort [dict keys $island_size]] {
    set use 0
    if {[dict exists $spare_use $island]} { set use [dict get $spare_use $island] }
    set free 0
    if {[dict exists $island_free $island]} { set free [dict get $island_free $island] }
    puts $record [format "  %-30s %3d of %3d free (%d cells)" $island $use $free [dict get $island_size $island]]
}
puts $record "spare cells used (name, master, x um, y um):"
foreach line $spare_lines { puts $record $line }
puts $record "nets routed again:"
foreach name [lsort $rerouted_names] { puts $record "  $name" }
puts $record "other nets with changed wires:"
foreach name [lsort $other_wires] { puts $record "  $name" }
puts $record "cell changes:"
foreach line $changed_cells { puts $record "  $line" }
close $record
puts [exec cat $reports/eco_prefetch.rpt]

if {[llength $changed_cells]} { error "eco: the change is not metal-only, see $reports/eco_prefetch.rpt" }
