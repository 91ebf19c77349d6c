# ==============================================================
# pins.tcl
# Pin placement of the FRU by edge and interface
# ==============================================================
# Sourced by floorplan.tcl, which sets the array and telemetry span.

proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# ==============================================================
# Telemetry, south in and north out
# ==============================================================

# Bit i of both buses stands at the same x, in bit order from the
# west, on every twelfth M5 track over the array.
set m5_offset 0.012
set m5_pitch  0.048
set tel_base [expr {$m5_offset + round(($tel_x0 + $telemetry_pitch / 2.0 - $m5_offset) / $m5_pitch) * $m5_pitch}]
for {set bit 0} {$bit < $telemetry_bits} {incr bit} {
    set x [expr {$tel_base + $bit * $telemetry_pitch}]
    place_pin -pin_name "tel_s_in\[$bit\]"  -layer $pin_layer_v -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "tel_n_out\[$bit\]" -layer $pin_layer_v -location [list $x $die_h] -force_to_die_boundary
}

# ==============================================================
# West: ingress
# ==============================================================

foreach bus {in_tuple in_data in_keep} {
    set_io_pin_constraint -pin_names [ports_like "^${bus}\\\["] -region left:* -group -order
}
set_io_pin_constraint -pin_names {in_valid in_last in_ready} -region left:* -group

# ==============================================================
# East: egress and messages
# ==============================================================

foreach bus {eg_data eg_keep eg_engine eg_seq msg_ch0 msg_ch1} {
    set_io_pin_constraint -pin_names [ports_like "^${bus}\\\["] -region right:* -group -order
}
set_io_pin_constraint -pin_names {eg_valid eg_ready eg_last eg_replay} -region right:* -group

# ==============================================================
# North: clocks, resets, registers and scan
# ==============================================================

# clocks and resets just east of the telemetry span, then the
# register interface; scan ports west of the span
set north_east "top:[expr {$tel_x1 + 2.0}]-[expr {$die_w - 2.0}]"
set north_west "top:2.0-[expr {$tel_x0 - 2.0}]"
set_io_pin_constraint -pin_names {clk clk_axi rst_n rst_axi_n} -region "top:[expr {$tel_x1 + 2.0}]-[expr {$tel_x1 + 12.0}]" -group
set_io_pin_constraint -pin_names [concat [ports_like {^axi_}] irq] -region $north_east
set_io_pin_constraint -pin_names [concat scan_en [ports_like {^scan_(in|out)\[}]] -region $north_west

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
    -exclude bottom:* -exclude "top:$tel_x0-$tel_x1" -corner_avoidance 5.0
