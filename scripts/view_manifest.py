"""Manifest of the hand-off views: checksums, commit, run, corners and modes, spare cells"""

import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys

NAME = "MANIFEST.json"
SPARE_COLUMNS = ["instance", "cell", "x_um", "y_um", "orientation", "group"]
ORIENTATIONS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}


def commit(root):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("-dirty" if changes else "")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def liberty_conditions(path):
    """Voltage and temperature that the model states"""
    head = path.read_text(errors="replace")[:4000]
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-0-9.]+)\s*;", head)
        if not match:
            sys.exit(f"{path}: no {key}")
        found[key] = float(match.group(1))
    return {"voltage_v": found["nom_voltage"], "temperature_c": found["nom_temperature"]}


def spare_table(path):
    """Spare cells as the views step listed them from the final database"""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != SPARE_COLUMNS:
        sys.exit(f"{path}: the first line is not the column names {' '.join(SPARE_COLUMNS)}")
    spares = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            instance, cell, x, y, orientation, group = fields
            place = {"x_um": float(x), "y_um": float(y), "orientation": orientation}
            group = int(group)
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed line '{line}'")
        if orientation not in ORIENTATIONS:
            sys.exit(f"{path}:{number}: orientation {orientation}")
        spares.append({"instance": instance, "cell": cell, "place": place, "group": group})
    return spares


def spare_uses(path, spares):
    """Use of each wired spare, which must be in the spare table"""
    cells = {spare["instance"]: spare["cell"] for spare in spares}
    uses = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split(maxsplit=2)
        if len(fields) != 3 or fields[0] not in cells or cells[fields[0]] != fields[1]:
            sys.exit(f"{path}:{number}: no spare of the table: '{line}'")
        uses[fields[0]] = fields[2]
    if not uses:
        sys.exit(f"{path}: no spare listed")
    return uses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--spares", required=True, type=pathlib.Path)
    # Spares that a change in metal only wired: instance, cell, use
    parser.add_argument("--spare-use", type=pathlib.Path)
    # FILE:KIND, or FILE:KIND:CORNER:MODE for a timing view
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent

    entries = []
    for view in arguments.views:
        name, kind, *timing = view.split(":")
        path = arguments.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"{path} is missing or empty")
        entry = {"file": name, "kind": kind, "bytes": path.stat().st_size, "sha256": checksum(path)}
        if timing:
            entry["corner"], entry["mode"] = timing
            if kind == "liberty":
                entry.update(liberty_conditions(path))
        entries.append(entry)

    spares = spare_table(arguments.spares)
    if arguments.spare_use:
        uses = spare_uses(arguments.spare_use, spares)
        for spare in spares:
            spare["use"] = uses.get(spare["instance"], "free")

    # The folder is the whole hand-off, so a file from an older flow must not
    # sit beside the views unlisted.
    listed = {entry["file"] for entry in entries} | {NAME}
    stray = sorted(path.name for path in arguments.folder.iterdir() if path.name not in listed)
    if stray:
        sys.exit(f"{arguments.folder} holds files that are no views: {' '.join(stray)}")

    manifest = {
        "design": arguments.design,
        "commit": commit(root),
        "run": arguments.run,
        "written_by": "scripts/view_manifest.py",
        "files": entries,
        "spares": spares,
    }
    (arguments.folder / NAME).write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"{arguments.folder / NAME}: {len(entries)} files, {len(spares)} spare cells, "
          f"commit {manifest['commit']}, run {arguments.run}")


if __name__ == "__main__":
    main()
