# ==============================================================
# eco2_picture.py
# Picture of the prefetch ECO: its spare cells and changed nets
# ==============================================================
# klayout -zz -r flow/eco2_picture.py -rd def=IN.def -rd record=ECO.rpt -rd png=OUT.png
#
# Reads the ECO stage's record for the spare cells used and the nets
# routed again, and draws the window around them: every cell's outline
# (fill and taps left out), the used spare cells filled, and the wires of
# the changed nets by layer. It stops if a listed cell or net is not in
# the DEF, so a stale record cannot give an empty picture.

import os
import re
import sys
import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef",
        "fakeram_256x128.lef", "fakeram7_256x32.lef"]

# Wires are drawn 0.1 um wider a side and spare cells with a ring of
# 0.4 um, or neither would show at this scale.

# the record's lists
spares, nets, section = set(), set(), None
for line in open(globals()["record"]):
    if line.startswith("spare cells used (name"):
        section = spares
        continue
    if line.startswith("nets routed again:"):
        section = nets
        continue
    if not line.startswith("  "):
        section = None
        continue
    if section is not None:
        section.add(line.split()[0].replace("\\", ""))
if not spares or not nets:
    sys.exit("eco2_picture: the record lists no spare cells or nets")

config = pya.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
config.produce_net_names = True
config.net_property_name = "net"
config.produce_special_routing = False
config.instance_property_name = "inst"
options = pya.LoadLayoutOptions()
options.lefdef_config = config
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
metals = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
names = ["macro", "cell", "spare"] + metals
layer = {name: picture.layer(number, 0) for number, name in enumerate(names, 1)}

# wires of the changed nets, from the routing layers
found_nets = set()
window = pya.Box()
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name not in metals:
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is None:
            continue
        net = str(net).replace("\\", "")
        if net in nets:
            found_nets.add(net)
            # widened by 0.1 um a side, so that a wire shows at this scale
            canvas.shapes(layer[info.name]).insert(shape.bbox().enlarged(int(0.1 / source.dbu), int(0.1 / source.dbu)))
            window += shape.bbox()
missing = nets - found_nets
if missing:
    sys.exit(f"eco2_picture: no wires of {sorted(missing)[:5]} in the DEF")

# cell outlines from the LEF views
sizes = {}
for name in lefs[1:]:
    master = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

window = window.enlarged(int(8 / source.dbu), int(8 / source.dbu))
found_spares = set()
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    outline = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans).to_itype(picture.dbu)
    if not outline.overlaps(window):
        continue
    canvas.shapes(layer["macro" if master.startswith("fakeram") else "cell"]).insert(outline)
# spare cells by instance name, which the reader keeps as a property
for instance in top.each_inst():
    name = top.layout().properties(instance.prop_id) if instance.prop_id else []
    name = dict(name).get("inst")
    if name is not None and str(name).replace("\\", "") in spares:
        master = instance.cell.name
        width, height = sizes[master]
        outline = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans).to_itype(picture.dbu)
        # with a ring of 0.4 um, so that each shows at this scale
        canvas.shapes(layer["spare"]).insert(outline.enlarged(int(0.4 / source.dbu), int(0.4 / source.dbu)))
        found_spares.add(str(name).replace("\\", ""))
if found_spares != spares:
    sys.exit(f"eco2_picture: spare cells not found by name: {sorted(spares - found_spares)[:5]}")

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = {"macro": (0xe08020, 1), "cell": (0xb0b8c8, 1), "spare": (0xd02020, 0), "M1": (0x909090, 0), "M2": (0x2060d0, 0),
          "M3": (0x20a040, 0), "M4": (0xe0a000, 0), "M5": (0x9030c0, 0), "M6": (0x00a0a0, 0),
          "M7": (0xe04080, 0)}
for name in names:
    colour, hollow = styles[name]
    props = pya.LayerPropertiesNode()
    props.source = f"{names.index(name) + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if hollow else 0
    props.transparent = False
    props.visible = True
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(window.left * source.dbu, window.bottom * source.dbu,
                       window.right * source.dbu, window.top * source.dbu))
view.save_image(globals()["png"], 1000, 700)
print(f"eco2_picture: {len(found_spares)} spare cells, {len(found_nets)} nets, window "
      f"{window.width() * source.dbu:.1f} x {window.height() * source.dbu:.1f} um")
