# ==============================================================
# macro_tracks.tcl
# Stops when a macro pin lies off the M4 tracks
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A pin whose centre is off the M4 tracks is reached by an off-track
# jog, so the floorplan stops on the first one.
set m4 [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set pins_checked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                if {($centre - $track_origin) % $track_step != 0} {
                    error "macro tracks: pin [$mterm getName] of [$inst getName] lies off the M4 tracks at y [expr {$centre / double($dbu)}]"
                }
                incr pins_checked
            }
        }
    }
}
puts "macro tracks: $pins_checked macro pins on M4, every one on a track"
