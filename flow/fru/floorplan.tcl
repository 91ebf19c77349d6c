# ==============================================================
# floorplan.tcl
# Die, macros, scan swap, fences and taps of the FRU
# ==============================================================

source flow/common.tcl
source flow/fru/setup.tcl
source flow/scan.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macros { read_lef $lef_dir/$macro.lef }
read_libraries $macros
read_verilog $netlist
link_design $design
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Scan flops
# ==============================================================

# Every flop takes its scan twin before the die is sized, so the
# outline counts the scan flops' area.
swap_scan_flops $scan_flop $scan_twin scan_en

# ==============================================================
# Outline
# ==============================================================

# The die is 4d wide and 3d high, with d a whole number of rows
# (0.27 um), so width and height fall on the site grid. The core,
# one margin inside, takes cells and macros at the starting
# utilization:
#   (4d - 2m)(3d - 2m) = (cells + macros) / utilization
# With 26,333 um2 of macros (32 x 702.2, 1 x 1,404.5, 7 x 351.1) and
# the netlist's cells, d comes out near 75 um: about 300 x 225 um.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_need [expr {($cell_area + $macro_area) / $utilization}]
lassign $aspect ratio_w ratio_h
set m $core_margin
set qa [expr {$ratio_w * $ratio_h}]
set qb [expr {-2.0 * $m * ($ratio_w + $ratio_h)}]
set qc [expr {4.0 * $m * $m - $core_need}]
set d  [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set d  [expr {round($d / $row_height) * $row_height}]
set die_w [expr {$ratio_w * $d}]
set die_h [expr {$ratio_h * $d}]

# From the RTL freeze on, the outline stays as frozen, and the formula's
# figure is only reported beside it.
if {[llength $frozen_die]} {
    puts [format "floorplan: the formula gives %.3f x %.3f um, the frozen outline is kept" $die_w $die_h]
    lassign $frozen_die die_w die_h
}
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$die_w - $m}]
set core_y1 [expr {$die_h - $m}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_w $die_h [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ==============================================================
# Macros
# ==============================================================

proc snap {value step} { expr {round($value / $step) * $step} }

proc macro_master_size {name} {
    global dbu
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [macro_master_size fakeram_256x64]  bank_w slice_h
lassign [macro_master_size fakeram_256x128] table_w table_h
lassign [macro_master_size fakeram7_256x32] small_w small_h

# retention array: banks 0..7 west to east, slices 0..3 south to
# north; each even bank is mirrored (MY) so that its pins and those
# of the next bank face the channel between them
set array_w [expr {$bank_columns * $bank_w + ($bank_columns / 2) * $pin_channel}]
set array_h [expr {$slice_rows * $slice_h + ($slice_rows - 1) * $stack_gap}]

# The west column, the array and the east column form one block.
# The room left beside it goes to the west and east regions by
# west_share, since the east region holds the scoreboards.
set block_w  [expr {$table_w + $side_gap + $array_w + $side_gap + $small_w}]
set free_w   [expr {$core_x1 - $core_x0 - $block_w}]
set array_x0 [snap [expr {$core_x0 + $west_share * $free_w + $table_w + $side_gap}] $site_width]
set array_y0 [snap [expr {($core_y0 + $core_y1 - $array_h) / 2.0}] $row_height]
set array_x1 [expr {$array_x0 + $array_w}]
set array_y1 [expr {$array_y0 + $array_h}]

# Macro instances of one master whose names match a pattern, sorted.
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName]]} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

foreach name [macros_of fakeram_256x64 {^u_retention\.}] {
    regexp {g_bank\\?\[(\d+)\\?\]\.g_slice\\?\[(\d+)\\?\]} $name -> bank slice
    set pair [expr {$bank / 2}]
    set x [expr {$array_x0 + $bank * $bank_w + ($pair + $bank % 2) * $pin_channel}]
    set y [expr {$array_y0 + $slice * ($slice_h + $stack_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$bank % 2 ? "R0" : "MY"}]
}

# west column: bucket table between the two link macros, pins west
# toward the lookup and page logic
set west_x [expr {$array_x0 - $side_gap - $table_w}]
set table  [macros_of fakeram_256x128 {^u_lookup\.}]
lassign [macros_of fakeram7_256x32 {^u_pages\.}] link0 link1
place_macro -macro_name $link0 -location [list [expr {$west_x + $table_w - $small_w}] $array_y0] -orientation R0
place_macro -macro_name $table -location [list $west_x [expr {$array_y0 + $small_h + $stack_gap}]] -orientation R0
place_macro -macro_name $link1 -location [list [expr {$west_x + $table_w - $small_w}] [expr {$array_y0 + $small_h + $table_h + 2 * $stack_gap}]] -orientation R0

# east column: descriptor macros and the hold queue, pins east
# toward the scoreboards and the failover logic
set east_x [expr {$array_x1 + $side_gap}]
set east_column [concat [macros_of fakeram7_256x32 {^u_scoreboard\.}] [macros_of fakeram7_256x32 {^u_failover\.}]]
set east_h [expr {[llength $east_column] * ($small_h + $stack_gap) - $stack_gap}]
set east_y [snap [expr {($core_y0 + $core_y1 - $east_h) / 2.0}] $row_height]
foreach name $east_column {
    place_macro -macro_name $name -location [list $east_x $east_y] -orientation MY
    set east_y [expr {$east_y + $small_h + $stack_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "floorplan: macro [$inst getName] has no place"
    }
}

# ==============================================================
# Macro pins on the M4 tracks
# ==============================================================

source flow/fru/macro_tracks.tcl

# ==============================================================
# Rows and taps
# ==============================================================

lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ==============================================================
# Telemetry stages
# ==============================================================

# Stage one stands in the south band and stage two in the north
# band, under the span of the telemetry pins. Each bit of stage one
# drives the wire across the array through a strong buffer.
set tel_span [expr {$telemetry_bits * $telemetry_pitch}]
set tel_x0 [snap [expr {($array_x0 + $array_x1 - $tel_span) / 2.0}] $site_width]
set tel_x1 [expr {$tel_x0 + $tel_span}]

proc fence {name box members} {
    set block [ord::get_db_block]
    global dbu
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    foreach inst $members { $region addInst $inst }
    puts "floorplan: fence $name holds [llength $members] cells"
}

set south_stage {}
set north_stage {}
foreach inst [$block getInsts] {
    if {[regexp {^u_telemetry\.south_stage\\?\[\d+} [$inst getName]]} { lappend south_stage $inst }
    if {[regexp {^u_telemetry\.north_stage\\?\[\d+} [$inst getName]]} { lappend north_stage $inst }
}

set drive_master [[ord::get_db] findMaster $telemetry_buffer]
foreach inst $north_stage {
    regexp {\[(\d+)\\?\]} [$inst getName] -> bit
    set load  [$inst findITerm D]
    set net   [$load getNet]
    set drive [odb::dbInst_create $block $drive_master "u_telemetry.cross_drive_$bit"]
    set cross [odb::dbNet_create $block "u_telemetry.cross_$bit"]
    $load disconnect
    $load connect $cross
    [$drive findITerm A] connect $net
    [$drive findITerm Y] connect $cross
    $drive setDoNotTouch 1
    $cross setDoNotTouch 1
    lappend south_stage $drive
}

# The placer keeps other cells out of a fence, so each is a strip
# along its edge, just deep enough for its stage at half density.
fence telemetry_south [list $tel_x0 $core_y0 $tel_x1 [expr {$core_y0 + $telemetry_depth}]] $south_stage
fence telemetry_north [list $tel_x0 [expr {$core_y1 - $telemetry_depth}] $tel_x1 $core_y1] $north_stage

# ==============================================================
# Pins and power grid
# ==============================================================

if {[info exists ::env(FLOW_PIN_SOURCE)] && $::env(FLOW_PIN_SOURCE) ne ""} {
    source flow/fru/pins_copy.tcl
} else {
    source flow/fru/pins.tcl
}

# A level may stand the egress output buffer's registers in a strip
# along the east edge in front of the eg_* pins, so that the paths from
# eg_ready to the read pointers and from the pointers to the pins stay
# short. Their inputs come from inside the block with a whole cycle. A
# column between the strip and the edge is left to the port buffers.
if {[info exists egress_output_depth]} {
    set pin_ys {}
    foreach bterm [$block getBTerms] {
        if {[string match eg_* [$bterm getName]]} {
            lappend pin_ys [[$bterm getBBox] yMin] [[$bterm getBBox] yMax]
        }
    }
    set out_y0 [snap [expr {[tcl::mathfunc::min {*}$pin_ys] / double($dbu) - $egress_output_margin}] $row_height]
    set out_y1 [snap [expr {[tcl::mathfunc::max {*}$pin_ys] / double($dbu) + $egress_output_margin}] $row_height]
    set out_x1 [snap [expr {$core_x1 - $egress_output_gap}] $site_width]
    set out_x0 [snap [expr {$out_x1 - $egress_output_depth}] $site_width]
    set output_buffer {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_egress\.(g_out|out_read|out_count|out_write)} [$inst getName]]} { lappend output_buffer $inst }
    }
    fence egress_output [list $out_x0 $out_y0 $out_x1 $out_y1] $output_buffer
}

source flow/fru/pdn.tcl

save_stage floorplan
