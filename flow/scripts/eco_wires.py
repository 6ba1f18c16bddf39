#!/usr/bin/env python3
"""Held wires of a metal-only change, on DEF files written by OpenROAD."""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def sections(path):
    """Header lines, and the lines of each section by its keyword."""
    parts = {}
    order = []
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ''
            if current is None and word in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS',
                                            'NONDEFAULTRULES', 'VIAS', 'BLOCKAGES'):
                current = word
                parts[current] = [line]
                order.append(current)
            elif current is not None:
                parts[current].append(line)
                if line.startswith('END ' + current):
                    current = None
            else:
                order.append(line)
    return order, parts


def net_entries(lines):
    """Name and text of each net of a NETS or SPECIALNETS section."""
    entries = []
    for line in lines[1:-1]:
        if line.startswith('    - '):
            name = line.split()[1]
            entries.append([name, line])
        elif entries:
            entries[-1][1] += line
        else:
            raise SystemExit(f'unexpected line before the first net: {line!r}')
    return entries


def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == 'LAYER':
                layer = words[1]
            elif layer and words[:1] == ['WIDTH'] and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif layer and words[:1] == ['END'] and words[1:2] == [layer]:
                layer = None
    return widths


def rule_widths(lines):
    rules = {}
    name = None
    for line in lines[1:-1]:
        words = line.split()
        if words[:1] == ['-']:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
            rules[name][words[2]] = int(words[words.index('WIDTH') + 1])
    return rules


def via_layers(lines, tech_lef):
    """Bottom and top routing layer of every via, from the LEF and the DEF."""
    layers = {}
    via = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['VIA'] and len(words) >= 2:
                via = words[1]
                layers[via] = []
            elif via and words[:1] == ['LAYER'] and words[1].startswith('M'):
                layers[via].append(words[1])
            elif via and words[:1] == ['END'] and words[1:2] == [via]:
                via = None
    for line in lines[1:-1]:
        words = line.split()
        if words[:1] != ['-']:
            continue
        if 'LAYERS' in words:
            at = words.index('LAYERS')
            layers[words[1]] = [words[at + 1], words[at + 3]]
        else:
            layers[words[1]] = [words[i + 1] for i, word in enumerate(words)
                                if word == 'RECT' and words[i + 1].startswith('M')]
    return layers


def shapes(text, widths, rule, vias):
    """Rectangles and vias of a net's regular wiring."""
    words = TOKEN.findall(text.split('+ ROUTED', 1)[1])
    rects = []
    placed = []
    i = 0
    while i < len(words):
        if words[i] in ('NEW', ';'):
            i += 1
            continue
        layer = words[i]
        i += 1
        width = widths[layer]
        if words[i] == 'TAPER':
            i += 1
        elif rule:
            width = rule.get(layer, width)
        points = []
        while i < len(words) and words[i] not in ('NEW', ';'):
            if words[i] == '(' and words[i - 1] == 'RECT':
                x, y = points[-1][:2]
                dx1, dy1, dx2, dy2 = (int(word) for word in words[i + 1:i + 5])
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                i += 6
            elif words[i] == '(':
                end = words.index(')', i)
                values = words[i + 1:end]
                x = points[-1][0] if values[0] == '*' else int(values[0])
                y = points[-1][1] if values[1] == '*' else int(values[1])
                ext = int(values[2]) if len(values) == 3 else width // 2
                if points:
                    px, py, pext = points[-1]
                    half = width // 2
                    if py == y:
                        left, right = sorted([(px, pext), (x, ext)])
                        rects.append((layer, left[0] - left[1], y - half,
                                      right[0] + right[1], y + half))
                    elif px == x:
                        low, high = sorted([(py, pext), (y, ext)])
                        rects.append((layer, x - half, low[0] - low[1],
                                      x + half, high[0] + high[1]))
                    else:
                        raise SystemExit(f'diagonal wire in {text.split()[1]}')
                points.append((x, y, ext))
                i = end + 1
            elif words[i] == 'RECT':
                i += 1
            elif words[i] in vias:
                x, y = points[-1][:2]
                placed.append((layer, words[i], x, y))
                layer = vias[words[i]][1] if vias[words[i]][0] == layer else vias[words[i]][0]
                width = widths[layer]
                i += 1
            else:
                raise SystemExit(f'unknown word {words[i]!r} in the wiring of {text.split()[1]}')
    return rects, placed


def hold(args):
    # Every routed net but the changed ones becomes a special net made of
    # the exact rectangles and vias of its wiring, so that the router can
    # neither rip it up nor move it.
    order, parts = sections(args.patched)
    changed = set(open(args.changed).read().split())
    units = 1000
    for line in order:
        if isinstance(line, str) and line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
    widths = layer_widths(args.tech_lef, units)
    rules = rule_widths(parts.get('NONDEFAULTRULES', ['', '']))
    vias = via_layers(parts.get('VIAS', ['', '']), args.tech_lef)

    regular = []
    special = net_entries(parts['SPECIALNETS'])
    held = 0
    unrouted = []
    for name, text in net_entries(parts['NETS']):
        if name in changed or '+ ROUTED' not in text:
            regular.append(text)
            if name not in changed and len(re.findall(r'\( ', text.split('+')[0])) > 1:
                unrouted.append(name)
            continue
        header = text.split('+ ROUTED', 1)[0]
        match = re.search(r'\+ NONDEFAULTRULE (\S+)', header)
        rule = rules[match.group(1)] if match else None
        rects, placed = shapes(text, widths, rule, vias)
        header = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', header).rstrip()
        body = [header + '\n']
        for index, (layer, via, x, y) in enumerate(placed):
            keyword = '+ ROUTED' if index == 0 else 'NEW'
            body.append(f'      {keyword} {layer} 0 ( {x} {y} ) {via}\n')
        for layer, x1, y1, x2, y2 in rects:
            body.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n')
        body.append('    ;\n')
        special.append([name, ''.join(body)])
        held += 1

    with open(args.out, 'w') as out:
        for item in order:
            if item in parts:
                if item == 'SPECIALNETS':
                    out.write(f'SPECIALNETS {len(special)} ;\n')
                    out.writelines(text for _, text in special)
                    out.write('END SPECIALNETS\n')
                elif item == 'NETS':
                    out.write(f'NETS {len(regular)} ;\n')
                    out.writelines(regular)
                    out.write('END NETS\n')
                else:
                    out.writelines(parts[item])
            else:
                out.write(item)
    print(f'Held nets: {held}, changed nets: {len(changed)}, '
          f'other nets left to route: {len(unrouted)}')
    if unrouted:
        print('Unrouted nets with pins: ' + ' '.join(unrouted[:20]))
        return 1
    return 0


def compare(args):
    # Cells, fill, pins, power and every unchanged net's wiring must match.
    changed = set(open(args.changed).read().split())
    _, before = sections(args.before)
    _, after = sections(args.after)
    failures = 0
    for section in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'BLOCKAGES'):
        if before.get(section) != after.get(section):
            print(f'{section} differ')
            failures += 1
    before_nets = dict(net_entries(before['NETS']))
    after_nets = dict(net_entries(after['NETS']))
    added = sorted(set(after_nets) - set(before_nets) - changed)
    removed = sorted(set(before_nets) - set(after_nets) - changed)
    altered = sorted(name for name in before_nets
                     if name in after_nets and name not in changed
                     and before_nets[name] != after_nets[name])
    for label, names in (('added', added), ('removed', removed), ('changed', altered)):
        if names:
            print(f'Nets {label} beyond the changed ones: {len(names)}, ' + ' '.join(names[:10]))
            failures += 1
    held = len(set(before_nets) & set(after_nets) - changed)
    print(f'Held nets compared: {held}, with other wiring: {len(altered)}; '
          f'changed nets: {" ".join(sorted(changed))}')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    hold_parser = commands.add_parser('hold')
    hold_parser.add_argument('patched')
    hold_parser.add_argument('changed')
    hold_parser.add_argument('tech_lef')
    hold_parser.add_argument('out')
    compare_parser = commands.add_parser('compare')
    compare_parser.add_argument('before')
    compare_parser.add_argument('after')
    compare_parser.add_argument('changed')
    args = parser.parse_args()
    sys.exit(hold(args) if args.command == 'hold' else compare(args))


if __name__ == '__main__':
    main()
