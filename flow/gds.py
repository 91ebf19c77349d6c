# ==============================================================
# gds.py
# GDS of a routed DEF, merged with the kit's cell layouts
# ==============================================================
# klayout -zz -r flow/gds.py -rd def=IN.def -rd gds=OUT.gds
#
# The kit's SRAMs have no layout, so their cells stay empty and
# sign-off takes them as black boxes from their LEF. Drawn as their
# abstracts, they would count each signal pin that stands 24 nm from
# the SRAM's own supply stripe as an M4 spacing error of the layout.

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
lefs = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x64.lef",
        "lef/fakeram_256x128.lef", "lef/fakeram7_256x32.lef"]
cell_gds = ["gds/asap7sc7p5t_28_L_220121a.gds", "gds/asap7sc7p5t_28_SL_220121a.gds"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# replace each cell's abstract by its layout
for name in cell_gds:
    library = pya.Layout()
    library.read(os.path.join(platform, name))
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.cell_index() != top.cell_index():
            target.clear()
            target.copy_tree(cell)

# SRAM cells emptied
sram_masters = {"fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"}
srams = [cell for cell in layout.each_cell() if cell.name in sram_masters]
if {cell.name for cell in srams} != sram_masters:
    raise SystemExit(f"gds: SRAM masters found {sorted(cell.name for cell in srams)}, expected {sorted(sram_masters)}")
for cell in srams:
    cell.clear()
print(f"gds: {len(srams)} SRAM masters left as empty cells")

layout.write(globals()["gds"])
print(f"gds: wrote {globals()['gds']}")
