# ==============================================================
# pins_copy.tcl
# Pin shapes copied from the DEF of an earlier level
# ==============================================================
# Sourced by floorplan.tcl in place of pins.tcl where make names a pin
# source: every signal pin takes the layer and rectangle that it has in
# that DEF, so a derivative keeps the pins and pin order of the level
# that it replaces. A pin that is missing there, or placed in another
# orientation than N, stops the floorplan.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set stream [open $::env(FLOW_PIN_SOURCE)]
set text [read $stream]
close $stream
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> source_dbu] ||
    ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins_copy: no units or pins in $::env(FLOW_PIN_SOURCE)"
}

# name, layer, rectangle and origin of each signal pin
set shapes {}
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    set number {(-?\d+)}
    if {![regexp "^\\s*- (\\S+) .*\\+ LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)\\s+\\+ (PLACED|FIXED) \\( $number $number \\) (\\S+) ;" \
              [string trim $entry] -> name layer x1 y1 x2 y2 status x y orient]} {
        error "pins_copy: unread pin entry: [string trim $entry]"
    }
    if {$orient ne "N"} { error "pins_copy: pin $name is placed $orient, not N" }
    dict set shapes $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
}

set copied 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $shapes $name]} { error "pins_copy: pin $name is not in $::env(FLOW_PIN_SOURCE)" }
    lassign [dict get $shapes $name] layer x1 y1 x2 y2 status
    set scale [expr {double($dbu) / $source_dbu}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] \
        [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
    # the database's FIRM is DEF's FIXED
    $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr copied
}
puts "floorplan: $copied pins copied from $::env(FLOW_PIN_SOURCE)"
