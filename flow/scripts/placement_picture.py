"""Draws the placed cells, coloured by unit, from the dump of report.tcl."""

import sys

import klayout.db as db
import klayout.lay as lay

# unit prefix, colour; the first match wins
UNITS = [
    ("u_feature_pipe.west", 0xFF3030),
    ("u_feature_pipe.east", 0xFF9A30),
    ("gen_bank", 0x40C040),
    ("u_filter_datapath.u_crossbar", 0x4080FF),
    ("u_filter_datapath.lanes", 0x30D0D0),
    ("u_filter_datapath.u_vertical", 0xD040D0),
    ("u_filter_datapath", 0xA070FF),
    ("u_output_fifo", 0xFFFF40),
    ("u_csr", 0xFFFFFF),
    ("u_coordinate_unit", 0xFF80C0),
    ("u_flow_input", 0xFF80C0),
    ("u_footprint_sideband", 0xC0A080),
    ("", 0x707070),
]


def main(dump, picture):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    unit_layers = [layout.layer(10 + i, 0) for i in range(len(UNITS))]

    with open(dump) as lines:
        for line in lines:
            kind, name, *box = line.split()
            x0, y0, x1, y1 = (int(value) for value in box)
            shape = db.Box(x0, y0, x1, y1)
            if kind == "die":
                top.shapes(outline).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0),
                                                    db.Point(x1, y1), db.Point(x0, y1),
                                                    db.Point(x0, y0)], 200))
            elif kind == "macro":
                top.shapes(macros).insert(shape)
            else:
                index = next(i for i, (prefix, _) in enumerate(UNITS) if name.startswith(prefix))
                top.shapes(unit_layers[index]).insert(shape)

    sources = [("1/0", 0xC0C0C0, 0), ("2/0", 0x506070, 0)]
    sources += [(f"{10 + i}/0", colour, 0) for i, (_, colour) in enumerate(UNITS)]
    save_picture(layout, sources, picture)


def save_picture(layout, sources, picture):
    """Draws the layers (source, colour, dither pattern) of a layout on black."""
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for source, colour, pattern in sources:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1200, 620)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
