# ==============================================================
# synth.tcl
# Synthesis of the FRU at the slow corner
# ==============================================================
# gatesyn tools/synth.tcl OUT_DIR [ENGINES] (RTL copied to OUT_DIR/rtl)

lassign $argv out_dir engines
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count 8

# --------------------------------------------------------------
# Libraries: LVT and SLVT at SS, macros last
# --------------------------------------------------------------

foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# Flops are kept to DFFHQN, whose scan twin SDFH replaces it after
# the floorplan; DFFHQx4 and the set/reset flop have no twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
    SDFH* SDFL* DHL* DLL* ICG*
}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# ENGINES keeps the RTL's default unless one is given
set parameters {}
if {$engines ne ""} { lappend parameters -G ENGINES=$engines }
read_slang -top fru {*}$parameters {*}[lsort [glob $out_dir/rtl/*.v]]
link_design fru
read_sdc -read_dir /opt/signoff constraints/fru_func.sdc

# --------------------------------------------------------------
# Build and write
# --------------------------------------------------------------

synthesize -effort medium
write_netlist -flat $out_dir/fru.v
write_register_record -flat $out_dir/registers.tsv

report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/timing.rpt
report_checks -path_count 3 >> $out_dir/timing.rpt
