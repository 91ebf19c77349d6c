# ==============================================================
# hold_report.tcl
# Hold buffers of the routed FRU by endpoint class
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl

# A report beside the flow takes four of the eight threads that
# common.tcl asks for.
set_thread_count 4

set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

# ==============================================================
# Hold buffers
# ==============================================================

# The repair names every hold buffer holdN. With none found the
# naming has changed, and every table below would be empty.
set block [ord::get_db_block]
set hold_buffers {}
set cell_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells || $master eq $tap_cell} continue
    incr cell_count
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_buffers [$inst getName] }
}
if {![llength $hold_buffers]} { error "hold: no instance named holdN among $cell_count cells" }
puts "hold: [llength $hold_buffers] hold buffers among $cell_count cells"

# ==============================================================
# Parasitics
# ==============================================================

set report_dir $build_dir/hold
file mkdir $report_dir

# Extracted wires reach the timer once the SPEF is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/$design.spef
read_spef  $report_dir/$design.spef

set scenes {ss ff}
set modes  {func shift}
set ps     1e12
set margin $routed_hold_margin

set means [dict create]
foreach clock {clk clk_axi} {
    foreach scene $scenes { dict set means $clock $scene [mean_clock_arrival $clock $scene] }
}
set period [get_property [get_clocks clk] period]

# ==============================================================
# Procedures
# ==============================================================

# Delay and count of the hold buffers on a path. Each run of buffers
# counts from its first input to its last output, wires between the
# buffers included; the wires into and out of a run stay, as they
# stand for the direct wire.
proc hold_padding {points} {
    set delay 0.0
    set count 0
    set first ""
    foreach point $points {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^hold[0-9]+/(A|Y)$} $name -> term]} {
            if {$first eq ""} { set first [get_property $point arrival] }
            if {$term eq "Y"} {
                set last [get_property $point arrival]
                incr count
            }
        } elseif {$first ne ""} {
            set delay [expr {$delay + $last - $first}]
            set first ""
        }
    }
    return [list $delay $count]
}

# Clock, data and hold buffer figures of a hold path, in ps from the
# capture edge.
proc path_record {path_end scene} {
    set ps $::ps
    set points  [get_property $path_end points]
    lassign [hold_padding $points] padding count
    set edge    [expr {[$path_end target_clk_time] * $ps}]
    set capture [expr {[$path_end target_clk_arrival] * $ps - $edge}]
    set check   [expr {[$path_end required] * $ps - $edge - $capture}]
    set arrival [expr {[$path_end data_arrival_time] * $ps - $edge}]
    set start_cell [cell_of [get_full_name [get_property $path_end startpoint]]]
    if {$start_cell ne ""} {
        set launch [clock_arrival [clock_pin $start_cell] $scene min]
        set middle [expr {($launch + [clock_arrival [clock_pin $start_cell] $scene max]) / 2}]
    } else {
        set launch [get_property [lindex $points 0] arrival]
        set middle $launch
    }
    dict create slack [get_property $path_end slack] padding $padding count $count \
        launch $launch middle $middle capture $capture check $check crpr [expr {[$path_end check_crpr] * $ps}] \
        own [expr {$arrival - $launch - $padding}] step [expr {$count ? $padding / $count : 0.0}]
}

proc clock_pin {cell} {
    foreach name {CLK clk} {
        set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
        if {[llength $pin]} { return $pin }
    }
    return ""
}

# Arrival of the rising clock edge at a clock pin, in ps: the
# early time for min, the late one for max.
proc clock_arrival {pin scene side} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "hold: no rising clock arrival at [get_full_name $pin] in scene $scene"
    }
    expr {$side eq "min" ? $early : $late}
}

# Clock drivers above a net, nearest first, up to the clock port.
proc drivers_above {net} {
    global drivers_above_net
    set name [get_full_name $net]
    if {[info exists drivers_above_net($name)]} { return $drivers_above_net($name) }
    set drivers {}
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver]} {
        set cell [get_cells -of_objects [lindex $driver 0]]
        set input [clock_pin $cell]
        if {$input eq ""} { set input [get_pins -of_objects $cell -filter "name == A"] }
        set drivers [concat [list [get_full_name $cell]] [drivers_above [get_nets -of_objects $input]]]
    }
    set drivers_above_net($name) $drivers
    return $drivers
}

# Levels below the driver that two clock pins share, capture side
# and launch side; -1 where the trees share no driver.
proc branch_split {launch capture} {
    set above [drivers_above [get_nets -of_objects $launch]]
    set level 0
    foreach driver [drivers_above [get_nets -of_objects $capture]] {
        set other [lsearch -exact $above $driver]
        if {$other >= 0} { return [list $level $other] }
        incr level
    }
    return {-1 -1}
}

proc split_name {split} {
    lassign $split capture launch
    if {$capture < 0} { return "other tree" }
    if {$capture == 0 && $launch == 0} { return "same leaf" }
    if {$capture <= 1 && $launch <= 1} { return "sibling leaves" }
    if {$capture <= 3 && $launch <= 3} { return "2 to 3 up" }
    return "4 or more up"
}

# Ports are named without a slash, pins as instance/pin.
proc cell_of {name} {
    if {![string match */* $name]} { return "" }
    get_cells -of_objects [get_pins $name]
}

proc endpoint_class {start end} {
    global macros
    set end_cell [cell_of $end]
    if {[regexp {/SI$} $end] || [string match scan_out* $end] || [string match scan_lockup_* $end]} {
        return "scan links"
    }
    if {$end_cell ne "" && [get_property $end_cell ref_name] in $macros} { return "SRAM inputs" }
    if {![string match */* $start]} { return "port inputs" }
    if {$end_cell eq ""} { return "port outputs" }
    if {[regexp {/D$} $end] && [string match SDFH* [get_property $end_cell ref_name]]} {
        set unit [lindex [split $end .] 0]
        if {[string match */* $unit]} { set unit top }
        return "reg to reg $unit"
    }
    return "other"
}

proc endpoint_slacks {scene} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 1e6] {
        dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $slacks
}

# Buffers an endpoint needs at the routed margin, from its slack
# without hold buffers shifted by the given gain at each scene.
proc buffers_needed {record {gain {ss 0 ff 0}} {extra 0}} {
    global margin modes scenes
    set needed 0
    foreach scene $scenes {
        set step [dict get $record $scene step]
        if {$step <= 0} continue
        foreach mode $modes {
            set short [expr {$margin + $extra - [dict get $record $mode $scene] - [dict get $gain $scene]}]
            if {$short > 0} { set needed [expr {max($needed, int(ceil($short / $step)))}] }
        }
    }
    return $needed
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc median {values} {
    if {![llength $values]} { return 0.0 }
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

# ==============================================================
# Worst hold path through each buffer
# ==============================================================

# Each buffer serves the endpoint of its worst hold path over both
# corners. An endpoint keeps, at each corner, the worst path through
# any of its buffers.
set buffer_end   [dict create]
set end_buffers  [dict create]
set endpoints    [dict create]
set unconstrained {}
foreach name $hold_buffers {
    set pin [get_pins $name/Y]
    set worst ""
    foreach scene $scenes {
        set path_end [lindex [find_timing_paths -through $pin -path_delay min -scenes $scene] 0]
        if {$path_end eq ""} continue
        set slack [get_property $path_end slack]
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $start $end] }
        if {[dict exists $endpoints $end $scene slack] && [dict get $endpoints $end $scene slack] <= $slack} continue

        dict set endpoints $end start $start
        dict set endpoints $end clock [get_name [$path_end target_clk]]
        dict set endpoints $end $scene [path_record $path_end $scene]
    }
    if {$worst eq ""} {
        lappend unconstrained $name
        continue
    }
    lassign $worst slack start end
    dict set buffer_end $name $end
    dict lappend end_buffers $end $name
    dict set endpoints $end class [endpoint_class $start $end]
}

# endpoints served by no buffer, and missing corners
foreach end [dict keys $endpoints] {
    if {![dict exists $end_buffers $end]} { dict unset endpoints $end }
}
foreach end [dict keys $endpoints] {
    foreach scene $scenes {
        if {[dict exists $endpoints $end $scene]} continue
        set through [get_pins [lindex [dict get $end_buffers $end] 0]/Y]
        set to [expr {[string match */* $end] ? [get_pins $end] : [get_ports $end]}]
        set path_end [lindex [find_timing_paths -through $through -to $to -path_delay min -scenes $scene] 0]
        if {$path_end eq ""} { error "hold: no hold path to $end through its buffers at $scene" }
        dict set endpoints $end $scene [path_record $path_end $scene]
    }
}

# ==============================================================
# Clock branches of the endpoints
# ==============================================================

# branches and clock offsets
dict for {end record} $endpoints {
    set start [dict get $record start]
    set end_cell [cell_of $end]
    set start_cell [cell_of $start]
    set split {-2 -2}
    if {$end_cell ne "" && $start_cell ne ""} {
        set split [branch_split [clock_pin $start_cell] [clock_pin $end_cell]]
    }
    dict set endpoints $end split $split
    if {$end_cell ne ""} {
        set capture_pin [clock_pin $end_cell]
        set clock [dict get $record clock]
        foreach scene $scenes {
            set middle [expr {([clock_arrival $capture_pin $scene min] + [clock_arrival $capture_pin $scene max]) / 2}]
            dict set endpoints $end $scene offset [expr {$middle - [dict get $means $clock $scene]}]
            if {$start_cell ne ""} {
                dict set endpoints $end $scene latency [expr {$middle - [dict get $endpoints $end $scene middle]}]
            }
        }
    }
}

# ==============================================================
# Room for earlier clocks
# ==============================================================

# Setup slack at the port registers and the SRAMs, and hold slack of
# the paths that they launch, bound how much earlier their clocks
# may arrive.

# port input registers
dict for {end record} $endpoints {
    if {[dict get $record class] ne "port inputs"} continue
    set end_pin [get_pins $end]
    set setup [lindex [find_timing_paths -to $end_pin -path_delay max -scenes ss] 0]
    dict set endpoints $end setup [expr {$setup eq "" ? 1e6 : [get_property $setup slack]}]
    set launch_pin [clock_pin [get_cells -of_objects $end_pin]]
    foreach scene $scenes {
        set hold [lindex [find_timing_paths -from $launch_pin -path_delay min -scenes $scene] 0]
        dict set endpoints $end $scene downstream [expr {$hold eq "" ? 1e6 : [get_property $hold slack]}]
    }
}

# SRAMs
set macro_room [dict create]
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
    set name [get_full_name $cell]
    set pin [clock_pin $cell]
    set inputs [lmap input [get_pins -of_objects $cell -filter "direction == input"] {
        expr {[get_property $input name] eq "clk" ? [continue] : $input}
    }]
    set setup [lindex [find_timing_paths -to $inputs -path_delay max -scenes ss] 0]
    dict set macro_room $name setup [expr {$setup eq "" ? 1e6 : [get_property $setup slack]}]
    foreach scene $scenes {
        set middle [expr {([clock_arrival $pin $scene min] + [clock_arrival $pin $scene max]) / 2}]
        dict set macro_room $name offset_$scene [expr {$middle - [dict get $means clk $scene]}]
        set hold [lindex [find_timing_paths -from $pin -path_delay min -scenes $scene] 0]
        dict set macro_room $name hold_$scene [expr {$hold eq "" ? 1e6 : [get_property $hold slack]}]
    }
}

# ==============================================================
# Path excerpts
# ==============================================================

# The endpoint with the most buffers and the median one of each of
# the larger classes, with their buffers, at the fast corner.
# classes by buffers
set classes [dict create]
dict for {end record} $endpoints { dict lappend classes [dict get $record class] $end }
set ranked [lsort -integer -decreasing -index 1 [lmap {class ends} $classes {
    list $class [tcl::mathop::+ {*}[lmap end $ends { llength [dict get $end_buffers $end] }]]
}]]

# excerpts
set excerpts $report_dir/hold_paths.rpt
close [open $excerpts w]
set samples [dict create]
foreach item [lrange $ranked 0 5] {
    set class [lindex $item 0]
    set ends [lsort -command {apply {{a b} {
        expr {[llength [dict get $::end_buffers $b]] - [llength [dict get $::end_buffers $a]]}
    }}} [dict get $classes $class]]
    set chosen [lsort -unique [list [lindex $ends 0] [lindex $ends [expr {[llength $ends] / 2}]]]]
    dict set samples $class [lrange $ends 0 7]
    foreach end $chosen {
        set through [get_pins [lindex [dict get $end_buffers $end] 0]/Y]
        set to [expr {[string match */* $end] ? [get_pins $end] : [get_ports $end]}]
        report_checks -through $through -to $to -path_delay min -scenes ff \
            -format full_clock_expanded -digits 2 >> $excerpts
    }
}

# ==============================================================
# Slack without the hold buffers
# ==============================================================

# The buffers' own delays are set to zero on early paths, which keeps
# their load and wires; the slack at each endpoint is then read in
# both modes. The shift mode replaces the functional constraints, so
# it comes last.
foreach name $hold_buffers {
    foreach scene $scenes {
        set_assigned_delay -cell -min -scene $scene -from [get_pins $name/A] -to [get_pins $name/Y] 0
    }
}

# slack by mode and corner
foreach mode $modes {
    if {$mode eq "shift"} {
        set_mode shift
        set sdc_file $shift_sdc
        read_constraints
        set_propagated_clock [all_clocks]
    }
    foreach scene $scenes {
        set slacks [endpoint_slacks $scene]
        foreach end [dict keys $endpoints] {
            if {![dict exists $slacks $end]} { error "hold: no hold path to $end in mode $mode at $scene" }
            dict set endpoints $end $mode $scene [dict get $slacks $end]
        }
    }
}

# ==============================================================
# Buffer records
# ==============================================================

# buffers
set out [open $report_dir/hold_buffers.tsv w]
puts $out [join {buffer master class endpoint} \t]
foreach name $hold_buffers {
    set master [get_property [get_cells $name] ref_name]
    if {![dict exists $buffer_end $name]} {
        puts $out [join [list $name $master unconstrained -] \t]
        continue
    }
    set end [dict get $buffer_end $name]
    puts $out [join [list $name $master [dict get $endpoints $end class] $end] \t]
}
close $out

# endpoints
set out [open $report_dir/hold_endpoints.tsv w]
set fields {class endpoint start buffers needed split}
set keys {slack padding step launch middle capture check crpr own offset latency}
foreach scene $scenes {
    foreach key $keys { lappend fields ${key}_$scene }
}
foreach mode $modes { foreach scene $scenes { lappend fields without_${mode}_$scene } }
puts $out [join $fields \t]
dict for {end record} $endpoints {
    set row [list [dict get $record class] $end [dict get $record start] \
        [llength [dict get $end_buffers $end]] [buffers_needed $record] [split_name [dict get $record split]]]
    foreach scene $scenes {
        foreach key $keys {
            set value [expr {[dict exists $record $scene $key] ? [format %.1f [dict get $record $scene $key]] : "-"}]
            lappend row $value
        }
    }
    foreach mode $modes { foreach scene $scenes { lappend row [format %.1f [dict get $record $mode $scene]] } }
    puts $out [join $row \t]
}
close $out

# ==============================================================
# Class table
# ==============================================================

# heading
set out [open $report_dir/hold_report.rpt w]
puts $out "Hold buffers of $design at the routed repair"
puts $out [format "%d hold buffers among %d cells without fillers and taps (%.1f%%), %d on no timed path" \
    [llength $hold_buffers] $cell_count [expr {100.0 * [llength $hold_buffers] / $cell_count}] [llength $unconstrained]]
puts $out [format "routed hold margin %.0f ps; mean clock arrival clk %.1f ps ss, %.1f ps ff; clk_axi %.1f ps ss, %.1f ps ff" \
    $margin [dict get $means clk ss] [dict get $means clk ff] [dict get $means clk_axi ss] [dict get $means clk_axi ff]]
puts $out ""

# classes by buffers
puts $out "Buffers by the endpoint of their worst hold path"
puts $out ""
set line [string repeat - 114]
puts $out [format "%-26s %8s %10s %10s %8s %8s %9s %9s %9s %9s" \
    class buffers endpoints per_end needed surplus needed_10 with_ff wo_ff wo_ss]
puts $out $line
set total_buffers 0
set total_ends 0
set total_needed 0
set total_cautious 0
foreach item $ranked {
    lassign $item class buffers
    set ends [dict get $classes $class]
    set needed [tcl::mathop::+ {*}[lmap end $ends { buffers_needed [dict get $endpoints $end] }]]
    set cautious [tcl::mathop::+ {*}[lmap end $ends { buffers_needed [dict get $endpoints $end] {ss 0 ff 0} 10 }]]
    set with_ff [tcl::mathfunc::min {*}[lmap end $ends { dict get $endpoints $end ff slack }]]
    set wo_ff   [mean [lmap end $ends { dict get $endpoints $end func ff }]]
    set wo_ss   [mean [lmap end $ends { dict get $endpoints $end func ss }]]
    puts $out [format "%-26s %8d %10d %10.2f %8d %8d %9d %9.1f %9.1f %9.1f" $class $buffers [llength $ends] \
        [expr {double($buffers) / [llength $ends]}] $needed [expr {$buffers - $needed}] $cautious $with_ff $wo_ff $wo_ss]
    incr total_buffers $buffers
    incr total_ends [llength $ends]
    incr total_needed $needed
    incr total_cautious $cautious
}
puts $out $line
puts $out [format "%-26s %8d %10d %10.2f %8d %8d %9d" all $total_buffers $total_ends \
    [expr {double($total_buffers) / $total_ends}] $total_needed [expr {$total_buffers - $total_needed}] $total_cautious]
puts $out ""
puts $out "needed: buffers each endpoint still needs at the routed margin, from its slack without hold"
puts $out "buffers in both modes and the mean delay of its own buffers; needed_10: the same at 10 ps"
puts $out "over the margin; with_ff: worst slack with the buffers at ff; wo_ff, wo_ss: mean functional"
puts $out "slack without them"
puts $out ""

# ==============================================================
# Corners and modes
# ==============================================================

# misses by mode and corner
puts $out "Buffers whose endpoint misses the routed margin without hold buffers"
puts $out ""
puts $out [format "%-26s %8s %10s %10s %10s %10s %10s" class buffers func_ss func_ff shift_ss shift_ff none]
puts $out [string repeat - 90]
foreach item $ranked {
    lassign $item class buffers
    set counts [dict create func,ss 0 func,ff 0 shift,ss 0 shift,ff 0 none 0]
    foreach end [dict get $classes $class] {
        set record [dict get $endpoints $end]
        set count [llength [dict get $end_buffers $end]]
        set missed 0
        foreach mode $modes {
            foreach scene $scenes {
                if {[dict get $record $mode $scene] < $margin} {
                    dict incr counts $mode,$scene $count
                    set missed 1
                }
            }
        }
        if {!$missed} { dict incr counts none $count }
    }
    puts $out [format "%-26s %8d %10d %10d %10d %10d %10d" $class $buffers \
        {*}[lmap key {func,ss func,ff shift,ss shift,ff none} { dict get $counts $key }]]
}
puts $out ""

# ==============================================================
# Causes by class
# ==============================================================

# clock and data by class
puts $out "Clock and data of the endpoints at ff (ps): capture late, launch early"
puts $out ""
puts $out [format "%-26s %6s %8s %8s %7s %8s %7s %7s %7s %7s %6s %6s %6s %6s" \
    class ends launch capture skew latency derate check crpr own leaf sibl 2_3 4_up]
puts $out [string repeat - 126]
foreach item $ranked {
    set class [lindex $item 0]
    set ends [dict get $classes $class]
    set splits [dict create "same leaf" 0 "sibling leaves" 0 "2 to 3 up" 0 "4 or more up" 0 "other tree" 0]
    foreach end $ends {
        set split [dict get $endpoints $end split]
        if {[lindex $split 0] > -2} { dict incr splits [split_name $split] }
    }
    set launch  [mean [lmap end $ends { dict get $endpoints $end ff launch }]]
    set capture [mean [lmap end $ends { dict get $endpoints $end ff capture }]]
    set latencies [lmap end $ends { expr {[dict exists $endpoints $end ff latency] ? [dict get $endpoints $end ff latency] : [continue]} }]
    set latency [mean $latencies]
    set derate [format %.1f [expr {$capture - $launch - $latency}]]
    if {![llength $latencies]} { lassign {- -} latency derate }
    puts $out [format "%-26s %6d %8.1f %8.1f %7.1f %8s %7s %7.1f %7.1f %7.1f %6d %6d %6d %6d" $class [llength $ends] \
        $launch $capture [expr {$capture - $launch}] [expr {$latency eq "-" ? "-" : [format %.1f $latency]}] $derate \
        [mean [lmap end $ends { dict get $endpoints $end ff check }]] \
        [mean [lmap end $ends { dict get $endpoints $end ff crpr }]] \
        [mean [lmap end $ends { dict get $endpoints $end ff own }]] \
        [dict get $splits "same leaf"] [dict get $splits "sibling leaves"] \
        [dict get $splits "2 to 3 up"] [expr {[dict get $splits "4 or more up"] + [dict get $splits "other tree"]}]]
}
puts $out ""
puts $out "launch: clock at the launching register, or the data at the input port; latency: capture"
puts $out "against launch, both midway between early and late; derate: the rest of the skew; check: hold"
puts $out "time, uncertainty and clock reconvergence credit (crpr); own: data path without the hold buffers"
puts $out ""

# sample endpoints
puts $out "Sample endpoints at ff (ps)"
dict for {class ends} $samples {
    puts $out ""
    puts $out $class
    puts $out [format "  %-58s %4s %8s %8s %7s %-15s %7s %7s %7s" endpoint bufs launch capture skew branches own with without]
    foreach end $ends {
        set record [dict get $endpoints $end]
        set launch  [dict get $record ff launch]
        set capture [dict get $record ff capture]
        puts $out [format "  %-58s %4d %8.1f %8.1f %7.1f %-15s %7.1f %7.1f %7.1f" $end \
            [llength [dict get $end_buffers $end]] $launch $capture [expr {$capture - $launch}] \
            [split_name [dict get $record split]] [dict get $record ff own] [dict get $record ff slack] \
            [dict get $record func ff]]
        puts $out "    from [dict get $record start]"
    }
}
puts $out ""

# ==============================================================
# Port inputs
# ==============================================================

# ports by name
puts $out "Port inputs by port (ps); offset: capture register's clock against the mean"
puts $out ""
puts $out [format "%-16s %5s %6s %8s %8s %7s %7s %7s %7s %7s %8s %8s" \
    port ends bufs arrive_ff capt_ff off_ss off_ff own_ff wo_ff wo_ss setup_ss launched]
puts $out [string repeat - 112]
set ports [dict create]
foreach end [expr {[dict exists $classes "port inputs"] ? [dict get $classes "port inputs"] : {}}] {
    dict lappend ports [regsub {\[[0-9]+\]$} [dict get $endpoints $end start] {[*]}] $end
}
foreach port [lsort -command {apply {{a b} {
        expr {[llength [dict get $::ports $b]] - [llength [dict get $::ports $a]]}
    }}} [dict keys $ports]] {
    set ends [dict get $ports $port]
    set field {apply {{ends args} { lmap end $ends { dict get $::endpoints $end {*}$args } }}}
    set flops [lmap end $ends { expr {[dict exists $::endpoints $end setup] ? $end : [continue]} }]
    puts $out [format "%-16s %5d %6d %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f" $port [llength $ends] \
        [tcl::mathop::+ {*}[lmap end $ends { llength [dict get $end_buffers $end] }]] \
        [mean [{*}$field $ends ff launch]] [mean [{*}$field $ends ff capture]] \
        [mean [{*}$field $ends ss offset]] [mean [{*}$field $ends ff offset]] \
        [mean [{*}$field $ends ff own]] [mean [{*}$field $ends func ff]] [mean [{*}$field $ends func ss]] \
        [expr {[llength $flops] ? [tcl::mathfunc::min {*}[{*}$field $flops setup]] : 0}] \
        [expr {[llength $flops] ? [tcl::mathfunc::min {*}[{*}$field $flops ff downstream]] : 0}]]
}
puts $out ""
puts $out "arrive: data at the port; setup_ss: worst setup slack at the registers; launched: worst hold"
puts $out "slack at ff of the paths that the registers launch, with their buffers"
puts $out ""

# ==============================================================
# Structural estimates
# ==============================================================

# Each estimate moves the slack without hold buffers by a gain at
# each corner and counts the buffers still needed. A gain stops at
# the setup slack of the endpoint and at the hold slack of what it
# launches, less their margins.
proc class_needed {ends gains} {
    set needed 0
    foreach end $ends {
        set record [dict get $::endpoints $end]
        set gain [expr {[dict exists $gains $end] ? [dict get $gains $end] : {ss 0 ff 0}}]
        incr needed [buffers_needed $record $gain]
    }
    return $needed
}

# A clock moved by some time at ss moves by this share of it at ff.
set ratio [expr {[dict get $means clk ff] / [dict get $means clk ss]}]

puts $out "Estimates: buffers still needed after each change"
puts $out ""
puts $out [format "%-64s %10s %8s %8s %8s" change endpoints present needed removed]
puts $out [string repeat - 102]

# Port registers clocked ahead of the mean, within the 5% of the
# period that sign-off allows registers on port paths at any corner.
set port_skew [expr {0.05 * $period}]
set port_ends [expr {[dict exists $classes "port inputs"] ? [dict get $classes "port inputs"] : {}}]
set present [tcl::mathop::+ 0 {*}[lmap end $port_ends { llength [dict get $end_buffers $end] }]]
set base [class_needed $port_ends {}]
foreach early [list 0 [expr {$port_skew / 2}] [expr {$port_skew - 4}]] {
    set gains [dict create]
    foreach end $port_ends {
        set record [dict get $endpoints $end]
        if {![dict exists $record setup]} continue
        set gain_ss [expr {min([dict get $record ss offset] + $early, [dict get $record setup] - $routed_setup_margin,
                               [dict get $record ss downstream] - $margin)}]
        set gain_ff [expr {min([dict get $record ff offset] + $early * $ratio, [dict get $record ff downstream] - $margin,
                               max(0, $gain_ss) * $ratio)}]
        dict set gains $end [dict create ss [expr {max(0, $gain_ss)}] ff [expr {max(0, $gain_ff)}]]
    }
    puts $out [format "%-64s %10d %8d %8d %8d" \
        [format "port input registers at %.0f ps before the mean at ss" $early] \
        [llength $port_ends] $present [class_needed $port_ends $gains] [expr {$base - [class_needed $port_ends $gains]}]]
}

# SRAM clocks ahead
set sram_ends [expr {[dict exists $classes "SRAM inputs"] ? [dict get $classes "SRAM inputs"] : {}}]
set present [tcl::mathop::+ 0 {*}[lmap end $sram_ends { llength [dict get $end_buffers $end] }]]
set base [class_needed $sram_ends {}]
foreach early {10 20 30} {
    set gains [dict create]
    foreach end $sram_ends {
        set macro [get_full_name [get_cells -of_objects [get_pins $end]]]
        set room [expr {min([dict get $macro_room $macro setup] - $routed_setup_margin,
                            [dict get $macro_room $macro hold_ss] - $margin,
                            ([dict get $macro_room $macro hold_ff] - $margin) / $ratio)}]
        set gain_ss [expr {max(0, min($early, $room))}]
        dict set gains $end [dict create ss $gain_ss ff [expr {$gain_ss * $ratio}]]
    }
    puts $out [format "%-64s %10d %8d %8d %8d" \
        [format "SRAM clocks %.0f ps earlier at ss, within each macro's room" $early] \
        [llength $sram_ends] $present [class_needed $sram_ends $gains] [expr {$base - [class_needed $sram_ends $gains]}]]
}

# SRAM hold uncertainty of the constraints alone
set constraint_uncertainty 8.0
set flow_margin [expr {$sram_hold_uncertainty - $constraint_uncertainty}]
set gains [dict create]
foreach end $sram_ends { dict set gains $end [dict create ss $flow_margin ff $flow_margin] }
puts $out [format "%-64s %10d %8d %8d %8d" \
    [format "SRAM hold uncertainty of the constraints alone (%.0f ps less)" $flow_margin] \
    [llength $sram_ends] $present [class_needed $sram_ends $gains] [expr {$base - [class_needed $sram_ends $gains]}]]

# Links between registers whose branches part two or more levels
# up, at the skew of a link within one leaf. Links from the scan
# ports and through the lockup latch keep theirs.
set scan_ends [expr {[dict exists $classes "scan links"] ? [dict get $classes "scan links"] : {}}]
set present [tcl::mathop::+ 0 {*}[lmap end $scan_ends { llength [dict get $end_buffers $end] }]]
set local {}
foreach scene $scenes { dict set local $scene {} }
foreach end $scan_ends {
    set record [dict get $endpoints $end]
    if {[split_name [dict get $record split]] ne "same leaf"} continue
    foreach scene $scenes {
        dict lappend local $scene [expr {[dict get $record $scene capture] - [dict get $record $scene launch]}]
    }
}
set gains [dict create]
foreach end $scan_ends {
    set record [dict get $endpoints $end]
    if {[lindex [dict get $record split] 0] < 2} continue
    set gain {}
    foreach scene $scenes {
        set skew [expr {[dict get $record $scene capture] - [dict get $record $scene launch]}]
        dict set gain $scene [expr {max(0, $skew - [median [dict get $local $scene]])}]
    }
    dict set gains $end $gain
}
puts $out [format "%-64s %10d %8d %8d %8d" \
    "scan links parted 2 or more levels up at the skew of one leaf" \
    [llength $scan_ends] $present [class_needed $scan_ends $gains] [expr {[class_needed $scan_ends {}] - [class_needed $scan_ends $gains]}]]
puts $out ""
puts $out "present: buffers now; needed: buffers at the routed margin after the change; removed: needed"
puts $out "before the change less needed after it"
puts $out ""

# SRAM clocks and room
puts $out "SRAM clocks and room (ps): clock against the mean of clk, setup slack at the inputs at ss,"
puts $out "hold slack of the paths they launch"
puts $out ""
puts $out [format "%-50s %9s %9s %9s %9s %9s" macro offset_ss offset_ff setup_ss hold_ss hold_ff]
puts $out [string repeat - 100]
dict for {macro room} $macro_room {
    puts $out [format "%-50s %9.1f %9.1f %9.1f %9.1f %9.1f" $macro [dict get $room offset_ss] [dict get $room offset_ff] \
        [dict get $room setup] [dict get $room hold_ss] [dict get $room hold_ff]]
}
close $out

puts "hold: report in $report_dir/hold_report.rpt, paths in $excerpts"
