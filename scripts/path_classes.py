#!/usr/bin/env python3
"""Tables of path_classes.tcl's reports: failing endpoints by class, the worst
path of each class, and the parts of each input class's delay."""

import argparse
import json
import os
import sys

PS = 1e12


def read_report(path):
    """The checks of one JSON report, worst first. OpenSTA may print
    warnings ahead of it, and gives one path for each path group."""
    with open(path) as handle:
        text = handle.read()
    start = text.find('{"checks"')
    if start < 0:
        raise ValueError(f"{path}: no JSON path report")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        raise ValueError(f"{path}: no path")
    return sorted(checks, key=lambda check: check["slack"])


def flavour(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return "macro"


def stages(check):
    """Cell arcs of a path's data part: (instance, cell, input arrival,
    output arrival, wire before it, Manhattan length before it in um)."""
    points = check["source_path"]
    result = []
    previous = points[0]
    index = 1
    while index + 1 < len(points):
        pin_in, pin_out = points[index], points[index + 1]
        if pin_in["instance"] != pin_out["instance"] or not pin_in["instance"]:
            index += 1
            continue
        wire = (pin_in["arrival"] - previous["arrival"]) * PS
        length = (abs(pin_in["x"] - previous["x"]) + abs(pin_in["y"] - previous["y"])) * 1e6
        result.append((pin_in["instance"], pin_in["cell"], pin_in["arrival"] * PS,
                       pin_out["arrival"] * PS, wire, length))
        previous = pin_out
        index += 2
    end = points[-1]
    last_wire = (end["arrival"] - previous["arrival"]) * PS
    last_length = (abs(end["x"] - previous["x"]) + abs(end["y"] - previous["y"])) * 1e6
    return result, last_wire, last_length


def describe(check):
    arcs, last_wire, last_length = stages(check)
    logic = [arc for arc in arcs if not arc[1].startswith("HB")]
    holds = [arc for arc in arcs if arc[1].startswith("HB")]
    flavours = {}
    for arc in arcs:
        flavours[flavour(arc[1])] = flavours.get(flavour(arc[1]), 0) + 1
    return {
        "slack": check["slack"] * PS,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "depth": len(logic),
        "flavours": " ".join(f"{name} {count}" for name, count in sorted(flavours.items())),
        "wire_um": sum(arc[5] for arc in arcs) + last_length,
        "wire_ps": sum(arc[4] for arc in arcs) + last_wire,
        "hold_cells": len(holds),
        "hold_ps": sum(arc[3] - arc[2] for arc in holds),
        "arcs": arcs,
    }


def input_split(check, means):
    """A port path at SS: port buffer, other logic, hold delay, wire, and the
    capture clock against the registers' mean arrival."""
    info = describe(check)
    arcs = info["arcs"]
    port_buffer = sum(arc[3] - arc[2] for arc in arcs if arc[0].startswith("input"))
    hold = info["hold_ps"]
    logic = sum(arc[3] - arc[2] for arc in arcs) - port_buffer - hold
    points = check["source_path"]
    inside = (points[-1]["arrival"] - points[0]["arrival"]) * PS
    capture = check["target_clock_path"][-1]["arrival"] * PS if check["target_clock_path"] else 0.0
    return {
        "inside": inside,
        "port_buffer": port_buffer,
        "logic": logic,
        "hold": hold,
        "wire": info["wire_ps"],
        "capture": capture - means,
        "slack": info["slack"],
        "end": info["end"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="path_classes.tcl's output folder")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    folder = args.folder

    counts = os.path.join(folder, "counts.tsv")
    rows = [line.rstrip("\n").split("\t") for line in open(counts)][1:]
    if not rows:
        sys.exit(f"{counts}: no classes")
    means = {}
    for line in list(open(os.path.join(folder, "means.tsv")))[1:]:
        corner, value = line.split()
        means[corner] = float(value)

    print(args.title or folder)
    print()
    print("Failing endpoints and worst slack by class (setup at SS, hold at FF, ps)")
    print()
    header = f"{'class':18} {'setup fail':>12} {'worst':>8} {'hold fail':>12} {'worst':>8}"
    print(header)
    table = {}
    for name, check, total, failing, worst in rows:
        table.setdefault(name, {})[check] = (int(total), int(failing), worst)
    for name, checks in table.items():
        setup = checks.get("max", (0, 0, "none"))
        hold = checks.get("min", (0, 0, "none"))
        print(f"{name:18} {setup[1]:>5} / {setup[0]:<5} {setup[2]:>8} {hold[1]:>5} / {hold[0]:<5} {hold[2]:>8}")

    print()
    print("Worst setup path of each class at SS")
    print()
    print(f"{'class':18} {'slack':>7} {'depth':>5} {'wire um':>8} {'wire ps':>8} {'hold cells':>10} {'hold ps':>8}  flavours")
    for name in table:
        path = os.path.join(folder, f"{name}_max.json")
        if not os.path.exists(path):
            print(f"{name:18} no path")
            continue
        info = describe(read_report(path)[0])
        print(f"{name:18} {info['slack']:7.1f} {info['depth']:5d} {info['wire_um']:8.1f} {info['wire_ps']:8.1f} "
              f"{info['hold_cells']:10d} {info['hold_ps']:8.1f}  {info['flavours']}")
        print(f"{'':18} {info['start']} -> {info['end']}")

    print()
    print("Input classes: delay inside the block of the worst setup path at SS, and hold of the same endpoint at FF (ps)")
    print()
    print(f"{'class':16} {'inside':>7} {'port buf':>8} {'logic':>7} {'hold':>7} {'wire':>7} {'capture':>8} {'setup':>7}"
          f" {'FF hold':>8} {'FF hold cells':>13} {'least SS':>8}")
    for name in table:
        setup_path = os.path.join(folder, f"{name}_max.json")
        hold_path = os.path.join(folder, f"{name}_same_end_min.json")
        if not name.endswith("_in") or not os.path.exists(setup_path):
            continue
        slow = input_split(read_report(setup_path)[0], means["slow"])
        fast_checks = read_report(hold_path) if os.path.exists(hold_path) else []
        if not fast_checks:
            print(f"{name:16} no hold path at FF")
            continue
        fast_check = fast_checks[0]
        fast = describe(fast_check)
        # Hold delay that FF hold could give back, at the SS/FF ratio of the
        # hold cells on the path
        ratio = slow["hold"] / fast["hold_ps"] if fast["hold_ps"] > 0 else 0.0
        spare = max(fast["slack"], 0.0) * ratio
        least = slow["inside"] - min(spare, slow["hold"])
        print(f"{name:16} {slow['inside']:7.1f} {slow['port_buffer']:8.1f} {slow['logic']:7.1f} {slow['hold']:7.1f} "
              f"{slow['wire']:7.1f} {slow['capture']:8.1f} {slow['slack']:7.1f} {fast['slack']:8.1f} "
              f"{fast['hold_cells']:5d} {fast['hold_ps']:7.1f} {least:8.1f}")
        print(f"{'':16} {slow['end']}")


if __name__ == "__main__":
    main()
