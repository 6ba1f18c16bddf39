"""Run-time copy of the technology LEF for the scratch routing session of a route among held wires"""

import re
import sys

# The router keeps no corner spacing (LEF58_CORNERSPACING, 20 nm on M2
# and M3) to wires held as special nets. A spacing table whose spacing is
# 20 nm where two shapes do not run in parallel and 18 nm where they do
# makes it keep that distance from every shape, held ones included.
TABLE = (" SPACINGTABLE\n"
         "   PARALLELRUNLENGTH 0.0 0.001\n"
         "   WIDTH 0.0 0.020 0.018 ;\n")

source, target = sys.argv[1:3]
text = open(source).read()
count = 0
for layer in ("M2", "M3"):
    block = re.search(rf"^LAYER {layer}\n.*?^END {layer}\n", text, re.S | re.M)
    if block is None:
        sys.exit(f"{source}: no layer {layer}")
    body, replaced = re.subn(r"^ SPACING 0\.018 ; # Min Spacing\n", TABLE, block.group(0), flags=re.M)
    if replaced != 1:
        sys.exit(f"{source}: layer {layer} has no single minimum spacing of 0.018")
    text = text[:block.start()] + body + text[block.end():]
    count += replaced
open(target, "w").write(text)
print(f"{target}: spacing tables on M2 and M3")
