"""Placed layout picture: cells by kind, spare cells, macros and pins, drawn from a DEF."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"
source = db.Layout()
source.read(definition, options)
top = source.top_cell()

# Kinds of cell, first match wins; spare cells go by instance name
spare_color = 0xd030d0
kinds = [
    ("macro", re.compile(r"^fake"), 0xc8c8c8),
    ("flop", re.compile(r"^(SDF|DFF|ICG|DLL|DHL)"), 0x2060c0),
    ("buffer", re.compile(r"^(BUF|INV|HB|CKINV)"), 0xe08020),
    ("tap", re.compile(r"^(TAPCELL|FILL|DECAP|VIA)"), None),
    ("logic", re.compile(r""), 0x40a040),
]

picture_layout = db.Layout()
picture_layout.dbu = source.dbu
canvas = picture_layout.create_cell("placed")
numbers = {name: index + 1 for index, (name, _, _) in enumerate(kinds)}
numbers["spare"] = 19
numbers["pin"] = 20
numbers["edge"] = 21
layers = {name: picture_layout.layer(number, 0) for name, number in numbers.items()}
pin_layer = layers["pin"]
edge_layer = layers["edge"]

for instance in top.each_inst():
    name = instance.cell.name
    if str(instance.property("name") or "").startswith("spare_"):
        canvas.shapes(layers["spare"]).insert(instance.bbox())
        continue
    for kind, pattern, _ in kinds:
        if pattern.search(name):
            canvas.shapes(layers[kind]).insert(instance.bbox())
            break
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if info.name in ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
        for shape in top.shapes(layer_index).each():
            canvas.shapes(pin_layer).insert(shape.bbox().enlarged(300, 300))
canvas.shapes(edge_layer).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture_layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
styles = [(name, color) for name, _, color in kinds if color is not None]
styles += [("spare", spare_color), ("pin", 0xc02020), ("edge", 0x000000)]
for name, color in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "edge" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 615)
