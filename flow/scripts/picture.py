import os
import re

import pya

reports = os.path.join(build, "reports")

# KINDS AND COLOURS
kinds = {
    "die": (0x000000, False),
    "notch": (0xbbbbbb, True),
    "halo": (0xffd0a0, True),
    "sram": (0x5a6b8c, True),
    "hub": (0x808080, True),
    "ring": (0x9c27b0, True),
    "channel0": (0xd32f2f, True),
    "channel1": (0xf9a825, True),
    "channel2": (0x388e3c, True),
    "channel3": (0x1976d2, True),
    "other": (0xc8c8c8, True),
    "pin": (0x000000, True),
    "congestion": (0xff00ff, True),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tifb")
layers = {}
for number, kind in enumerate(kinds):
    layers[kind] = layout.layer(number + 1, 0, kind)


def box(x0, y0, x1, y1):
    return pya.DBox(float(x0), float(y0), float(x1), float(y1))


with open(os.path.join(reports, "layout_shapes.txt")) as handle:
    for line in handle:
        fields = line.split()
        kind, coordinates = fields[0], fields[1:5]
        shape = box(*coordinates)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([shape.p1, pya.DPoint(shape.right, shape.bottom), shape.p2,
                                                       pya.DPoint(shape.left, shape.top), shape.p1], 6.0))
            continue
        top.shapes(layers[kind]).insert(shape)

# Overflowed global-route cells, as the router listed them.
congestion_path = os.path.join(reports, "congestion.rpt")
if os.path.exists(congestion_path):
    with open(congestion_path) as handle:
        text = handle.read()
    number = r"(-?[0-9.]+)"
    for match in re.finditer(r"\(\s*" + number + r",\s*" + number + r"\s*\)\s*-\s*\(\s*" + number + r",\s*" + number + r"\s*\)", text):
        top.shapes(layers["congestion"]).insert(box(*match.groups()))

# RENDER
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for number, (kind, (colour, filled)) in enumerate(kinds.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(reports, "layout.png"), 1500, 1000)
print("wrote", os.path.join(reports, "layout.png"))
