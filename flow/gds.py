import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
top_name = "busselton_mer"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sizes = ("2048x64", "1024x64", "1024x16", "256x16")

# the LEFs are named here with full paths, because the technology's own list counts from the DEF's folder
# and a DEF read from elsewhere would lose its vias with only a warning
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")] + [
    os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in sizes
]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cells from the LEFs are emptied and filled again from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for size in sizes:
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", f"RM_IHPSG13_1P_{size}_c2_bm_bist.gds"))

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

# every cell that the top uses needs a layout; the SRAMs' empty BITKIT cells come that way from the kit
problems = []
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        problems.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        problems.append(f"cell {cell.name} is not placed in the top")
for problem in problems:
    print(f"ERROR: {problem}")
stream.write(gds_file)
print(f"{gds_file}: {stream.cells()} cells")
sys.exit(1 if problems else 0)
