# ==============================================================
# fru_shift.sdc
# Scan shift mode constraints of the FRU
# ==============================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ==============================================================
# Clocks
# ==============================================================

# both clock ports run the 200 MHz shift clock, in phase
create_clock -name clk     -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name clk_axi -period 5000 -waveform {0 2500} [get_ports clk_axi]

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

# Shift mode: the scan enable is held at 1, so every scan flop
# loads its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# ==============================================================
# Drivers and loads
# ==============================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==============================================================
# clk interfaces
# ==============================================================

set core [at_mean_arrival clk]

set core_inputs [get_ports {in_valid in_data[*] in_keep[*] in_last in_tuple[*] eg_ready msg_ch0[*] msg_ch1[*] tel_s_in[*] rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {in_ready eg_valid eg_data[*] eg_keep[*] eg_last eg_engine[*] eg_seq[*] eg_replay tel_n_out[*] scan_out[*]}]
set_input_delay  {*}$core -max 2000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ==============================================================
# clk_axi interfaces
# ==============================================================

set register [at_mean_arrival clk_axi]

set register_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready rst_axi_n}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay  {*}$register -max 2000 $register_inputs
set_input_delay  {*}$register -min 0    $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0    $register_outputs
