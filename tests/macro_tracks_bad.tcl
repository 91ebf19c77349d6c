# ==============================================================
# macro_tracks_bad.tcl
# Bucket table moved one row up, off the M4 tracks
# ==============================================================

read_db build/fru/floorplan/fru.odb
set block [ord::get_db_block]
set table [$block findInst u_lookup.u_table.u_macro]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setLocation $x [expr {$y + 270}]
source flow/fru/macro_tracks.tcl
