#!/usr/bin/env python3
"""Routed length of each changed net before and after a metal-only change"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_wires import layer_widths, net_entries, rule_widths, sections, shapes, via_layers  # noqa: E402


def lengths(def_file, names, tech_lef):
    order, parts = sections(def_file)
    units = 1000
    for line in order:
        if isinstance(line, str) and line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
    widths = layer_widths(tech_lef, units)
    vias = via_layers(parts.get('VIAS', ['', '']), tech_lef)
    rules = rule_widths(parts.get('NONDEFAULTRULES', ['', '']))
    found = {}
    for name, text in net_entries(parts['NETS']):
        if name not in names:
            continue
        if '+ ROUTED' not in text:
            found[name] = 0.0
            continue
        rule = None
        for word in text.split('+ ROUTED', 1)[0].split('+')[1:]:
            fields = word.split()
            if fields[:1] == ['NONDEFAULTRULE']:
                rule = rules[fields[1]]
        rects, _ = shapes(text, widths, rule, vias)
        # A segment's rectangle is its length plus half a width at each end
        total = 0
        for layer, x1, y1, x2, y2 in rects:
            width = min(x2 - x1, y2 - y1)
            total += max(x2 - x1, y2 - y1) - width
        found[name] = total / units
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('changed')
    parser.add_argument('tech_lef')
    parser.add_argument('out')
    args = parser.parse_args()
    names = open(args.changed).read().split()
    before = lengths(args.before, set(names), args.tech_lef)
    after = lengths(args.after, set(names), args.tech_lef)
    missing = [name for name in names if name not in after]
    if missing:
        sys.exit(f'{args.after}: no net {" ".join(missing)}')
    lines = [f'{"net":<44} {"before":>9} {"after":>9} {"added":>9}']
    for name in names:
        old = before.get(name)
        lines.append(f'{name:<44} {"new" if old is None else f"{old:.2f}":>9} '
                     f'{after[name]:9.2f} {after[name] - (old or 0):+9.2f}')
    total_before = sum(before.values())
    total_after = sum(after.values())
    lines.append(f'{"total":<44} {total_before:9.2f} {total_after:9.2f} '
                 f'{total_after - total_before:+9.2f}')
    pathlib.Path(args.out).write_text('\n'.join(lines) + '\n')
    print(f'Changed nets: {len(names)}, routed length {total_before:.1f} um before, '
          f'{total_after:.1f} um after, {total_after - total_before:+.1f} um')


if __name__ == '__main__':
    main()
