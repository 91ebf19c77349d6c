# ==============================================================
# scan.tcl
# Scan flop swap and chain stitching on the database
# ==============================================================

# Replaces each flop whose master matches the pattern by its scan
# twin (the regsub of the pattern) under the same name, with the
# scan enable on SE. SI stays open until the chains are stitched.
proc swap_scan_flops {pattern twin enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count  0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![regsub $pattern $old $twin new]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $new] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped for their scan twins"
    return $count
}

# Clock port behind a clock pin, through clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} { set input [$gate findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Stitches the scan flops into balanced chains by location. Flops of
# the register clock come first, so one chain at most crosses to the
# core clock, through a lockup latch on the register clock. The core
# clock's flops follow in vertical strips, each walked up and down.
proc stitch_scan_chains {chains master_pattern latch_master first_domain} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set first {}
    set rest  {}
    foreach inst [$block getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} continue
        lassign [$inst getLocation] x y
        set item [list $inst $x $y]
        if {[clock_root [$inst findITerm CLK]] eq $first_domain} {
            lappend first $item
        } else {
            lappend rest $item
        }
    }

    set first [lsort -integer -index 1 $first]
    set rest  [lsort -integer -index 1 $rest]
    set strip [expr {int(ceil([llength $rest] / double($chains)))}]
    set ordered [lmap item $first { lindex $item 0 }]
    for {set start 0} {$start < [llength $rest]} {incr start $strip} {
        set piece [lsort -integer -index 2 [lrange $rest $start [expr {$start + $strip - 1}]]]
        if {($start / $strip) % 2} { set piece [lreverse $piece] }
        lappend ordered {*}[lmap item $piece { lindex $item 0 }]
    }

    set total [llength $ordered]
    set short [expr {$total / $chains}]
    set long  [expr {$total % $chains}]
    set index 0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$short + ($chain < $long)}]
        set members [lrange $ordered $index [expr {$index + $length - 1}]]
        incr index $length
        lappend lengths $length

        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous_domain ""
        foreach inst $members {
            set domain [clock_root [$inst findITerm CLK]]
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_$chain"]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set source [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $source
                puts "scan: chain $chain crosses from $previous_domain to $domain through [$latch getName]"
            }
            [$inst findITerm SI] connect $source
            set source [output_net $block $inst QN]
            set previous $inst
            set previous_domain $domain
        }

        # the scan output leaves its tie cell for the chain's end
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $source
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: $total flops in $chains chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]"
}

# ==============================================================
# Restitching in clock tree order
# ==============================================================

# Scan flops in the order of a depth-first walk of the clock trees.
# Each net's flops and then its branches are taken nearest first from
# the last flop placed in the order, which keeps the links short.
proc nearest_first {items position_name} {
    upvar 1 $position_name position
    lassign $position px py
    set result {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend result [lindex $item 0]
        set px [lindex $item 1]
        set py [lindex $item 2]
    }
    set position [list $px $py]
    return $result
}

proc clock_tree_order {net members order_name position_name} {
    upvar 1 $order_name order $position_name position
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $members $inst]} {
            if {$pin eq "CLK"} {
                lassign [$inst getLocation] x y
                lappend flops [list $inst $x $y]
            }
            continue
        }
        if {$pin ni {A CLK} || [string match DLL* [$master getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [$inst getLocation] x y
                lappend children [list [$output getNet] $x $y]
            }
        }
    }
    lappend order {*}[nearest_first $flops position]
    while {[llength $children]} {
        set start $position
        set next [lindex [nearest_first $children start] 0]
        set index [lsearch -exact -index 0 $children $next]
        set children [lreplace $children $index $index]
        clock_tree_order $next $members order position
    }
}

# Removes cells that drive nothing any more on any output: buffers
# that repair put on scan links, and the flop outputs that fed only a
# link. Cells with another output in use, flops, macros and cells kept
# by dont_touch stay.
proc unloaded {net} {
    if {$net eq "NULL"} { return 1 }
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

proc remove_unloaded {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$inst isDoNotTouch] || [$master isBlock]} continue
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
            }
            if {![llength $outputs]} continue
            set idle 1
            foreach iterm $outputs {
                if {![unloaded [$iterm getNet]]} { set idle 0 }
            }
            if {!$idle} continue
            if {[$master isSequential] && ![string match DLL* [$master getName]]} {
                foreach iterm $outputs {
                    set net [$iterm getNet]
                    $iterm disconnect
                    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
                }
                continue
            }
            set nets [lmap iterm $outputs { $iterm getNet }]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

# Once the trees are built, the chains are stitched again with the
# same lengths, in the order of a depth-first walk of the trees. A
# link then joins two flops of one leaf, or of sibling leaves, whose
# clocks share all but the last levels of the tree. Stitched by
# location alone, most links joined flops on unrelated branches, and
# each needed hold padding for the derated skew between them.
proc restitch_scan_chains {chains latch_master clocks} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    # chain flops: every scan flop but the spares, whose SI is tied
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
        dict set members $inst 1
    }
    set order {}
    set position {0 0}
    foreach port $clocks {
        clock_tree_order [[$block findBTerm $port] getNet] $members order position
    }
    if {[llength $order] != [dict size $members]} {
        error "scan: [llength $order] of [dict size $members] chain flops found on the clock trees"
    }

    # take the chains apart, keeping the port buffers
    set sources {}
    set sinks {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach iterm [$source getITerms] {
            if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set source [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        lappend sources $source
        set port [$block findBTerm "scan_out\[$chain\]"]
        set sink $port
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set sink [[$iterm getInst] findITerm A]
            }
        }
        $sink disconnect
        lappend sinks $sink
    }
    foreach inst $order { [$inst findITerm SI] disconnect }
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }

    # stitch in tree order
    set total [llength $order]
    set short [expr {$total / $chains}]
    set long  [expr {$total % $chains}]
    set index 0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$short + ($chain < $long)}]
        set chain_members [lrange $order $index [expr {$index + $length - 1}]]
        incr index $length
        lappend lengths $length

        set source [lindex $sources $chain]
        set previous_domain ""
        foreach inst $chain_members {
            set domain [clock_root [$inst findITerm CLK]]
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_$chain"]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set name "scan_lockup_${chain}_q"
                while {[$block findNet $name] ne "NULL"} { append name _1 }
                set source [odb::dbNet_create $block $name]
                [$latch findITerm Q] connect $source
                lassign [$previous getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                puts "scan: chain $chain crosses from $previous_domain to $domain through [$latch getName]"
            }
            [$inst findITerm SI] connect $source
            set source [output_net $block $inst QN]
            set previous $inst
            set previous_domain $domain
        }
        [lindex $sinks $chain] connect $source
    }
    set removed [remove_unloaded]
    set undriven 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driven 1 }
        }
        if {!$driven && [llength [$net getITerms]]} { incr undriven }
    }
    if {$undriven} { error "scan: $undriven nets left without a driver after restitching" }
    puts "scan: $total flops restitched in clock tree order, chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end], $removed link cells removed"
}

# Buffers and inverters of the scan enable's tree, from its port. The
# flow's mode holds the enable at 0, so repairs do not see the tree's
# slews; a level whose setup repair may resize any cell keeps these.
proc scan_enable_buffers {enable_port} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm $enable_port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}
