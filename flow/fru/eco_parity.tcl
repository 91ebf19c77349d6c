# ==============================================================
# eco_parity.tcl
# Parity change as an ECO on the routed FRU
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl

set ::clock_tree_built 1
open_stage eco
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set block    [ord::get_db_block]
set db       [ord::get_db]
set dbu      [$block getDefUnits]
set eco_dir  build/eco
set reports  $eco_dir/reports
file mkdir $reports

# ==============================================================
# Base state
# ==============================================================

set fill_masters [dict create]
foreach cell $fill_cells { dict set fill_masters $cell 1 }
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $fill_masters [[$inst getMaster] getName]]} continue
    dict set base_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set base_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set base_wires [$net getName] [$wire getLength] }
}

# ==============================================================
# Changed cones
# ==============================================================

# The patched netlist is compared with the base netlist and the routed
# database; the result names the cells to add, the pins to rewire and
# the new registers with the registers that share their clock. ABC
# proves which changed-looking inputs are equal (miter in parity/).
set liberty {}
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*]
    }
}
set patch_file $eco_dir/parity/cones.tcl
file mkdir $eco_dir/parity
exec -ignorestderr python3 flow/eco_cones.py \
    --base    build/fru/synth/$design.v \
    --patched $eco_dir/synth/$design.v \
    --routed  build/fru/eco/$design.v \
    --lef     {*}$cell_lefs {*}[lmap macro $macros { file join $lef_dir $macro.lef }] \
    --liberty {*}$liberty \
    --work    $eco_dir/parity > $patch_file
source $patch_file
puts "eco: $eco_summary"
puts "eco: changed ends by kind: $eco_changed_kinds"

# ==============================================================
# Netlist edits
# ==============================================================

remove_fillers
global_route -start_incremental

set touched_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets $net 1 }
}

# Names from the netlists carry bare brackets. The database keeps them
# escaped, as it does for the base registers; a bare one reads as a bus
# bit in the netlist and the SPEF, and its pins then get no parasitics.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc resolve {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin
    switch $kind {
        net  { set net [$block findNet $name] }
        pin  { set net [[$block findInst $name] findITerm $pin]; set net [$net getNet] }
        port { set net [[$block findBTerm $name] getNet] }
        new  {
            set net [$block findNet [escaped $name]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [escaped $name]] }
        }
    }
    if {$net eq "NULL"} { error "eco: $ref has no net in the database" }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# new gates
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin ref} $pins { connect $inst $pin [resolve $ref] }
    lappend new_cells $inst
}

# new registers: scan twins, clock, chain and enable after placement
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master data output siblings
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    connect $inst D [resolve $data]
    connect $inst QN [resolve $output]
    lappend new_cells $inst
    lappend new_flops [list $inst $siblings]
}

# changed ends of existing registers, macros and ports
set dead_nets {}
foreach rewire $eco_rewires {
    lassign $rewire target ref
    set net [resolve $ref]
    if {[lindex $target 0] eq "port"} {
        set bterm [$block findBTerm [lindex $target 1]]
        lappend dead_nets [$bterm getNet]
        touch [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        touch $net
        continue
    }
    set iterm [[$block findInst [lindex $target 1]] findITerm [lindex $target 2]]
    if {[$iterm getNet] eq $net} continue
    lappend dead_nets [$iterm getNet]
    connect [$iterm getInst] [lindex $target 2] $net
}
if {[llength $eco_removed_registers]} {
    error "eco: registers removed by the change are not handled: $eco_removed_registers"
}

# ==============================================================
# Placement targets
# ==============================================================

# Each new cell is put at the mean of the cells that drive it and
# that it drives, repeated so that chains of new cells settle.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set others [lrange [$net getITerms] 0 24]
        } else {
            set others [lmap other [$net getITerms] { if {![$other isOutputSignal]} continue; set other }]
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
        foreach other $others {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            lappend points $neighbour
        }
    }
    return $points
}

proc settle_positions {cells fixed_name rounds} {
    upvar 1 $fixed_name fixed
    set neighbours [dict create]
    foreach inst $cells { dict set neighbours $inst [placed_neighbours $inst] }
    set position [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach point [dict get $neighbours $inst] {
                if {[llength $point] == 2} {
                    lassign $point x y
                } elseif {[dict exists $position $point]} {
                    lassign [dict get $position $point] x y
                } elseif {[dict exists $fixed $point] || [$point isPlaced]} {
                    lassign [$point getLocation] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count} { dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }
    return $position
}

set fixed [dict create]
set position [settle_positions $new_cells fixed 12]

# ==============================================================
# Spare cells
# ==============================================================

# A spare serves a new cell of the same function, drive and Vt aside,
# within spare_reach of its target; the nearest pairs are taken first.
set spare_reach [expr {30 * $dbu}]

proc cell_function {master} {
    regsub {x(p?[0-9]+)f?_ASAP7_75t_(L|SL|R)$} $master {} name
    regsub {^DFFHQN$} $name SDFH name
    return $name
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+)_[0-9]+$} [$inst getName] -> island]} continue
    dict lappend spares [cell_function [[$inst getMaster] getName]] [list $inst $island {*}[$inst getLocation]]
}

set pairs {}
foreach inst $new_cells {
    if {![dict exists $position $inst]} continue
    set function [cell_function [[$inst getMaster] getName]]
    if {![dict exists $spares $function]} continue
    lassign [dict get $position $inst] x y
    foreach spare [dict get $spares $function] {
        set distance [expr {abs([lindex $spare 2] - $x) + abs([lindex $spare 3] - $y)}]
        if {$distance <= $spare_reach} { lappend pairs [list $distance $inst {*}[lrange $spare 0 1]] }
    }
}

set used_spares [dict create]
set spare_for [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance inst spare island
    if {[dict exists $spare_for $inst] || [dict exists $used_spares $spare]} continue
    dict set spare_for $inst $spare
    dict set used_spares $spare $island
}

# the new cell's nets go over to the spare, whose tied inputs are freed
set spare_cells {}
set spare_names [dict create]
dict for {inst spare} $spare_for {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend dead_nets $net
            touch $net
            $iterm disconnect
        }
    }
    foreach {pin net} $nets { connect $spare $pin $net }
    # registers keep their names, so a spare flop takes the register's,
    # which is escaped already
    if {[[$spare getMaster] isSequential]} {
        dict set spare_names $spare [$spare getName]
        $spare rename $name
    }
    lappend spare_cells $spare
    dict set fixed $spare 1
}
set new_cells [lmap inst $new_cells { if {[dict exists $spare_for $inst]} continue; set inst }]
set new_flops [lmap flop $new_flops {
    set inst [lindex $flop 0]
    if {[dict exists $spare_for $inst]} { lset flop 0 [dict get $spare_for $inst] }
    set flop
}]
puts "eco: [dict size $used_spares] spare cells used, [llength $new_cells] new cells"

set position [settle_positions $new_cells fixed 12]
foreach inst $new_cells {
    if {![dict exists $position $inst]} { error "eco: [$inst getName] has no placed neighbour" }
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ==============================================================
# Clock and scan of new registers
# ==============================================================

# A new register enters the scan chain just ahead of the nearest
# register that shares its clock in the patched netlist, on the same
# scan enable. It takes that register's clock leaf when the leaf's
# buffer is within leaf_reach. A farther register gets a copy of the
# leaf buffer, fed from the leaf buffer's own input and shared by the
# new registers in the same grid square: a long wire on the leaf would
# have delayed every register there (70 ps on the match mask's leaf).
set leaf_reach [expr {20 * $dbu}]
set leaf_copies [dict create]
set chain_list {}
foreach flop $new_flops {
    lassign $flop inst siblings
    lassign [$inst getLocation] x y
    set best ""
    set best_distance -1
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL" || [$sibling findITerm SI] eq "NULL"} continue
        lassign [$sibling getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no register shares the clock of [$inst getName]" }

    set leaf [[$best findITerm CLK] getNet]
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq ""} { error "eco: clock leaf [$leaf getName] has no driver" }
    lassign [$leaf_buffer getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > $leaf_reach} {
        set square [list [$leaf getName] [expr {$x / $leaf_reach}] [expr {$y / $leaf_reach}]]
        if {![dict exists $leaf_copies $square]} {
            set index [dict size $leaf_copies]
            set copy [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clkbuf_leaf_$index]
            set copy_net [odb::dbNet_create $block eco_clknet_leaf_$index]
            $copy_net setSigType CLOCK
            connect $copy A [[$leaf_buffer findITerm A] getNet]
            connect $copy Y $copy_net
            dict set leaf_copies $square [list $copy $copy_net {}]
        }
        lassign [dict get $leaf_copies $square] copy copy_net sinks
        dict set leaf_copies $square [list $copy $copy_net [concat $sinks [list $inst]]]
        set leaf $copy_net
    }
    connect $inst CLK $leaf
    connect $inst SE  [[$best findITerm SE] getNet]
    connect $inst SI  [[$best findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    connect $best SI $output
    lappend chain_list "[$inst getName] ahead of [$best getName]"
}

# each leaf copy stands at the middle of its registers
set clock_leaf_copies {}
dict for {square entry} $leaf_copies {
    lassign $entry copy copy_net sinks
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getLocation] sx sy
        incr sum_x $sx
        incr sum_y $sy
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    lappend new_cells $copy
    lappend clock_leaf_copies "[$copy getName] copies the buffer of [lindex $square 0] for [llength $sinks] registers"
}
puts "eco: [dict size $leaf_copies] clock leaf copies"

# ==============================================================
# Dead logic
# ==============================================================

# Gates whose outputs no longer reach a load are removed, and their
# inputs are looked at in turn. Registers, macros and dont_touch
# spares stay.
proc loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed_cells {}
set queue $dead_nets
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[catch {$net getName}] || [loaded $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        continue
    }
    set master [$driver getMaster]
    if {[$driver isDoNotTouch] || [$master isBlock] || [$master isSequential]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { lappend outputs $other } else { lappend inputs $other }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    foreach other $outputs {
        dict unset touched_nets $other
        if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} { odb::dbNet_destroy $other }
    }
    foreach other $inputs { touch $other; lappend queue $other }
}
puts "eco: [llength $removed_cells] dead cells removed"

# ==============================================================
# Legalization and repair of new cells
# ==============================================================

# Cells of the base that keep their master and place are locked, so
# only new and resized cells move.
proc legalize_new {} {
    global base_cells
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $base_cells $name]} continue
        lassign [dict get $base_cells $name] x y master
        if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} continue
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# One site of padding on each side of the new cells keeps their pins
# apart: packed tight beside the bucket table, they left the router
# with more nets than tracks there.
set_placement_padding -instances [get_cells eco_cell_*] -left 1 -right 1
legalize_new
foreach inst $new_cells {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
global_route -end_incremental

# The copied cones come as synthesis sized them, for no wire, so they
# are repaired on the global routes before the detailed route. The
# base cells are held by dont_touch meanwhile: on these estimates the
# whole block reads worse than on its routed extraction, and repair
# would otherwise resize and rebuffer thousands of them. No hold repair
# of its own runs here, because on these estimates the SRAM inputs miss
# hold that they meet once extracted, and padding them cost up to 140 ps
# of setup on the page-link and bucket-table inputs. The routed repair
# reads hold again on extracted wires.
#
# Base gates and registers that share a net with a new cell stay free,
# so that a register or gate that now drives the parity trees too can
# be sized up. Clock nets are left out, so the tree stays as built.
set boundary [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[regexp {^(clknet_|eco_clknet_)} [$net getName]]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $base_cells [$neighbour getName]] && ![[$neighbour getMaster] isBlock]} {
                dict set boundary [$neighbour getName] 1
            }
        }
    }
}
set base_held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && ![dict exists $boundary $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend base_held $inst
    }
}
puts "eco: [dict size $boundary] base cells beside new cells left free for repair"
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
source $::env(ECO_CONE_REPAIR)
foreach inst $base_held { $inst setDoNotTouch 0 }
global_route -start_incremental
legalize_new
global_route -end_incremental

# ==============================================================
# Incremental routing
# ==============================================================

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} {
        lassign [dict get $base_cells $name] x y master
        if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
    } elseif {[dict exists $fill_masters [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
dict for {net _} $touched_nets {
    if {[catch {$net getSigType} type] || $type in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
# A second call goes on from the wires of the first, which can stop
# with violations left where the new cells crowd the rows.
foreach pass {1 2} {
    detailed_route -output_drc $reports/eco_parity_route_drc.rpt \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] \
        -top_routing_layer [lindex [split $routing_layers -] 1]
}

# ==============================================================
# Routed repair, fill and supplies
# ==============================================================

# The sign-off run of the first layout that met timing read the port path
# from eg_ready to u_egress.out_read[12] at -0.4 ps where this repair's
# extraction read +7.6 ps, so the ECO's routed repair aims further than
# the base's 5 ps.
set routed_setup_margin 12
source $::env(ECO_ROUTED_REPAIR)
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ==============================================================
# Database and netlist
# ==============================================================

set build_dir $eco_dir
save_stage parity
file mkdir $eco_dir/final
write_def     $eco_dir/final/$design.def
write_verilog $eco_dir/final/$design.v

drt::check_drc -output_file $reports/eco_parity_drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set summary $reports/eco_parity_summary.rpt
report_wns -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_wns -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $summary
report_design_area >> $summary
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $reports/eco_parity_ends.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format end >> $reports/eco_parity_ends.rpt

# ==============================================================
# Run record
# ==============================================================

set base_seen [dict create]
set added 0
set moved 0
set resized 0
set changed_cells [dict create]
set region_count [dict create]
set islands [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $fill_masters [$master getName]]} continue
    set name [$inst getName]
    if {[dict exists $spare_names $inst]} {
        # a renamed spare flop is gone from the base's view
        set name [dict get $spare_names $inst]
        dict set changed_cells $name 1
    }
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] x y old_master
    lassign [$inst getLocation] new_x new_y
    if {$x != $new_x || $y != $new_y} {
        incr moved
        dict set changed_cells $name 1
    }
    if {$old_master ne [$master getName]} { incr resized }
    dict set base_seen $name 1
}
dict for {name _} $base_cells {
    if {![dict exists $base_seen $name]} { dict set changed_cells $name 1 }
}
set removed [expr {[dict size $base_cells] + $added - [llength [lmap inst [$block getInsts] {
    if {[dict exists $fill_masters [[$inst getMaster] getName]]} continue; set inst }]]}]

# each new cell counts to the region of the nearest island
set island_size [dict create]
foreach spare_list [dict values $spares] {
    foreach spare $spare_list {
        lassign $spare inst island x y
        dict lappend islands $island [list $x $y]
        dict incr island_size $island
    }
}
dict for {island points} $islands {
    set sum_x 0
    set sum_y 0
    foreach point $points { lassign $point x y; incr sum_x $x; incr sum_y $y }
    dict set islands $island [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $spare_names $inst]} { set name [dict get $spare_names $inst] }
    if {[dict exists $base_cells $name] && ![dict exists $used_spares $inst]} continue
    if {[dict exists $fill_masters [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    set best -1
    dict for {island point} $islands {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best < 0 || $distance < $best} { set nearest $island; set best $distance }
    }
    dict incr region_count [string map {spare_ ""} $nearest]
}

set wires_changed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] != [$wire getLength]} { incr wires_changed }
}

set spare_use [dict create]
dict for {spare island} $used_spares { dict incr spare_use $island }

set record [open $reports/eco_parity.rpt w]
puts $record "eco_parity: parity change on the routed base database"
puts $record "patch:           $eco_summary"
puts $record "changed ends:    $eco_changed_kinds"
puts $record [format "%-32s %8s" figure value]
puts $record [format "%-32s %8d" "cells added" $added]
puts $record [format "%-32s %8d" "cells removed" $removed]
puts $record [format "%-32s %8d" "cells resized" $resized]
puts $record [format "%-32s %8d" "cells moved" $moved]
puts $record [format "%-32s %8d" "nets rerouted by the edit" $rerouted]
puts $record [format "%-32s %8d" "nets with other wires at the end" $wires_changed]
puts $record [format "%-32s %8d" "new gates and registers" [expr {[llength $new_cells] + [dict size $used_spares]}]]
puts $record [format "%-32s %8d" "of them on spare cells" [dict size $used_spares]]
puts $record "spare cells used by island:"
foreach island [lsort [dict keys $islands]] {
    set use 0
    if {[dict exists $spare_use $island]} { set use [dict get $spare_use $island] }
    puts $record [format "  %-30s %8d of %d" $island $use [dict get $island_size $island]]
}
puts $record "new cells by region (nearest island):"
dict for {region count} $region_count { puts $record [format "  %-30s %8d" $region $count] }
puts $record "clock leaf copies:"
foreach line $clock_leaf_copies { puts $record "  $line" }
puts $record "new registers in the scan chains:"
foreach line $chain_list { puts $record "  $line" }
close $record
puts [exec cat $reports/eco_parity.rpt]

# base cells that the ECO removed or moved, for the sign-off's frozen
# placement
set except [open $reports/eco_parity_frozen.toml w]
puts $except "# Base cells removed or moved by the parity ECO"
puts $except "# generated by flow/fru/eco_parity.tcl (make eco-parity)"
puts $except "\[frozen\]"
puts $except "except = \["
foreach name [lsort [dict keys $changed_cells]] { puts $except "    '$name'," }
puts $except "\]"
puts $except "reason = \"dead base gates removed, spare flops renamed to the new registers, and resized cells moved by legalization; the ECO's run record counts them\""
close $except
