import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")] + [
    os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("2048x64", "1024x64", "1024x16", "256x16")
]
config.produce_routing = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# a drawing of its own: die, macros, cells and pins
drawing = db.Layout()
drawing.dbu = layout.dbu
canvas = drawing.create_cell("picture")
layers = {name: drawing.layer(number, 0, name) for number, name in enumerate(
    ("die", "macros", "cells", "pins"), start=1)}
canvas.shapes(layers["die"]).insert(top.bbox())

# the reader gives LEF cells no outline, so instances are drawn from their LEF sizes
sizes = {}
for lef in config.lef_files:
    for master, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[master] = (width, height)
units = 1 / layout.dbu
placed = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
components = open(def_file).read().split("COMPONENTS", 2)[1]
for instance, master, x, y, orient in placed.findall(components):
    if master not in sizes:
        continue
    width, height = (float(value) * units for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + int(width), int(y) + int(height))
    canvas.shapes(layers["macros" if master.startswith("RM_IHPSG13") else "cells"]).insert(box)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.endswith(".PIN") and not info.name.startswith("TopMetal1"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(4000, 4000))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(drawing)
view.cellview(index).cell_name = "picture"
styles = {
    "die": (0x000000, 1, False),
    "macros": (0x9090a0, 0, True),
    "cells": (0x208020, 0, True),
    "pins": (0xd02020, 0, True),
}
for name in ("pins", "cells", "macros", "die"):
    color, dither, filled = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@1"
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = dither if filled else 1
    properties.transparent = not filled
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 1650)
