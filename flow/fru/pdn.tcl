# ==============================================================
# pdn.tcl
# Power grid of the FRU, M1 rails to M9 pins
# ==============================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
# Core grid
# ==============================================================

# The block's supply pins are its M9 straps, where the chip's grid
# lands on it.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_width M5] -spacing 0.072 -pitch [dict get $strap_pitch M5] -offset 0.300
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_width M6] -spacing 0.096 -pitch [dict get $strap_pitch M6] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [dict get $strap_width M7] -spacing 0.128 -pitch [dict get $strap_pitch M7] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width [dict get $strap_width M8] -spacing 1.0   -pitch [dict get $strap_pitch M8] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width [dict get $strap_width M9] -spacing 1.0   -pitch [dict get $strap_pitch M9] -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays between M6 and M7, and M8 and M9, break the
# kit's cut spacing rules; the pitch spreads the cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================
# Macro grid
# ==============================================================

# The core's M5 and M6 straps pass over the SRAMs; extra M5 straps
# between them reach the SRAMs' M4 supply pins, which run
# horizontally over the whole macro.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
