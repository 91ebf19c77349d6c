# ==============================================================
# views.tcl
# Hand-off views of the routed FRU, one corner a session
# ==============================================================
# VIEW_CORNER names the corner: ss or ff.

source flow/common.tcl
source flow/fru/setup.tcl

# the views carry the constraints alone, without the flow's margins
unset sram_hold_uncertainty

# One corner a session: with several loaded, a written timing model
# takes the slow corner's clock-to-output at the fast corner too.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
open_stage eco [list $corner]
set_propagated_clock [all_clocks]

set final $build_dir/final
file mkdir $final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.$corner.spef
write_timing_model -library_name ${design}_$corner $final/$design.$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $final/$design.lef
    write_verilog $final/$design.v
    write_sdc -no_timestamp $final/$design.sdc
}
