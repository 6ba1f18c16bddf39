"""Draws the routed layout from its GDS: M3 to M7, the M9 straps and the SRAMs.

M2 is left out, since its rails cover the rows.
"""

import sys

import klayout.db as db
import klayout.lay as lay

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

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for source, colour, pattern in LAYERS + [("1000/0", 0xFFFFFF, 1)]:
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1200, 620)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
