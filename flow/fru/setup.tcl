# ==============================================================
# setup.tcl
# Block settings of the FRU, by stage
# ==============================================================

set design     fru
# build folder: build/fru, or a derivative level's, given by make
set build_dir  [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/fru"}]
set netlist    $build_dir/synth/$design.v
# functional constraints: constraints/fru_func.sdc, or a derivative
# level's, given by make
set sdc_file   [expr {[info exists ::env(FLOW_FUNC_SDC)] ? $::env(FLOW_FUNC_SDC) : "constraints/fru_func.sdc"}]
set shift_sdc  constraints/fru_shift.sdc
set macros     {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

# ==============================================================
# Floorplan
# ==============================================================

set utilization   0.62
set aspect        {4 3}

# outline frozen at the RTL freeze, from the formula at 62%
set frozen_die    {295.920 221.940}
set core_margin   1.08
set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054

# retention array: 8 bank columns in mirrored pairs, 4 slice rows
set bank_columns  8
set slice_rows    4
set pin_channel   15.12
set macro_halo    {1.08 1.08}

# Stacked SRAMs stand apart by this much: abutted, the clock pin at
# the top of one breaks M4 spacing to the macro above.
set stack_gap     1.08

# west and east macro columns stand this far off the array; the
# west region takes this share of the width beside them
set side_gap      2.16
set west_share    0.40

# ==============================================================
# Pins
# ==============================================================

set pin_layer_h   M4
set pin_layer_v   M5
set telemetry_bits 320
set telemetry_pitch 0.576

# telemetry fences along the south and north edges, 16 rows deep
set telemetry_depth 4.32

# ==============================================================
# Power grid
# ==============================================================

# At the workload's 353 mW, straps of M8 and M9 43.2 um apart dropped
# 6.8%, mostly along M8 between its feeds. Both now repeat every
# 10.8 um, and M7, fed every 10.8 um, keeps its 21.6 um pitch.
set rail_width    0.018
set strap_pitch   {M5 5.4  M6 5.4   M7 21.6  M8 10.8 M9 10.8}
set strap_width   {M5 0.12 M6 0.288 M7 0.544 M8 1.6  M9 1.6}

# ==============================================================
# Placement
# ==============================================================

set tap_distance     25
set place_density    0.70
set routing_layers   M2-M7
set clock_layers     M4-M7

# strong driver after telemetry stage one, across the array
set telemetry_buffer BUFx12f_ASAP7_75t_L

# ==============================================================
# Scan
# ==============================================================

set scan_chains      32
# each DFFHQN takes the SDFH of the same drive and Vt
set scan_flop        {^DFFHQN(x[1-3]_ASAP7_75t_S?L)$}
set scan_twin        {SDFH\1}
set lockup_latch     DLLx1_ASAP7_75t_L

# ==============================================================
# Spare cells
# ==============================================================

# Each island holds what the parity change's new logic needs in its
# region, from that logic synthesized alone (691 cells, 48 flops): a
# full adder of its parity trees counts as two XOR2, AND and OR gates
# as NAND2 and NOR2, muxes and AND-OR gates as AO22 and OA21. The east
# island takes the egress steering and the effective spare.
set spare_islands {
    spare_table {XOR2x1_ASAP7_75t_L 8   NAND2x1_ASAP7_75t_L 13 NOR2x1_ASAP7_75t_L 12
                 AO22x1_ASAP7_75t_L 20  OA21x2_ASAP7_75t_L 20  INVx2_ASAP7_75t_L 14  SDFHx1_ASAP7_75t_L 2}
    spare_walk  {XOR2x1_ASAP7_75t_L 140 NAND2x1_ASAP7_75t_L 51 NOR2x1_ASAP7_75t_L 50
                 AO22x1_ASAP7_75t_L 47  OA21x2_ASAP7_75t_L 47  INVx2_ASAP7_75t_L 14  SDFHx1_ASAP7_75t_L 3}
    spare_regs  {XOR2x1_ASAP7_75t_L 2   NAND2x1_ASAP7_75t_L 14 NOR2x1_ASAP7_75t_L 13
                 AO22x1_ASAP7_75t_L 7   OA21x2_ASAP7_75t_L 6   INVx2_ASAP7_75t_L 18  SDFHx1_ASAP7_75t_L 10}
    spare_east  {XOR2x1_ASAP7_75t_L 2   NAND2x1_ASAP7_75t_L 32 NOR2x1_ASAP7_75t_L 31
                 AO22x1_ASAP7_75t_L 43  OA21x2_ASAP7_75t_L 42  INVx2_ASAP7_75t_L 55  SDFHx1_ASAP7_75t_L 35}
}

# ==============================================================
# Clock trees
# ==============================================================

set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 40
set clock_delay_cell       BUFx4f_ASAP7_75t_L
set sram_clock_buffer      BUFx6f_ASAP7_75t_L

# Gates with late enables are copied for groups of nearby sinks, each
# given here, so that a copy drives its registers through fewer buffer
# levels and is clocked that much later. The head register's gate takes
# the FIFO pop, and the ingress gates take in_valid, whose budget leaves
# 380 ps. Groups of 10 at the ingress put 48 enables on in_valid, which
# lost more than the copies gained.
set clock_gate_copies {
    u_egress.u_head_gate.u_icg     32
    u_ingress.u_s1_gate.u_icg      32
    u_ingress.u_tuple_gate.u_icg   32
}
set clock_balance_step     10
set hold_margin            0

# On the trees' estimated wires the port inputs read 15 to 45 ps more
# hold miss than on the routed extraction, so hold repair there stops
# 15 ps short, and global routing's repair takes the rest.
set tree_hold_margin       -15

# The SRAMs' data inputs read about 14 ps less hold slack at sign-off
# than on the estimated wires of the flow, so in the flow alone their
# clock pins carry 15 ps of hold uncertainty over the constraints' 8.
set sram_hold_uncertainty  23

# Hold buffers are weak: limits keep a margin after hold repair.
set slew_margin            10
set cap_margin             10

# Hold repair uses the ordinary buffers. The kit's hold buffers pad
# two to three times more at SS than at FF, and on the telemetry
# inputs four of them took 160 ps of setup for 30 ps of hold.

# Setup repair before routing keeps the netlist's logic and the order
# of its pins.
set repair_keep_logic      1

# ==============================================================
# Routing
# ==============================================================

set route_adjustment       0.25

# ==============================================================
# Routed repair
# ==============================================================

set routed_setup_margin    5
set routed_hold_margin     5

# ==============================================================
# Derivative level
# ==============================================================

# A level built in a folder of its own may change the settings above
# in flow/fru/level_FOLDER.tcl.
set level_settings flow/fru/level_[file tail $build_dir].tcl
if {[file exists $level_settings]} { source $level_settings }
