# ==============================================================
# fru_lp.toml
# Sign-off configuration of the FRU with gated SRAM clocks
# ==============================================================

include  = ["signoff/fru.limits.toml"]
design   = "lp/design.json"
patience = 3.0

# clk_axi is divided from the source of clk outside the block and rises
# with every other clk edge
related_clocks = [["clk", "clk_axi"]]

[vars]
layout = "build/lp"

[files]
synth = "$layout/synth/fru.v"
def   = "$layout/final/fru.def"
gds   = "$layout/final/fru.gds"

# --------------------------------------------------------------
# Against the prefetch database
# --------------------------------------------------------------

# A drop-in replacement at the top: the prefetch database's ports, pin
# shapes, pin order and outline. Cells and wires are implemented again.
[frozen]
start = "build/eco2/final/fru.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

# The scan enable is timed in the functional mode against its budget.
[[mode]]
name = "func"
sdc  = ["constraints/fru_lp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fru_shift.sdc"]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# The bucket table takes the bench's own model, which lets the parity
# tests flip a bit of a stored entry.
[[macro]]
name  = "fakeram_256x128"
model = ["build/lp/src/tb/fru_table_model.sv"]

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
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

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
# Goals of the plan
# --------------------------------------------------------------

# Specification section 14.6 estimates 206.2 mW and 6.91 mV on the
# worse rail from the workload's SRAM accesses. The power goal is that
# estimate with a 10% margin, below the release's 260 mW; the drop goal
# is the block's share of the limit (section 10).
[[goal]]
figure = "power_mw"
max    = 227.0

[[goal]]
figure = "ir_drop_mv"
max    = 11.67
