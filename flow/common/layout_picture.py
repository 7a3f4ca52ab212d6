"""Draw a block's picture from the boxes that layout_picture.tcl wrote."""
import csv
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0x637939]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
layers = {}
die = None
with open(boxes_file) as handle:
    for row in csv.reader(handle):
        unit, coordinates = row[0], [float(value) for value in row[1:]]
        box = db.DBox(*coordinates)
        if unit == "die":
            die = box
        if unit not in layers:
            layers[unit] = len(layers)
        top.shapes(layout.layer(layers[unit], 0)).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
units = sorted(name for name in layers if name not in ("die", "tap", "pin", "lane"))
order = ["die"] + units + ["lane", "tap", "pin"]
for index, unit in enumerate(name for name in order if name in layers):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[unit]}/0"
    properties.name = unit
    if unit == "die":
        properties.frame_color = 0x000000
        properties.fill_color = 0xffffff
        properties.dither_pattern = 1
    elif unit == "pin":
        properties.frame_color = properties.fill_color = 0x000000
        properties.dither_pattern = 0
    elif unit in ("tap", "lane"):
        properties.frame_color = properties.fill_color = 0xa0a0a0
        properties.dither_pattern = 0
    else:
        colour = colours[units.index(unit) % len(colours)]
        properties.frame_color = properties.fill_color = colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(die.enlarged(2, 2))
height = int(width * die.height() / die.width())
view.save_image(image_file, width, height)
print("units:", ", ".join(f"{unit} #{colours[units.index(unit) % len(colours)]:06x}" for unit in units))
