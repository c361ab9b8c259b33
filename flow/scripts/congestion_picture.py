import pya

horizontal = ("Metal3", "Metal5")
upright = ("Metal2", "Metal4", "TopMetal1")

# BUCKETS
# Worse of the horizontal and upright use over tracks. Gcells under 50%
# stay blank.
buckets = [
    ("50-70%", 0.5, 0xffe082),
    ("70-90%", 0.7, 0xffa726),
    ("90-100%", 0.9, 0xe53935),
    ("over 100%", 1.0 + 1e-6, 0x6a1b9a),
]


def bucket(ratio):
    chosen = None
    for index, (name, floor, colour) in enumerate(buckets):
        if ratio >= floor:
            chosen = index
    return chosen


# TABLE
database = ""
outline = notch = None
banks = []
channels = []
gcells = [[] for _ in buckets]
columns = []
with open(table) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind == "database":
            database = fields[1]
        elif kind == "outline":
            outline = [float(value) for value in fields[1:5]]
        elif kind == "notch":
            notch = [float(value) for value in fields[1:5]]
        elif kind == "bank":
            banks.append([float(value) for value in fields[2:6]])
        elif kind == "channel":
            channels.append([float(value) for value in fields[1:5]])
        elif kind == "gcell" and fields[1] == "x0":
            columns = fields[5::2]
        elif kind == "gcell":
            box = [float(value) for value in fields[1:5]]
            counts = dict(zip(columns, zip(map(int, fields[5::2]), map(float, fields[6::2]))))
            worst = 0.0
            for group in (horizontal, upright):
                used = sum(counts[name][0] for name in group)
                tracks = sum(counts[name][1] for name in group)
                if used > 0:
                    worst = max(worst, used / tracks if tracks > 0 else float("inf"))
            index = bucket(worst)
            if index is not None:
                gcells[index].append(box)

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
# The text layer is white, so that the marks at the text origins do not show.
style = [(colour, True) for name, floor, colour in buckets] + [(0x5a6b8c, False), (0x1976d2, False), (0x000000, False), (0xffffff, False)]
layers = [layout.layer(number + 1, 0) for number in range(len(style))]
bank_layer, channel_layer, outline_layer, text_layer = layers[len(buckets):]


def dbu_box(box):
    return pya.Box(*[round(value / layout.dbu) for value in box])


for index, boxes in enumerate(gcells):
    region = pya.Region()
    for box in boxes:
        region.insert(dbu_box(box))
    top.shapes(layers[index]).insert(region.merged())

for box in banks:
    top.shapes(bank_layer).insert(pya.DBox(*box))
for box in channels:
    top.shapes(channel_layer).insert(pya.DBox(*box))
shape = pya.Region(dbu_box(outline))
if notch:
    shape -= pya.Region(dbu_box(notch))
for polygon in shape.each():
    points = list(polygon.each_point_hull())
    top.shapes(outline_layer).insert(pya.Path(points + points[:1], round(4.0 / layout.dbu)))

# LEGEND
# Two lines above the outline, because a congested route can spill into
# the notch.
text_size = 50.0
legend_y = outline[3] + 2.5 * text_size
top.shapes(text_layer).insert(pya.DText(f"Congestion at global route: {database}", pya.DTrans(outline[0], legend_y + 2 * text_size)))
entries = [(f"{name}: {len(gcells[index])} gcells", index) for index, (name, floor, colour) in enumerate(buckets)]
entries += [("banks", len(buckets)), ("channels", len(buckets) + 1)]
x = outline[0]
for text, index in entries:
    top.shapes(layers[index]).insert(pya.DBox(x, legend_y, x + text_size, legend_y + text_size))
    top.shapes(text_layer).insert(pya.DText(text, pya.DTrans(x + 1.5 * text_size, legend_y)))
    x += (len(text) * 0.45 + 3.5) * text_size

# RENDER
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", str(text_size))
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.clear_layers()
for number, (colour, filled) in enumerate(style):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(outline[0] - 50.0, outline[1] - 50.0, outline[2] + 50.0, legend_y + 4 * text_size))
view.save_image(out, 1500, 1000)
print("wrote", out)
