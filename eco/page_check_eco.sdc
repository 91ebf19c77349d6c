# ==============================================================
# page_check_eco.sdc
# Timing budget of the page check patch
# ==============================================================

# The patch is timed as a block between register outputs and the
# pages_room load ahead of the in_ready register, with the wire to
# and from the spare island counted into the input and output delays.
create_clock -name clk -period 640

# registers of fru_pages, about 100 um from the island, launched
# about 50 ps after the in_ready register's clock
set_input_delay 300 -clock clk [get_ports {pages_room_n prefetch_*}]

# registers of fru_ingress, about 50 um from the island
set_input_delay 200 -clock clk [get_ports {stage_* ready_n in_packet_n beat_count_n*}]

# the wire back, three gates ahead of the in_ready register and its setup
set_output_delay 220 -clock clk [get_ports start_room_n]
set_load 15 [get_ports start_room_n]
