"""Draws the regions of a metal-only change from its routed DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_wires import layer_widths, net_entries, rule_widths, sections, shapes, via_layers

# Zoom windows, centre and size in um
ZOOMS = [
    ('Register port', (11.5, 31.5), (20.0, 14.0)),
    ('Blend', (139.0, 29.0), (14.0, 10.0)),
]

# Layers from bottom to top: name, GDS layer, fill, frame, dither pattern
# (0 solid, 1 hollow, 5 hatched), frame width in pixels. Unused spares are
# hatched so that the used ones still show under the wires.
LAYERS = [
    ('frame', 1, 0x707070, 0x707070, 1, 1),
    ('sram', 2, 0x26303c, 0x7890a8, 0, 1),
    ('fill', 3, 0x383838, 0x383838, 1, 1),
    ('cell', 4, 0x8a8a8a, 0x8a8a8a, 1, 1),
    ('spare', 5, 0xFFD0A0, 0xFFD0A0, 5, 1),
    ('used', 6, 0xFF6010, 0xFF6010, 0, 1),
    ('M1', 11, 0x909090, 0x909090, 0, 1),
    ('M2', 12, 0x3890E8, 0x3890E8, 0, 1),
    ('M3', 13, 0x40C040, 0x40C040, 0, 1),
    ('M4', 14, 0xA880E0, 0xA880E0, 0, 1),
    ('M5', 15, 0xF04040, 0xF04040, 0, 1),
    ('M6', 16, 0x20D0E0, 0x20D0E0, 0, 1),
    ('M7', 17, 0xD0D030, 0xD0D030, 0, 1),
    ('via', 20, 0xFFFFFF, 0xFFFFFF, 0, 1),
    ('used_edge', 21, 0xFF8830, 0xFF8830, 1, 2),
    ('marker', 22, 0xFF6010, 0xFFB070, 0, 1),
    ('window', 23, 0xFFFFFF, 0xFFFFFF, 1, 1),
    ('leader', 24, 0xFFB070, 0xFFB070, 0, 1),
    ('label_back', 25, 0x000000, 0x000000, 0, 1),
    ('label', 26, 0xFFB070, 0xFFB070, 0, 1),
    ('text', 27, 0xE0E0E0, 0xE0E0E0, 0, 1),
]

# Picture width, and sizes in pixels
PICTURE_WIDTH = 1600
MARGIN = 24
PANEL_GAP = 36
TITLE_HEIGHT = 22
PANEL_TITLE_HEIGHT = 16
LABEL_HEIGHT = 12
LEGEND_HEIGHT = 14
DIE_WIRE = 2.0
ZOOM_WIRE = 1.5
VIA_SIZE = 2.5
MARKER_SIZE = 9

PLACEMENT = re.compile(r'^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')
GROUP_PREFIX = re.compile(r'^spare_(g\d+)_')
FILL_MASTERS = ('FILLER', 'TAPCELL', 'DECAP')


def read_lefs(paths):
    """Cell sizes in um, and the LEF that defines the routing layers."""
    sizes = {}
    tech = None
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ['MACRO']:
                    macro = words[1]
                elif macro and words[:1] == ['SIZE']:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:2] == ['TYPE', 'ROUTING'] and tech is None:
                    tech = path
    if tech is None:
        raise SystemExit('no LEF given with routing layers (the tech LEF is needed)')
    return sizes, tech


def placed_cells(lines, sizes, units, windows):
    """Outlines of SRAMs, spares, and every cell that touches a window."""
    margin = 3.0
    cells = []
    for line in lines[1:-1]:
        match = PLACEMENT.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        x = int(x) / units
        y = int(y) / units
        keep = master.startswith('fakeram') or name.startswith('spare_')
        if not keep:
            keep = any(left - margin < x < right and bottom - margin < y < top
                       for left, bottom, right, top in windows)
        if not keep:
            continue
        if master not in sizes:
            raise SystemExit(f'cell {master} of {name} is in none of the LEF files')
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        cells.append((name, master, x, y, x + width, y + height))
    return cells


def read_used(path):
    used = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                used.append(line.split()[0])
    return used


def spread(positions, gap):
    """Label heights kept at least gap apart, centred on their targets."""
    placed = []
    for position in sorted(positions):
        if placed and position < placed[-1] + gap:
            position = placed[-1] + gap
        placed.append(position)
    shift = (sum(positions) - sum(placed)) / len(placed) if placed else 0.0
    return [position + shift for position in placed]


def widened(box, minimum):
    """The box grown about its centre to at least minimum on each side."""
    grow_x = max(0.0, minimum - box.width()) / 2
    grow_y = max(0.0, minimum - box.height()) / 2
    return box.enlarged(grow_x, grow_y)


class Picture:
    """One layout in um that holds every panel, and its pixel size."""

    def __init__(self, pixel):
        self.pixel = pixel
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell('eco')
        self.layers = {name: self.layout.layer(number, 0) for name, number, *_ in LAYERS}
        self.generator = db.TextGenerator.default_generator()

    def box(self, layer, box):
        self.top.shapes(self.layers[layer]).insert(box)

    def line(self, layer, start, end, width):
        self.top.shapes(self.layers[layer]).insert(db.DPath([start, end], width * self.pixel))

    def glyphs(self, string, height):
        magnification = height * self.pixel / self.generator.dheight()
        return self.generator.text(string, self.layout.dbu, magnification)

    def text_width(self, string, height):
        return self.glyphs(string, height).bbox().width() * self.layout.dbu

    def text(self, layer, string, x, y, height, align='left'):
        """Text of a height in pixels, with its baseline at y."""
        region = self.glyphs(string, height)
        width = region.bbox().width() * self.layout.dbu
        left = {'left': x, 'centre': x - width / 2, 'right': x - width}[align]
        region.move(round(left / self.layout.dbu), round(y / self.layout.dbu))
        self.top.shapes(self.layers[layer]).insert(region)
        return db.DBox(left, y, left + width, y + height * self.pixel)

    def save(self, path):
        page = self.top.dbbox().enlarged(MARGIN * self.pixel, MARGIN * self.pixel)
        height = round(PICTURE_WIDTH * page.height() / page.width())
        view = lay.LayoutView()
        view.set_config('background-color', '#000000')
        view.set_config('grid-visible', 'false')
        view.show_layout(self.layout, False)
        view.clear_layers()
        for name, number, fill, frame, pattern, width in LAYERS:
            node = lay.LayerPropertiesNode()
            node.source = f'{number}/0'
            node.name = name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(page)
        view.save_image(path, PICTURE_WIDTH, height)


def kind_of(cell, used):
    name, master = cell[:2]
    if master.startswith('fakeram'):
        return 'sram'
    if name in used:
        return 'used'
    if name.startswith('spare_'):
        return 'spare'
    if master.startswith(FILL_MASTERS):
        return 'fill'
    return 'cell'


def draw_zoom(picture, cells, used, wires, via_points, window, trans):
    """Cells, wires and vias clipped to a window, magnified onto the panel."""
    scale = trans.mag
    clip = db.DBox(*window)
    inside = []
    for cell in cells:
        box = db.DBox(*cell[2:]) & clip
        if box.empty() or box.area() == 0:
            continue
        inside.append(cell)
        picture.box(kind_of(cell, used), box.transformed(trans))

    minimum = ZOOM_WIRE * picture.pixel / scale
    for layer, *corners in wires:
        box = widened(db.DBox(*corners), minimum) & clip
        if not box.empty():
            picture.box(layer, box.transformed(trans))
    half = VIA_SIZE * picture.pixel / scale / 2
    for x, y in via_points:
        if clip.contains(db.DPoint(x, y)):
            picture.box('via', db.DBox(x - half, y - half, x + half, y + half).transformed(trans))

    # Wires cover the used spares, so they are outlined again on top.
    for cell in inside:
        if cell[0] in used:
            picture.box('used_edge', (db.DBox(*cell[2:]) & clip).transformed(trans))
    label_used(picture, [cell for cell in inside if cell[0] in used], window, trans)
    return inside


def label_used(picture, cells, window, trans):
    # The cells are far too small to carry their names, so the labels go
    # out to two columns beside the group.
    left, bottom, right, top = window
    cells = [cell for cell in cells if left < cell[2] < right and bottom < cell[3] < top]
    if not cells:
        return
    middle = (min(cell[2] for cell in cells) + max(cell[4] for cell in cells)) / 2
    west = [cell for cell in cells if (cell[2] + cell[4]) / 2 < middle]
    east = [cell for cell in cells if (cell[2] + cell[4]) / 2 >= middle]
    reach = 0.16 * (right - left)
    gap = (LABEL_HEIGHT + 6) * picture.pixel / trans.mag
    pad = 3 * picture.pixel
    for side, group in ((-1, west), (1, east)):
        if not group:
            continue
        group.sort(key=lambda cell: (cell[3] + cell[5]) / 2)
        targets = [(cell[3] + cell[5]) / 2 for cell in group]
        edge = min(cell[2] for cell in cells) if side < 0 else max(cell[4] for cell in cells)
        for cell, height in zip(group, spread(targets, gap)):
            anchor = trans * db.DPoint(cell[2] if side < 0 else cell[4], (cell[3] + cell[5]) / 2)
            end = trans * db.DPoint(edge + side * reach, height)
            baseline = end.y - LABEL_HEIGHT * picture.pixel / 2
            name = GROUP_PREFIX.sub('', cell[0])
            if side < 0:
                box = picture.text('label', name, end.x - pad, baseline, LABEL_HEIGHT, 'right')
            else:
                box = picture.text('label', name, end.x + pad, baseline, LABEL_HEIGHT)
            picture.box('label_back', box.enlarged(pad, pad))
            picture.line('leader', anchor, end, 1.2)


def add_legend(picture, layers, centre, top):
    entries = [(layer, layer) for layer in layers]
    entries += [('via', 'via'), ('used', 'used spare'), ('spare', 'unused spare'),
                ('cell', 'standard cell'), ('sram', 'SRAM macro')]
    pixel = picture.pixel
    swatch = LEGEND_HEIGHT * pixel
    spacing = 28 * pixel
    widths = [(2 if layer.startswith('M') else 1) * swatch for layer, _ in entries]
    total = sum(width + 6 * pixel + picture.text_width(name, LEGEND_HEIGHT) + spacing
                for width, (_, name) in zip(widths, entries)) - spacing

    bottom = top - swatch
    middle = bottom + swatch / 2
    x = centre - total / 2
    for width, (layer, name) in zip(widths, entries):
        if layer.startswith('M'):
            picture.box(layer, db.DBox(x, middle - 0.15 * swatch,
                                       x + width, middle + 0.15 * swatch))
        elif layer == 'via':
            half = 0.2 * swatch
            picture.box(layer, db.DBox(x + width / 2 - half, middle - half,
                                       x + width / 2 + half, middle + half))
        else:
            picture.box(layer, db.DBox(x, bottom, x + width, top))
        box = picture.text('text', name, x + width + 6 * pixel, bottom, LEGEND_HEIGHT)
        x = box.right + spacing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('changed_nets', metavar='CHANGED_NETS')
    parser.add_argument('used_spares', metavar='USED_SPARES')
    parser.add_argument('picture', metavar='OUT.png')
    parser.add_argument('--lef', nargs='+', required=True, metavar='LEF')
    args = parser.parse_args()

    for path in [args.def_file, args.changed_nets, args.used_spares] + args.lef:
        if not os.path.isfile(path):
            raise SystemExit(f'missing input: {path}')

    # Layout
    header, parts = sections(args.def_file)
    for section in ('COMPONENTS', 'NETS'):
        if section not in parts:
            raise SystemExit(f'{args.def_file} has no {section} section')
    units = 1000
    die = None
    design = ''
    for line in header:
        words = line.split()
        if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            units = int(words[3])
        elif words[:1] == ['DIEAREA']:
            die = [int(words[i]) / units for i in (2, 3, 6, 7)]
        elif words[:1] == ['DESIGN']:
            design = words[1]
    if die is None:
        raise SystemExit(f'{args.def_file} has no DIEAREA')
    sizes, tech_lef = read_lefs(args.lef)

    # Changed wiring
    with open(args.changed_nets) as handle:
        changed = handle.read().split()
    widths = layer_widths(tech_lef, units)
    rules = rule_widths(parts.get('NONDEFAULTRULES', ['', '']))
    vias = via_layers(parts.get('VIAS', ['', '']), tech_lef)
    wanted = set(changed)
    found = {name: text for name, text in net_entries(parts['NETS']) if name in wanted}
    missing = [name for name in changed if name not in found]
    if missing:
        raise SystemExit(f'changed nets not in {args.def_file}: {" ".join(missing)}')
    wires = []
    via_points = []
    for name in changed:
        text = found[name]
        if '+ ROUTED' not in text:
            raise SystemExit(f'changed net {name} has no wiring in {args.def_file}')
        match = re.search(r'\+ NONDEFAULTRULE (\S+)', text.split('+ ROUTED', 1)[0])
        rects, placed = shapes(text, widths, rules[match.group(1)] if match else None, vias)
        wires += [(layer, x1 / units, y1 / units, x2 / units, y2 / units)
                  for layer, x1, y1, x2, y2 in rects]
        via_points += [(x / units, y / units) for _, _, x, y in placed]
    unknown = sorted({wire[0] for wire in wires} - {layer[0] for layer in LAYERS})
    if unknown:
        raise SystemExit(f'changed wiring on layers without a colour: {" ".join(unknown)}')

    # Cells
    windows = [(x - width / 2, y - height / 2, x + width / 2, y + height / 2)
               for _, (x, y), (width, height) in ZOOMS]
    cells = placed_cells(parts['COMPONENTS'], sizes, units, windows)
    used = set(read_used(args.used_spares))
    missing = sorted(used - {cell[0] for cell in cells})
    if missing:
        raise SystemExit(f'used spares not placed in {args.def_file}: {" ".join(missing)}')

    # The die is drawn at scale 1 and the zooms magnified below it, so
    # sizes in pixels are converted to um at the die's scale.
    die_box = db.DBox(*die)
    pixel = die_box.width() / (PICTURE_WIDTH - 2 * MARGIN)
    picture = Picture(pixel)

    # Whole die
    picture.box('frame', die_box)
    for cell in cells:
        kind = kind_of(cell, used)
        if kind in ('sram', 'spare', 'used'):
            picture.box(kind, db.DBox(*cell[2:]))
    minimum = DIE_WIRE * pixel
    for layer, *corners in wires:
        picture.box(layer, widened(db.DBox(*corners), minimum))
    half = MARKER_SIZE * pixel / 2
    for cell in cells:
        if cell[0] in used:
            x = (cell[2] + cell[4]) / 2
            y = (cell[3] + cell[5]) / 2
            picture.box('marker', db.DBox(x - half, y - half, x + half, y + half))
    for (title, _, _), window in zip(ZOOMS, windows):
        picture.box('window', db.DBox(*window))
        picture.text('text', title, window[0], window[3] + 5 * pixel, LABEL_HEIGHT)
    picture.text('text', f'Whole die, {die_box.width():.2f} x {die_box.height():.2f} um',
                 die_box.center().x, die_box.top + 12 * pixel, PANEL_TITLE_HEIGHT, 'centre')
    picture.text('text', f'{design}: metal-only change, {len(used)} spare cells wired in, '
                 f'{len(changed)} nets rerouted',
                 die_box.center().x, die_box.top + 48 * pixel, TITLE_HEIGHT, 'centre')

    # Zooms
    panel_width = (die_box.width() - PANEL_GAP * pixel) / 2
    panel_top = die_box.bottom - (PANEL_TITLE_HEIGHT + 30) * pixel
    panel_bottom = panel_top
    for column, ((title, _, (width, height)), window) in enumerate(zip(ZOOMS, windows)):
        scale = panel_width / width
        left = die_box.left + column * (panel_width + PANEL_GAP * pixel)
        trans = db.DCplxTrans(scale, 0, False, left - scale * window[0],
                              panel_top - scale * window[3])
        panel = db.DBox(*window).transformed(trans)
        inside = draw_zoom(picture, cells, used, wires, via_points, window, trans)
        picture.box('frame', panel)
        groups = sorted({GROUP_PREFIX.match(cell[0]).group(1) for cell in inside
                         if cell[0] in used})
        where = f', spare group {", ".join(groups)}' if groups else ''
        picture.text('text', f'{title}{where}, {width:g} x {height:g} um '
                     f'from ({window[0]:g}, {window[1]:g})',
                     panel.center().x, panel.top + 10 * pixel, PANEL_TITLE_HEIGHT, 'centre')
        panel_bottom = min(panel_bottom, panel.bottom)

    # Legend
    layers = sorted({wire[0] for wire in wires}, key=lambda layer: int(layer[1:]))
    add_legend(picture, layers, die_box.center().x, panel_bottom - 22 * pixel)

    picture.save(args.picture)
    print(f'Wrote {args.picture}: {len(changed)} nets, {len(wires)} wire shapes, '
          f'{len(used)} used spares, {len(cells)} cells drawn')


if __name__ == '__main__':
    main()
