# ==============================================================
# picture.py
# Layout picture of a stage's DEF, drawn by KLayout
# ==============================================================
# klayout -zz -r flow/picture.py -rd def=IN.def -rd png=OUT.png

import os
import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef",
        "fakeram_256x128.lef", "fakeram7_256x32.lef"]

config = pya.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
options = pya.LoadLayoutOptions()
options.lefdef_config = config
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# boxes of macros and cells, fences and pins, one layer each
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layer = {name: picture.layer(number, 0) for number, name in
         enumerate(["die", "cell", "macro", "fence", "pin"], 1)}
die = top.bbox()
canvas.shapes(layer["die"]).insert(pya.Path([die.p1, pya.Point(die.left, die.top), die.p2,
                                              pya.Point(die.right, die.bottom), die.p1], 600))
# cell sizes from the LEF views
sizes = {}
for name in lefs[1:]:
    master = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# fillers and taps left out, so that the density of the logic shows
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[name]
    kind = "macro" if name.startswith("fakeram") else "cell"
    outline = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    canvas.shapes(layer[kind]).insert(outline.to_itype(picture.dbu))
for name in ["REGIONS"]:
    index = source.find_layer(pya.LayerInfo(name))
    if index is not None:
        canvas.shapes(layer["fence"]).insert(top.shapes(index))
for name in ["M4.PIN", "M5.PIN"]:
    index = source.find_layer(pya.LayerInfo(name))
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(layer["pin"]).insert(shape.bbox().enlarged(400, 400))

view = pya.LayoutView()
view.show_layout(picture, False)
styles = {"die": (0x404040, 0), "cell": (0x8fa8c8, 0), "macro": (0xe08020, 0),
          "fence": (0x108010, 1), "pin": (0xc02020, 0)}
for name, (colour, hollow) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(layer).index(name) + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if hollow else 0
    props.transparent = False
    props.visible = True
    props.width = 2 if name == "fence" else 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 800, 600)
