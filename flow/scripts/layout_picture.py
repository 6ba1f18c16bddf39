"""Draws the routed layout from its GDS: M3 to M7, the M9 straps and the SRAMs.

M2 is left out, since its rails cover the rows.
"""

import sys

import klayout.db as db

from placement_picture import save_picture

# GDS layer, colour, dither pattern (0 solid, 1 hollow)
LAYERS = [
    ("30/0", 0x30C060, 1),   # M3
    ("40/0", 0xE0C020, 1),   # M4
    ("50/0", 0xE07020, 1),   # M5
    ("60/0", 0xD03090, 1),   # M6
    ("70/0", 0x30D0D0, 1),   # M7
    ("90/0", 0x707070, 1),   # M9 straps
]


def main(gds, picture):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()

    # SRAM outlines from their instances, since the abstract has no layout
    outline = layout.layer(1000, 0)
    for instance in top.each_inst():
        if instance.cell.name.startswith("fakeram"):
            top.shapes(outline).insert(instance.bbox())

    save_picture(layout, LAYERS + [("1000/0", 0xFFFFFF, 1)], picture)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
