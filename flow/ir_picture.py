"""Static IR drop map from sign-off's node voltages, drawn with KLayout.

Usage: ir_picture.py IR_FOLDER DEF_FILE IMAGE_FILE SUPPLY_VOLTS

IR_FOLDER holds sign-off's VDD.voltage.csv and VSS.voltage.csv. Each 25 um tile takes the worst drop of its
nodes on either rail (VDD below the supply, VSS above ground), in eight colour steps of an eighth of the largest
drop, blue (none) to red (largest); the macros' outlines and the die are drawn on top. The steps are printed.
"""
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

folder, def_file, image_file, supply = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
tile = 25.0
steps = 8
colours = [0x2c3e9f, 0x2f7fd6, 0x35b0c8, 0x5cc48a, 0xb5d44c, 0xf0c23a, 0xee7a2a, 0xd62f2f]
width = 1000

drop = {}
for rail in ("VDD", "VSS"):
    path = os.path.join(folder, rail + ".voltage.csv")
    nodes = 0
    with open(path) as text:
        for row in csv.DictReader(text):
            volts = float(row["Voltage"])
            value = supply - volts if rail == "VDD" else volts
            key = (int(float(row["X location"]) // tile), int(float(row["Y location"]) // tile))
            drop[key] = max(drop.get(key, 0.0), value)
            nodes += 1
    if nodes == 0:
        sys.exit(f"{path} has no nodes")
worst = max(drop.values())
if worst <= 0.0:
    sys.exit("no drop found on either rail")

with open(def_file) as text:
    content = text.read()
die_match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content)
if not die_match or not units_match:
    sys.exit(f"{def_file} has no DIEAREA or UNITS")
units = int(units_match.group(1))
die = [int(value) / units for value in die_match.groups()]
macros = [(float(x), float(y), orientation) for x, y, orientation in
          re.findall(r"RM_IHPSG13_1P_512x64_c2_bm_bist \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+)", content)]
macros = [(x / units, y / units) for x, y, _ in macros]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir")
step_layers = [layout.layer(db.LayerInfo(10 + index, 0)) for index in range(steps)]
outline_layer = layout.layer(db.LayerInfo(1, 0))
die_layer = layout.layer(db.LayerInfo(2, 0))
for (x, y), value in drop.items():
    index = min(steps - 1, int(value / worst * steps))
    top.shapes(step_layers[index]).insert(db.DBox(x * tile, y * tile, (x + 1) * tile, (y + 1) * tile))
for x, y in macros:
    top.shapes(outline_layer).insert(db.DBox(x, y, x + 784.48, y + 191.34))
top.shapes(die_layer).insert(db.DBox(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, fill, frame, pattern in [(die_layer, 0xffffff, 0x000000, 1)] + \
        [(step_layers[index], colours[index], colours[index], 0) for index in range(steps)] + \
        [(outline_layer, 0xffffff, 0x000000, 1)]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image_file, width, round(width * (die[3] - die[1]) / (die[2] - die[0])))

for index in range(steps):
    print(f"step {index}: {index * worst / steps * 1000:.2f} to {(index + 1) * worst / steps * 1000:.2f} mV")
print(f"worst drop {worst * 1000:.2f} mV ({worst / supply * 100:.2f}% of {supply} V), {len(drop)} tiles")
