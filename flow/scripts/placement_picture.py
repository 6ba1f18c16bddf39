"""Draws the placed cells coloured by unit, from the dump of cell_dump.tcl."""

import collections
import sys

import klayout.db as db
import klayout.lay as lay

# Units with their colours and name prefixes. The longest prefix that
# matches wins, so the filter datapath's own registers go to the side band.
UNITS = [
    ("flow input, coordinates, issue", 0xFF80C0,
     ("u_flow_input", "u_coordinate_unit", "u_tile_control", "u_issue_control")),
    ("side band and filter control", 0xC8A070, ("u_footprint_sideband", "u_filter_datapath.")),
    ("bank ports and refill", 0x40C040, ("gen_bank", "u_refill_control")),
    ("gather crossbar", 0x4080FF, ("u_filter_datapath.u_crossbar",)),
    ("row lanes", 0x30D0D0, ("u_filter_datapath.lanes",)),
    ("vertical pass", 0xD040D0, ("u_filter_datapath.u_vertical",)),
    ("round, blend, output FIFO", 0xFFE040,
     ("u_filter_datapath.u_round", "u_filter_datapath.u_blend", "u_output_fifo")),
    ("feature bus stages", 0xFF4030, ("u_feature_pipe",)),
    ("register port", 0xFFFFFF, ("u_csr_config_side", "u_csr_core_side")),
]
PREFIXES = sorted(((prefix, index) for index, (_, _, prefixes) in enumerate(UNITS)
                   for prefix in prefixes), key=lambda entry: -len(entry[0]))
CLOCK_TREE = len(UNITS)
SPARES = CLOCK_TREE + 1
UNASSIGNED = CLOCK_TREE + 2
CLASSES = UNITS + [("clock tree", 0x8C8C8C, ()), ("spare cells", 0xFF9000, ()), ("no unit", 0x505050, ())]
SRAM_COLOUR = 0x506070
TEXT_COLOUR = 0xE0E0E0


def read_dump(path):
    die = None
    cells = []
    nets = []
    with open(path) as lines:
        for line in lines:
            kind, *fields = line.split()
            if kind not in ("die", "macro", "cell", "spare", "net"):
                sys.exit(f"{path}: unknown line '{line.strip()}'")
            if kind == "net":
                nets.append((fields[0], int(fields[1]), [int(load) for load in fields[2:]]))
                continue
            name = fields[0]
            box = db.Box(*(int(value) for value in fields[1:5]))
            if kind == "die":
                die = box
            else:
                cells.append((name, box, kind))
    if die is None or not cells:
        sys.exit(f"{path} holds no outline or no cells")
    return die, cells, nets


def unit_of_name(name):
    return next((index for prefix, index in PREFIXES if name.startswith(prefix)), None)


def spread(units, neighbours):
    """Gives each cell without a unit the commonest unit of its neighbours,
    nearest first; returns the number of cells that took one."""
    taken = 0
    frontier = [cell for cell, unit in enumerate(units) if unit is None]
    while frontier:
        chosen = {}
        for cell in frontier:
            votes = collections.Counter(units[other] for other in neighbours[cell]
                                        if units[other] is not None and units[other] < CLOCK_TREE)
            if votes:
                chosen[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
        for cell, unit in chosen.items():
            units[cell] = unit
        taken += len(chosen)
        frontier = [cell for cell in frontier if units[cell] is None] if chosen else []
    return taken


def assign_units(cells, nets):
    # Spares keep a class of their own and give no unit to their neighbours
    units = [SPARES if kind == "spare" else unit_of_name(name) for name, _, kind in cells]
    spares = units.count(SPARES)
    named = sum(unit is not None for unit in units) - spares

    # Clock tree
    # Cells without a unit name that drive a clock pin, the cells that feed
    # them, and the dummy loads that hang on them form the tree. Named
    # clock gates keep their unit.
    loads_of = collections.defaultdict(list)
    drivers_of = collections.defaultdict(list)
    clock_drivers = set()
    for kind, driver, loads in nets:
        if kind == "clock":
            clock_drivers.add(driver)
        loads_of[driver].extend(loads)
        for load in loads:
            drivers_of[load].append(driver)
    tree = set()
    waiting = [cell for cell in clock_drivers if units[cell] is None]
    while waiting:
        cell = waiting.pop()
        if cell not in tree:
            tree.add(cell)
            waiting.extend(driver for driver in drivers_of[cell] if units[driver] is None)
    tree |= {load for cell in list(tree) for load in loads_of[cell]
             if units[load] is None and not loads_of[load]}
    for cell in tree:
        units[cell] = CLOCK_TREE

    # Logic takes the unit of the registers that it feeds, because the RTL
    # computes a register's input in the register's own module. Logic that
    # feeds only ports or the tree takes the unit that drives it.
    backward = forward = 1
    while backward or forward:
        backward = spread(units, loads_of)
        forward = spread(units, drivers_of)
    left = sum(unit is None for unit in units)
    units = [UNASSIGNED if unit is None else unit for unit in units]
    print(f"{len(cells)} cells and SRAMs: {named} named by unit, {len(tree)} in the clock tree, "
          f"{spares} spares, {len(cells) - named - spares - len(tree) - left} by connection, "
          f"{left} without a unit")
    return units


def add_legend(layout, top, die, entries):
    """Swatches and names in rows of three under the outline."""
    dbu = layout.dbu
    text_height = 2.2 / dbu
    row_pitch = 3.6 / dbu
    column_pitch = die.width() / 3
    generator = db.TextGenerator.default_generator()
    magnification = 2.2 / generator.dheight()
    text_layer = layout.layer(3, 0)
    for number, (layer, name) in enumerate(entries):
        x = die.left + (number % 3) * column_pitch
        y = die.bottom - 2.5 / dbu - (number // 3 + 1) * row_pitch
        top.shapes(layer).insert(db.Box(x, y, x + 3.0 / dbu, y + text_height))
        text = generator.text(name, dbu, magnification)
        top.shapes(text_layer).insert(text.moved(int(x + 4.2 / dbu), int(y)))


def main(dump, picture):
    die, cells, nets = read_dump(dump)
    units = assign_units(cells, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    class_layers = [layout.layer(10 + i, 0) for i in range(len(CLASSES))]

    top.shapes(outline).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                        db.Point(die.right, die.top), db.Point(die.left, die.top),
                                        db.Point(die.left, die.bottom)], 200))
    counts = collections.Counter()
    for (_, box, kind), unit in zip(cells, units):
        if kind == "macro":
            top.shapes(macros).insert(box)
            continue
        top.shapes(class_layers[unit]).insert(box)
        counts[unit] += 1

    entries = [(class_layers[unit], CLASSES[unit][0]) for unit in range(len(CLASSES)) if counts[unit]]
    entries.append((macros, "SRAM"))
    add_legend(layout, top, die, entries)
    for unit in range(len(CLASSES)):
        print(f"  {CLASSES[unit][0]:32s} {counts[unit]:6d}")

    sources = [("1/0", 0xC0C0C0, 0), ("2/0", SRAM_COLOUR, 0), ("3/0", TEXT_COLOUR, 0)]
    sources += [(f"{10 + i}/0", colour, 0) for i, (_, colour, _) in enumerate(CLASSES)]
    box = top.bbox()
    save_picture(layout, sources, picture, 1000, round(1000 * box.height() / box.width()) + 20)


def save_picture(layout, sources, picture, width=1200, height=620):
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
    view.save_image(picture, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
