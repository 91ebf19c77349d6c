# ==============================================================
# common.tcl
# Kit, libraries and corners for every block
# ==============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count 8

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set vts {LVT SLVT}
set corner_tags {ss SS ff FF}
set cell_libs {}
foreach {corner tag} $corner_tags {
    foreach vt $vts {
        dict lappend cell_libs $corner \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
}

# --------------------------------------------------------------
# Cells kept out of repair and trees
# --------------------------------------------------------------

# The kit's fractional-drive cells crowd the pin tracks.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* ICG*}

set tap_cell    TAPCELL_ASAP7_75t_L
set tie_low     {TIELOx1_ASAP7_75t_L L}
set tie_high    {TIEHIx1_ASAP7_75t_L H}
# fillers of both flavours, so each gap takes the implant of its neighbours
set fill_cells  {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# --------------------------------------------------------------
# Session procedures
# --------------------------------------------------------------

# Slow corner for setup, fast corner for hold. The SRAMs have one
# typical view, which serves both corners under their own derate;
# the second corner reads a copy under another library name, since
# a library name may be read only once.
proc read_libraries {macros {corners {}}} {
    global cell_libs lib_dir build_dir
    if {![llength $corners]} { set corners [dict keys $cell_libs] }
    define_corners {*}$corners
    file mkdir $build_dir/views
    foreach corner $corners {
        set files [dict get $cell_libs $corner]
        foreach file $files { read_liberty -corner $corner $file }
        foreach macro $macros {
            set copy $build_dir/views/${macro}_$corner.lib
            if {![file exists $copy]} {
                set in [open $lib_dir/$macro.lib]
                set text [read $in]
                close $in
                regsub {library\s*\(\s*\w+\s*\)} $text "library (${macro}_$corner)" text
                set out [open $copy w]
                puts -nonewline $out $text
                close $out
            }
            read_liberty -corner $corner $copy
        }
    }
}

proc read_constraints {} {
    global sdc_file platform sram_hold_uncertainty
    read_sdc $sdc_file
    source $platform/setRC.tcl
    if {[info exists sram_hold_uncertainty]} {
        set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
        set_clock_uncertainty -hold $sram_hold_uncertainty $pins
    }
}

# Opens the database that an earlier stage wrote.
proc open_stage {stage {corners {}}} {
    global build_dir design macros
    read_libraries $macros $corners
    read_db $build_dir/$stage/$design.odb
    read_constraints
}

proc save_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db      $build_dir/$stage/$design.odb
    write_def     $build_dir/$stage/$design.def
    write_verilog $build_dir/$stage/$design.v
}
