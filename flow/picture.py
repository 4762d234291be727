import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

top, def_file, image_file = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macro = "RM_IHPSG13_1P_512x64_c2_bm_bist"
width = 1000

# cell outlines only: no wires, no grid, no pins
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", macro + ".lef")]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
for option in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages",
               "labels", "lef_labels", "fills", "regions", "placement_blockages"):
    setattr(config, "produce_" + option, False)

# The kit's LEF names a foreign layout for every cell, which would leave each one empty here.
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
outline = next(index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE")
macros = layout.layer(db.LayerInfo(1, 0, "MACRO"))
die = layout.layer(db.LayerInfo(2, 0, "DIE"))

# macros drawn apart from the cells; fill cells left out
for cell in layout.each_cell():
    if cell.name == top:
        cell.shapes(outline).clear()
    elif cell.name == macro:
        cell.shapes(macros).insert(cell.shapes(outline))
        cell.shapes(outline).clear()
    elif cell.name.startswith("sg13g2_fill") or cell.name.startswith("sg13g2_decap"):
        cell.shapes(outline).clear()

with open(def_file) as text:
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text.read())
units = 1000.0 * layout.dbu
corners = [round(int(value) / units) for value in match.groups()]
layout.cell(top).shapes(die).insert(db.Box(*corners))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, fill, frame, pattern in ((die, 0xffffff, 0x000000, 1), (outline, 0x5b8fd6, 0x2f5f9f, 0),
                                    (macros, 0xb0b0b0, 0x404040, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

box = layout.cell(top).bbox()
view.save_image(image_file, width, round(width * box.height() / box.width()))
