"""Writes a bad input for the GDS antenna check: one sg13g2_inv_1 from the kit's cell layout whose input pin
wears a bare Metal1 plate of 95 x 40 um beside the cell, with no diode and no driver on the net, so that the
check must report its gate far over the Metal1 ratio. Generated at run time into the build folder.

usage: antenna_plate.py KIT_CELL_GDS OUT_GDS
"""
import sys

import klayout.db as db

METAL1 = (8, 0)


def main(kit_gds, out_gds):
    kit = db.Layout()
    kit.read(kit_gds)
    source = kit.cell("sg13g2_inv_1")
    if source is None:
        sys.exit(f"no sg13g2_inv_1 in {kit_gds}")
    layout = db.Layout()
    layout.dbu = kit.dbu
    cell = layout.create_cell("sg13g2_inv_1")
    cell.copy_tree(source)
    top = layout.create_cell("antenna_plate")
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0, 0)))
    metal1 = layout.layer(*METAL1)
    # the input pin's Metal1 lies at x 0.31 to 0.625, y 1.52 to 1.85 (the kit's cell abstract); a strip joins it
    # to the plate west of the cell, clear of the supply rails
    top.shapes(metal1).insert(db.DBox(-5.0, 1.52, 0.47, 1.85))
    top.shapes(metal1).insert(db.DBox(-100.0, -20.0, -5.0, 20.0))
    layout.write(out_gds)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
