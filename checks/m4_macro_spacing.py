# ==============================================================
# m4_macro_spacing.py
# M4 end-to-end spacing of the layout, apart from the SRAMs' own
# ==============================================================
# klayout -b -r checks/m4_macro_spacing.py -rd def=FILE [-rd bad=1]
#
# Sign-off's deck runs on a fifth of the die. This check measures its
# M4 end-to-end rule on the whole routed DEF, read with every macro as
# its LEF abstract. The kit's SRAM abstracts place some signal pins
# 24 nm from their own supply stripes, under the rule's 40 nm, so the
# rule is measured twice: on all M4 shapes, and on the SRAM cells'
# shapes alone. A marker that the first has and the second lacks
# involves a shape of the design, and fails the check.

import os
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
lefs = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x64.lef",
        "lef/fakeram_256x128.lef", "lef/fakeram7_256x32.lef"]

SPACE_UM = 0.040
M4_LAYERS = [(40, 0), (40, 251)]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
dbu = layout.dbu


def m4_region(cell_filter):
    region = pya.Region()
    for number, datatype in M4_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            owner = shapes.cell().name
            if cell_filter(owner):
                region.insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()
    return region.merged()


def end_to_end(region):
    # horizontal spacing: facing vertical edges, as the rule measures it
    pairs = region.space_check(round(SPACE_UM / dbu), False, pya.Metrics.Projection)
    return pairs.edges().with_angle(90, False)


def is_sram(name):
    return name.startswith("fakeram")


whole = m4_region(lambda name: True)

# a bad input: two wire ends 24 nm apart on one M4 track beside the
# bucket table, in the design's own cell
if globals().get("bad", "0") == "1":
    table = [inst for inst in top.each_inst() if inst.cell.name == "fakeram_256x128"][0]
    x = table.dbbox().left - 1.0
    y = table.dbbox().bottom + 0.060
    for x0, x1 in ((x - 0.3, x), (x + 0.024, x + 0.3)):
        whole.insert(pya.Box(round(x0 / dbu), round((y - 0.012) / dbu), round(x1 / dbu), round((y + 0.012) / dbu)))
    whole.merge()

srams = m4_region(is_sram)
markers = end_to_end(whole)
sram_markers = end_to_end(srams)
design_markers = markers - sram_markers

print(f"m4 spacing: {markers.size()} marker edges on the die, {sram_markers.size()} between shapes of the SRAM abstracts alone")
for edge in list(design_markers.each())[:20]:
    box = edge.bbox()
    print(f"m4 spacing: design marker at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
if design_markers.size() > 0:
    print(f"m4 spacing: FAIL, {design_markers.size()} marker edges involve shapes of the design")
    sys.exit(1)
if markers.size() == 0 and sram_markers.size() == 0:
    print("m4 spacing: no M4 shapes were measured")
    sys.exit(1)
print("m4 spacing: pass, every marker edge lies between shapes of one SRAM abstract")
