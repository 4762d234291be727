import os
import re
import sys

import klayout.db as db

top, def_file, gds_file = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macro = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The technology's LEF paths would count from the DEF's folder and lose the vias quietly, so every LEF is named
# with its full path, and the layer map puts pins on datatype 2 and their labels on 25.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", macro + ".lef")]
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells keep only their name from the LEF; their layout comes from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("sg13g2_stdcell.gds", macro + ".gds"):
    layout.read(os.path.join(platform, "gds", name))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# the macro's bit-cell kit holds a few empty placeholder cells
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells")
