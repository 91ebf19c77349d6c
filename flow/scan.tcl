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
