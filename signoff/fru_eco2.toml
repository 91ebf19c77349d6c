# ==============================================================
# fru_eco2.toml
# Sign-off configuration of the FRU after the prefetch ECO
# ==============================================================

include  = ["signoff/fru.limits.toml"]
design   = "eco/prefetch.json"
patience = 3.0

# clk_axi is divided from the source of clk outside the block and rises
# with every other clk edge
related_clocks = [["clk", "clk_axi"]]

[vars]
layout = "build/eco2"

[files]
synth = "$layout/synth/fru.v"
def   = "$layout/final/fru.def"
gds   = "$layout/final/fru.gds"

# --------------------------------------------------------------
# Against the parity database
# --------------------------------------------------------------

# A metal-only change: every cell of the parity database, fill and
# spares included, stays where it is with its master.
[frozen]
start = "build/eco/final/fru.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fru_shift.sdc"]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# The bucket table takes the testbench's own model, which lets the parity
# tests flip a bit of a stored entry.
[[macro]]
name  = "fakeram_256x128"
model = ["build/eco2/src/tb/fru_table_model.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement; the parity ECO's new registers join the chain next to a register of their clock"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from the clk_axi tree to the clk tree"

[[allow]]
what   = "unread_input"
names  = ["axi_arprot", "axi_awprot", "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "AXI4-Lite inputs that the register map leaves unused: no protection check, word addresses only, and no register field above bit 23"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# --------------------------------------------------------------
# Goals of the ECO against the parity database
# --------------------------------------------------------------

# The parity database signed off with 95,552 placed cells and 23,356
# registers (run signoff-eco5). The prefetch check is planned as a
# metal-only change on spare cells, so it adds neither.
[[goal]]
figure = "eco2_cells_added"
value  = "placed_cells - 95552"
max    = 0

[[goal]]
figure = "eco2_registers_added"
value  = "registers - 23356"
max    = 0
