import pya

# ROUTED LAYOUT PICTURE
# Drawn from the GDS, top cell only: the SRAMs are filled grey-blue, the
# bands and channels between them stay white, and the block's own wires and
# grid are drawn over them. Metal3 and Metal5 run east-west, Metal4 and
# TopMetal1 north-south. Later layers are drawn on top.
view = pya.LayoutView()
view.load_layout(gds, False)
layout = view.cellview(0).layout()
top = layout.top_cell()

# SRAM outlines go on a layer of their own, so that they can be filled.
macro_layer = layout.layer(1000, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        top.shapes(macro_layer).insert(instance.bbox())

view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

layers = [
    ((1000, 0), 0x5a6b8c, 0, "SRAM"),
    ((30, 0), 0x90caf9, 1, "Metal3"),
    ((50, 0), 0xa5d6a7, 1, "Metal4"),
    ((67, 0), 0xd32f2f, 0, "Metal5"),
    ((126, 0), 0xf9a825, 0, "TopMetal1"),
]
for (layer, datatype), colour, dither, name in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.name = name
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, 1500, 1000)
