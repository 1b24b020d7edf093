import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

# Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1
colors = {(8, 0): 0x1f77b4, (10, 0): 0xd62728, (30, 0): 0x2ca02c, (50, 0): 0xff7f0e, (67, 0): 0x999999, (126, 0): 0x9467bd}
for (layer, datatype), color in colors.items():
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png, 1600, 2200)
