# ==============================================================
# fru.limits.toml
# Sign-off limits of the FRU specification
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# IR-drop power of each macro instance, in mW (estimates)
[power.macro_mw]
fakeram_256x64  = 3.5
fakeram7_256x32 = 2.0
fakeram_256x128 = 6.0

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.640
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk_axi"]
modes          = ["func"]
period_ns      = 1.280
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# --------------------------------------------------------------
# Port budgets, functional mode
# --------------------------------------------------------------

[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.260]
output_ns = [0.0, 0.260]

[[timing.port]]
name      = ["eg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name     = ["msg_*"]
modes    = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name      = ["tel_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["irq"]
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name     = ["rst_axi_n"]
modes    = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.064]
output_ns = [0.0, 0.064]

# --------------------------------------------------------------
# Port budgets, scan shift mode
# --------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# --------------------------------------------------------------
# Drivers and loads, every mode
# --------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# --------------------------------------------------------------
# Goals from the bench's sustained workload
# --------------------------------------------------------------

[[goal]]
figure = "bench_throughput_pct"
min    = 100.0

[[goal]]
figure = "bench_latency_cycles"
max    = 8

# --------------------------------------------------------------
# Outline, fixed at RTL freeze
# --------------------------------------------------------------

# 295.920 x 221.940 um: 4:3 at 62% starting utilization of the
# frozen netlist; the parity change keeps it
[[goal]]
figure = "die_area_um2"
min    = 65676.0
max    = 65677.0
