#!/usr/bin/env python3
"""Bad input for the strict antenna check: one inverter whose input pin
carries a 200 um Metal1 wire and a 20 x 20 um Metal1 plate, with no diode.

The inverter's gates are about 0.24 um2 and the wire and plate about 470 um2
of Metal1, a ratio near 1,900 against the limit of 200, so the check must
fail on Ant.b_Metal1. The cell is read from the kit's standard-cell GDS at
run time; the layout is written into the build folder and never committed.

Usage (KLayout's Python): antenna_bad_gds.py OUTPUT.gds
"""

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
PIN_LABEL = (8, 25)


def main():
    output = sys.argv[1]
    library = os.path.join(os.environ["PDK_ROOT"],
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(library)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit(f"no sg13g2_inv_1 in {library}")
    metal1 = layout.layer(*METAL1)
    labels = layout.layer(*PIN_LABEL)

    # The input pin is the Metal1 shape under the label A.
    pin = None
    for text in inverter.shapes(labels).each():
        if text.is_text() and text.text_string == "A":
            point = db.Point(text.text_pos.x, text.text_pos.y)
            for shape in inverter.shapes(metal1).each():
                if shape.is_box() and shape.box.contains(point):
                    pin = shape.box
    if pin is None:
        sys.exit("the input pin A of sg13g2_inv_1 was not found")

    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    # The wire runs west from the pin, away from the cell's rails.
    length = 200_000
    top.shapes(metal1).insert(db.Box(pin.left - length, pin.bottom, pin.right, pin.top))
    top.shapes(metal1).insert(db.Box(pin.left - length - 20_000, pin.bottom - 10_000,
                                     pin.left - length, pin.bottom + 10_000))
    # Keep only the new top and what it uses.
    keep = db.Layout()
    keep.dbu = layout.dbu
    copy = keep.create_cell("antenna_bad")
    copy.copy_tree(top)
    keep.write(output)
    print(f"wrote {output}: sg13g2_inv_1 with {length / 1000:.0f} um of Metal1 on A")


if __name__ == "__main__":
    main()
