# ==============================================================
# cts.tcl
# Clock trees of clk and clk_axi, then timing repair
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl
source flow/scan.tcl

open_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]

# Clock wires run on M5 and above; the kit's default clock RC is
# that of the lower layers.
set_wire_rc -clock -layer M5

# ==============================================================
# SRAM clock pins
# ==============================================================

# The SRAMs are taken off the clock before the tree is built, so no
# macro tree clocks them ahead of their registers, and are hung on
# the nearest leaf of the register tree afterwards. Where a clock gate
# of its own drives an SRAM's clock pin (a level with gated macro
# clocks), the gate is taken off instead, and hung in the SRAM's place.
proc macro_clock_gate {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            if {[llength [$net getITerms]] == 2} { return [$other getInst] }
        }
    }
    return ""
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin  [$inst findITerm clk]
    set gate [macro_clock_gate $pin]
    if {$gate eq ""} {
        lappend sram_pins [list $pin [clock_root $pin] ""]
        $pin disconnect
    } else {
        set gate_clock [$gate findITerm CLK]
        lappend sram_pins [list $pin [clock_root $gate_clock] $gate]
        $gate_clock disconnect
    }
}

# ==============================================================
# Copies of late-enabled clock gates
# ==============================================================

# A gate with hundreds of registers stands near the root of its own
# subtree, well ahead of its registers, and its enable loses that
# time. The gates named in the settings, whose enables come late, are
# copied for every group of nearby registers over the count given, so
# each copy stands a level or so above its registers.
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_location [lrange $sorted $half end] $limit]]
}

foreach {name sinks_per_copy} $clock_gate_copies {
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set groups [split_by_location $sinks $sinks_per_copy]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "${name}_copy_$index"]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
    puts "cts: $name in [llength $groups] copies"
}
detailed_placement

# ==============================================================
# Trees
# ==============================================================

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# True if a clock gate stands between the pin and its clock port.
proc behind_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set net "NULL"
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return 0
}

# ungated leaf drivers of each clock, by the port behind them; an
# SRAM hung behind a clock gate would be clocked only when the gate
# is open
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL" || [behind_gate $pin]} continue
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves [clock_root $pin] [$iterm getInst] 1
        }
    }
}
set sram_count 0
set gate_count 0
# SRAM clock gates hung on each leaf's net, where a level bounds them
set hung {}
foreach item $sram_pins {
    lassign $item pin port gate
    set box [$pin getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set best ""
    foreach driver [dict keys [dict get $leaves $port]] {
        if {$gate ne "" && [info exists sram_gates_per_net]} {
            set feed [[[$driver findITerm A] getNet] getName]
            if {[dict exists $hung $feed] && [dict get $hung $feed] >= $sram_gates_per_net} { continue }
        }
        lassign [$driver getLocation] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $driver
            set distance $d
        }
    }
    if {$best eq ""} { error "cts: no leaf net with room for [[$pin getInst] getName]" }
    if {$gate ne ""} { dict incr hung [[[$best findITerm A] getNet] getName] }
    # a buffer of its own beside the pin, on the net that feeds the
    # nearest leaf, so the SRAM is clocked at the leaves' time and no
    # leaf driver takes its load
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clkbuf_$sram_count"]
    set net [odb::dbNet_create $block "sram_clknet_$sram_count"]
    $net setSigType CLOCK
    if {$gate eq ""} {
        [$buffer findITerm A] connect $parent
    } else {
        # the SRAM's own clock gate takes that place on the leaf's
        # net, beside the pin, and the buffer follows it
        [$gate findITerm CLK] connect $parent
        set gated [[$gate findITerm GCLK] getNet]
        $pin disconnect
        [$buffer findITerm A] connect $gated
        $gated setSigType CLOCK
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr gate_count
    }
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr sram_count
}
puts "cts: $sram_count SRAM clock pins on buffers of their own beside the leaves of the register trees"
if {$gate_count} { puts "cts: $gate_count of them behind their own clock gates, hung on the leaves' nets" }

# A tree buffer whose net takes SRAM clock gates drives their pins and
# wires on top of the leaves that it was sized for. Where a level sets
# a slew for such buffers, each is sized up through the clock buffers
# until its output slew at the slow corner is within it, or none is
# larger.
if {[info exists sram_gate_feed_slew] && [dict size $hung]} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set sizes [concat $clock_buffers $clock_root_buffer]
    set resized 0
    foreach feed [lsort [dict keys $hung]] {
        set driver ""
        foreach iterm [[$block findNet $feed] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set name [[$driver getMaster] getName]
        set index [lsearch -exact $sizes $name]
        set before [get_property [get_pins [$driver getName]/Y] slew_max]
        set slew $before
        while {$index >= 0 && $index < [llength $sizes] - 1 && $slew > $sram_gate_feed_slew} {
            incr index
            $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
            estimate_parasitics -placement
            set slew [get_property [get_pins [$driver getName]/Y] slew_max]
        }
        if {[[$driver getMaster] getName] ne $name} {
            incr resized
            puts [format "cts: %s, %d SRAM gate(s) on its net: %s to %s, slew %.1f to %.1f ps" \
                [$driver getName] [dict get $hung $feed] $name [[$driver getMaster] getName] $before $slew]
        }
    }
    puts "cts: $resized buffer(s) on SRAM gates' nets sized up"
    detailed_placement
}

# ==============================================================
# Balance of the two trees
# ==============================================================

# Paths between clk and clk_axi are single-cycle, so both trees must
# reach their registers at the same mean time. The shorter tree, the
# register clock's with 131 sinks, gets buffers at its root until
# its mean latency at the slow corner is within a step of the core's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk ss]
set axi_port     [$block findBTerm clk_axi]
set dbu    [$block getDbUnitsPerMicron]
set axi_x  [expr {[[$axi_port getBBox] xMin] / double($dbu)}]
set axi_y  [expr {[[$axi_port getBBox] yMin] / double($dbu)}]
set step 0
while {[set axi_latency [mean_clock_arrival clk_axi ss]] < $core_latency - $clock_balance_step} {
    insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $clock_delay_cell \
        -buffer_name clk_axi_delay_$step -net_name clk_axi_delay_net_$step \
        -location [list $axi_x [expr {$axi_y - 5.0 - $step * 0.54}]]
    estimate_parasitics -placement
    incr step
}
puts [format "cts: mean latency clk %.1f ps, clk_axi %.1f ps after %d root buffers" $core_latency $axi_latency $step]

# ==============================================================
# Scan chains in clock tree order
# ==============================================================

restitch_scan_chains $scan_chains $lockup_latch {clk_axi clk}

# ==============================================================
# Timing repair on the built trees
# ==============================================================

# Port budgets follow the trees from here: the constraints are read
# again with the tree built, so they count from the mean arrival.
read_constraints
set_propagated_clock [all_clocks]

# Hold repair pads only the ends that miss. Padding ends that met
# narrowly too, on estimated wires, left about half of the layout's
# 10,443 hold buffers beyond what the routed layout needs.
estimate_parasitics -placement
repair_timing -setup {*}[expr {$repair_keep_logic ? "-skip_pin_swap" : ""}]
set ::hold_repair_margin $tree_hold_margin
source $::env(HOLD_REPAIR)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement

# ==============================================================
# Reports
# ==============================================================

estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $build_dir/reports/cts_ends.rpt
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build_dir/reports/cts_paths.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format end >> $build_dir/reports/cts_ends.rpt
set summary $build_dir/reports/cts_summary.rpt
report_clock_skew > $summary
report_clock_latency >> $summary
report_wns -max -digits 1 >> $summary
report_tns -max -digits 1 >> $summary
report_wns -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $summary
report_design_area >> $summary

save_stage cts
