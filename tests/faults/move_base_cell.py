"""Deliberate fault: release 1.1's fingerprint with one cell a site to the east"""

import gzip
import pathlib

path = pathlib.Path("eco/release_1.1.fingerprint.gz")
lines = gzip.decompress(path.read_bytes()).decode().splitlines()
for number, line in enumerate(lines):
    name, master, x, y, orientation = line.split()
    if not master.startswith(("FILLER", "TAPCELL")):
        lines[number] = " ".join([name, master, str(int(x) + 54), y, orientation])
        break
else:
    raise SystemExit(f"{path}: no logic cell")
path.write_bytes(gzip.compress(("\n".join(lines) + "\n").encode(), mtime=0))
print(f"moved {name} by one site in {path}")
