"""Reads the report of the GDS antenna check (the kit's antenna rule deck, run with a driver or diode counted
only from the metal that joins it to the gate) and fails on any gate over a rule.

The cumulative ratio rules (Ant.b on metal, Ant.d on vias) mark a gate on every layer from the first one where
its ratio is over the limit; each gate is listed once, with that first layer and its highest ratio. A ratio up
to 1.1 times the limit is listed as one that may stand, as the check's measure on the GDS allows; anything above
it fails, and so does every marker of the other rules. A report without the rules' categories, or an item that
cannot be read, fails too.

usage: antenna_gds.py REPORT.lyrdb SUMMARY.rpt
"""
import sys

import klayout.db  # noqa: F401 (binds the shapes that the report values hold)
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# the deck's ratio property of each layer; a rule's cumulative ratio sums them up to its layer
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
RATIO_RULES = {}
for index, layer in enumerate(METALS):
    RATIO_RULES["Ant.b_" + layer] = (layer, METAL_RATIOS[:index + 1], 200.0)
for index, layer in enumerate(VIAS):
    RATIO_RULES["Ant.d_" + layer] = (layer, VIA_RATIOS[:index + 1], 20.0)
REQUIRED = list(RATIO_RULES) + ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
MAY_STAND = 1.1


def item_values(db, item):
    shape = None
    floats = {}
    for value in item.each_value():
        if value.is_float() and value.tag_id:
            floats[db.tag_name(value.tag_id)] = value.float()
        elif value.is_polygon() or value.is_box():
            shape = value.polygon() if value.is_polygon() else value.box()
    if shape is None:
        raise ValueError("an item without a shape")
    return shape, floats


def main(report, summary):
    db = rdb.ReportDatabase("")
    db.load(report)
    categories = {}
    for category in db.each_category():
        categories[category.rdb_id()] = category.name().strip("'")
    missing = [name for name in REQUIRED if name not in categories.values()]
    if missing:
        sys.exit(f"antenna: the report {report} lacks the rules {', '.join(missing)}")

    gates = {}  # (rule family, centre) -> [first layer index, highest ratio, limit, centre]
    others = []
    for item in db.each_item():
        category = categories[item.category_id()]
        shape, floats = item_values(db, item)
        box = shape.bbox()
        centre = ((box.left + box.right) / 2, (box.bottom + box.top) / 2)
        if category in RATIO_RULES:
            layer, names, limit = RATIO_RULES[category]
            if any(name not in floats for name in names):
                raise ValueError(f"a {category} item without the ratios {', '.join(names)}")
            ratio = sum(floats[name] for name in names)
            family = category.split("_")[0]
            order = (METALS if family == "Ant.b" else VIAS).index(layer)
            entry = gates.setdefault((family, centre), [order, 0.0, limit, centre])
            entry[0] = min(entry[0], order)
            entry[1] = max(entry[1], ratio)
        else:
            others.append((category, centre, None))

    failed = 0
    lines = []
    for (family, _), (order, ratio, limit, centre) in sorted(gates.items(), key=lambda e: -e[1][1]):
        layer = (METALS if family == "Ant.b" else VIAS)[order]
        verdict = "may stand" if ratio <= MAY_STAND * limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{family} {verdict:9} ratio {ratio:9.1f} against {limit:g}, over from {layer},"
                     f" gate at ({centre[0]:.3f}, {centre[1]:.3f})")
    for category, centre, _ in others:
        failed += 1
        lines.append(f"{category} FAIL gate or diode at ({centre[0]:.3f}, {centre[1]:.3f})")

    standing = sum(1 for line in lines if "may stand" in line)
    head = (f"antenna on the GDS: {len(gates)} gates over a ratio rule, {standing} of them within"
            f" {MAY_STAND:g} times its limit, {len(others)} markers of other rules; {failed} failing")
    with open(summary, "w") as out:
        out.write(head + "\n")
        for line in lines:
            out.write(line + "\n")
    print(head)
    for line in lines[:40]:
        print(line)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
