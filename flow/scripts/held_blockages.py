"""Routing blockages for the scratch session of a route among held wires

Usage: held_blockages.py HELD_DEF BLOCKAGES_FILE

Each line of BLOCKAGES_FILE is 'LAYER X1 Y1 X2 Y2' in database units: the
box of a marker that the rule check read between a rerouted net and a held
wire, grown by a margin (held_route_check.tcl). The boxes are written into
the held DEF as layer blockages, which the scratch session's router keeps
its spacing from, so that the rerouted net takes another way past the held
wire. The spliced database never holds them. A missing or empty file
leaves the DEF as it is.
"""

import os
import re
import sys

held_def, blockages_file = sys.argv[1:3]
boxes = []
if os.path.exists(blockages_file):
    for number, line in enumerate(open(blockages_file), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not all(re.fullmatch(r"-?\d+", f) for f in fields[1:]):
            sys.exit(f"{blockages_file}:{number}: not 'LAYER X1 Y1 X2 Y2': {line.strip()}")
        layer, x1, y1, x2, y2 = fields[0], *map(int, fields[1:])
        boxes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
if not boxes:
    print(f"{held_def}: no routing blockage")
    sys.exit(0)

text = open(held_def).read()
if re.search(r"^BLOCKAGES ", text, re.M):
    sys.exit(f"{held_def} already has a BLOCKAGES section")
match = re.search(r"^SPECIALNETS ", text, re.M)
if match is None:
    sys.exit(f"{held_def} has no SPECIALNETS section")
section = [f"BLOCKAGES {len(boxes)} ;"]
for layer, x1, y1, x2, y2 in boxes:
    section.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
section.append("END BLOCKAGES\n")
text = text[:match.start()] + "\n".join(section) + "\n" + text[match.start():]
open(held_def, "w").write(text)
print(f"{held_def}: {len(boxes)} routing blockages")
