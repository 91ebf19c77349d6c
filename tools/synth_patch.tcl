# ==============================================================
# synth_patch.tcl
# Synthesis of an ECO patch onto spare-cell functions
# ==============================================================
# gatesyn tools/synth_patch.tcl OUT_DIR TOP CELLS SDC FILES..

lassign $argv out_dir top cells sdc
set files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# --------------------------------------------------------------
# Libraries: the spare cells' masters only
# --------------------------------------------------------------

foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_*]
}
set_dont_use {*}
# the mapper needs a buffer to exist; the ECO stops if one is used
unset_dont_use [concat $cells BUFx2_ASAP7_75t_L]
set_port_buffer -none

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

read_slang -top $top {*}$files
link_design $top
read_sdc $sdc
synthesize -effort high
write_netlist -flat $out_dir/patch.v
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 3 > $out_dir/timing.rpt
