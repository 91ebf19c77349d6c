# ==============================================================
# fru_lp_func.sdc
# Functional mode constraints of the FRU, scan enable timed
# ==============================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ==============================================================
# Clocks
# ==============================================================

# core clock, 1.5625 GHz
create_clock -name clk -period 640 -waveform {0 320} [get_ports clk]

# register clock, divided outside the block: its rising edges fall
# on every second clk edge, so both clocks are timed together
create_clock -name clk_axi -period 1280 -waveform {0 640} [get_ports clk_axi]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================
# Derates
# ==============================================================

# on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs ship a typical view only, so their own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

# ==============================================================
# Mode
# ==============================================================

# The scan enable is not held here. Its paths to the scan flops and
# clock gates are timed against its 64 ps budget below, which bounds
# the tree's insertion delay at the switch between shift and capture,
# and the scan paths of the chains are timed at this mode's clocks too.

# ==============================================================
# Drivers and loads
# ==============================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==============================================================
# clk interfaces
# ==============================================================

set core [at_mean_arrival clk]

# ingress stream, west
set ingress_inputs [get_ports {in_valid in_data[*] in_keep[*] in_last in_tuple[*]}]
set_input_delay  {*}$core -max 260 $ingress_inputs
set_input_delay  {*}$core -min 0   $ingress_inputs
set_output_delay {*}$core -max 260 [get_ports in_ready]
set_output_delay {*}$core -min 0   [get_ports in_ready]

# egress stream, east
set egress_outputs [get_ports {eg_valid eg_data[*] eg_keep[*] eg_last eg_engine[*] eg_seq[*] eg_replay}]
set_output_delay {*}$core -max 330 $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs
set_input_delay  {*}$core -max 330 [get_ports eg_ready]
set_input_delay  {*}$core -min 0   [get_ports eg_ready]

# acknowledgment and heartbeat channels, east
set_input_delay  {*}$core -max 320 [get_ports {msg_ch0[*] msg_ch1[*]}]
set_input_delay  {*}$core -min 0   [get_ports {msg_ch0[*] msg_ch1[*]}]

# telemetry through-bus, south in and north out
set_input_delay  {*}$core -max 320 [get_ports {tel_s_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {tel_s_in[*]}]
set_output_delay {*}$core -max 320 [get_ports {tel_n_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {tel_n_out[*]}]

# core reset
set_input_delay  {*}$core -max 320 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# scan ports
set_input_delay  {*}$core -max 64 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0  [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 64 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0  [get_ports {scan_out[*]}]

# ==============================================================
# clk_axi interfaces
# ==============================================================

set register [at_mean_arrival clk_axi]

# AXI4-Lite slave and interrupt, north
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay  {*}$register -max 600 $axi_inputs
set_input_delay  {*}$register -min 0   $axi_inputs
set_output_delay {*}$register -max 600 $axi_outputs
set_output_delay {*}$register -min 0   $axi_outputs

# register reset
set_input_delay  {*}$register -max 640 [get_ports rst_axi_n]
set_input_delay  {*}$register -min 0   [get_ports rst_axi_n]
