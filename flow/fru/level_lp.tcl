# ==============================================================
# level_lp.tcl
# Settings of the derivative with gated SRAM clocks
# ==============================================================

# ==============================================================
# Floorplan
# ==============================================================

# At 32 engines the egress output buffer's 630 registers spread over
# 120 x 130 um west of the eg_* pins, and the routed layout missed setup
# at SS by 4.3 ps at eg_data outputs: the read pointer copies, clocked
# 80 ps after the registers' mean to favour their input from eg_ready,
# drove the port muxes through four repeaters to the pins. A strip of
# 12 um, 4 um in from the east edge, over the pins' span and 3 um
# beyond it, holds them at about 30% density, and the 4 um column
# holds the 304 port buffers.
set egress_output_depth  12.0
set egress_output_gap    4.0
set egress_output_margin 3.0

# ==============================================================
# Clock trees
# ==============================================================

# The first layout missed setup at SS by 8.5 ps on the routed extraction
# from in_valid to the four copies of the tuple gate, of 26 registers
# each. Groups of 12 give 16 copies of 6 or 7 registers, for 12 more
# enables on in_valid, and gained about 5 ps on those enables.
set clock_gate_copies {
    u_egress.u_head_gate.u_icg     32
    u_ingress.u_s1_gate.u_icg      32
    u_ingress.u_tuple_gate.u_icg   12
}

# Each SRAM's clock gate hangs on the net that feeds the nearest leaf of
# the register tree that is not behind a gate. Nearly every register of
# this level is behind a clock gate, so such leaves are few, and a net
# that takes many gates is slow and clocks its leaves' registers late
# against the port skew limit of 32 ps. A net takes two gates at most,
# and each buffer whose net takes any is sized up while its slew at SS
# is over 50 ps.
set sram_gates_per_net  2
set sram_gate_feed_slew 50.0

# ==============================================================
# Telemetry crossing
# ==============================================================

# In the first layout with the egress fence, bit 288 of the telemetry
# bus's crossing, routed on M5 with short pieces on M4 over bank 7,
# reached its north stage with 325.4 ps of slew at SS against the limit
# of 320 ps. Routed at double width, the crossing nets took longer
# detours there (three to eleven pins over, up to 488 ps). A BUFx16f in
# place of the BUFx12f drives each crossing instead.
set telemetry_buffer BUFx16f_ASAP7_75t_L

# ==============================================================
# Repair
# ==============================================================

# With the netlist's logic and pin order kept, setup repair left in_valid
# entering the gate enables and in_ready's next value through two AND
# gates in series, and the routed layout missed setup at SS by 7.3 ps
# on the routed extraction. Pin swaps and rebuilt cones met it with
# 6.1 ps to spare.
set repair_keep_logic 0

# ==============================================================
# Routed repair
# ==============================================================

# The repair counted the port budgets from the register that the
# routed database's stage parasitics gave, and read 4.8 ps of setup
# miss where sign-off reads 10.4 ps on the same paths.
set routed_budgets_on_extraction 1

# With the base's pins, the repair's own extraction, which prices most
# nets by estimate, read setup met where the extraction read back read
# 8.7 ps short at the eg_keep outputs. Every net is priced exactly.
set routed_extract_args -exact

# Priced exactly, the repair still read the eg_keep outputs' required
# time up to 22 ps later than the extraction read back does (629.99
# against 607.93 ps at eg_keep[26]), and left them 5.7 ps short. It aims
# 20 ps above zero, which met them with 7.0 ps to spare.
set routed_setup_margin 20
