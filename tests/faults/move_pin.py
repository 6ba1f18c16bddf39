"""Deliberate fault: a copy of the abstract with the pin of refill_data[224] 24 nm to the east"""

import decimal
import pathlib
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: move_pin.py LEF COPY")
source, copy = (pathlib.Path(argument) for argument in sys.argv[1:])
lines = source.read_text().splitlines()

pin = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", "refill_data[224]"]:
        pin = number
    elif pin is not None and words[:1] == ["END"]:
        break
    elif pin is not None and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (decimal.Decimal(word) for word in words[1:5])
        step = decimal.Decimal("0.024")
        indent = re.match(r"\s*", line).group()
        lines[number] = f"{indent}RECT  {x0 + step} {y0} {x1 + step} {y1} ;"
        break
if pin is None or words[:1] != ["RECT"]:
    sys.exit(f"{source}: no rectangle of refill_data[224]")

copy.write_text("\n".join(lines) + "\n")
print(f"moved {' '.join(words[1:5])} of refill_data[224] by 0.024 um east in {copy}")
