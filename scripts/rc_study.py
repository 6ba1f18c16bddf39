"""Compares estimated with extracted parasitics and timing of the routed block.

Usage: rc_study.py STUDY_DIR ROUTED_DEF

STUDY_DIR holds placement_slow.spef and global_route_slow.spef
(rc_study_estimate.tcl), extracted_slow.spef (the flow's extraction), and
SOURCE.clock.tsv and SOURCE.paths.tsv for each source (rc_study_timing.tcl).
Prints the tables of the run record.
"""

import collections
import re
import sys

import numpy

SOURCES = ["placement", "global_route", "extracted"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    cap_scale = res_scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif net and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * res_scale
            elif line.startswith("*") and " " in line and net is None:
                fields = line.split(maxsplit=1)
                if re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1].strip()
    return nets


def read_def_lengths(path):
    """Routed length (um) of each net on each layer, and its via count."""
    lengths = collections.defaultdict(lambda: collections.Counter())
    vias = collections.Counter()
    dbu = 1000.0
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(stripped.split()[3])
            elif stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", stripped)
                if not match or net is None:
                    continue
                layer, rest = match.groups()
                last = None
                for x, y in point.findall(rest):
                    if last is None:
                        last = (float(x), float(y))
                        continue
                    current = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    lengths[net][layer] += (abs(current[0] - last[0]) + abs(current[1] - last[1])) / dbu
                    last = current
                tail = point.sub("", rest).split()
                if tail and not tail[-1].startswith("RECT") and tail[-1] not in (";", "+"):
                    if re.match(r"\S*V\d", tail[-1]) or "via" in tail[-1].lower():
                        vias[net] += 1
    return lengths, vias


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]


def read_clock(path):
    """Clock arrival of each sink instance, and the arrivals of each group."""
    arrivals = {}
    groups = collections.defaultdict(list)
    with open(path) as table:
        for line in table:
            group, pin, arrival = line.rstrip("\n").split("\t")
            arrivals[pin.rsplit("/", 1)[0]] = float(arrival)
            groups[group].append(float(arrival))
    return arrivals, groups


def path_class(start, end, srams):
    start_inst = start.rsplit("/", 1)[0] if "/" in start else None
    end_inst = end.rsplit("/", 1)[0] if "/" in end else None
    if start_inst is None:
        if start.startswith("feature_in"):
            return "input, feature bus"
        if start.startswith("refill"):
            return "input, refill"
        return "input, other"
    if end_inst is None:
        return "output"
    if start_inst in srams:
        return "SRAM read"
    if end_inst in srams:
        return "SRAM write"
    return "register to register"


def fit(rows, columns):
    matrix = numpy.array([[row[0].get(column, 0.0) for column in columns] for row in rows])
    target = numpy.array([row[1] for row in rows])
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    return dict(zip(columns, solution))


def main(study, routed_def):
    spefs = {source: read_spef(f"{study}/{source}_slow.spef") for source in SOURCES}
    clocks = {source: read_clock(f"{study}/{source}.clock.tsv") for source in SOURCES}
    paths = {source: {row["endpoint"]: row for row in read_table(f"{study}/{source}.paths.tsv")}
             for source in SOURCES}
    lengths, vias = read_def_lengths(routed_def)
    srams = set()
    with open(f"{study}/extracted.clock.tsv") as table:
        for line in table:
            group, pin, _ = line.split("\t")
            if group.endswith("SRAMs"):
                srams.add(pin.rsplit("/", 1)[0])
    with open(f"{study}/clock_nets.txt") as table:
        clock_nets = {line.strip() for line in table if line.strip()}

    # Clock sinks by group
    print("Clock arrival by sink group, slow corner (ps)")
    print(f"  {'group':28s}" + "".join(f"{source:>14s}" for source in SOURCES))
    for group in sorted(clocks["extracted"][1]):
        means = [numpy.mean(clocks[source][1][group]) for source in SOURCES]
        print(f"  {group:28s}" + "".join(f"{mean:14.1f}" for mean in means))
    for source in SOURCES:
        groups = clocks[source][1]
        lead = numpy.mean(groups["core_clk registers"]) - numpy.mean(groups["core_clk SRAMs"])
        print(f"  SRAM lead on the registers' mean, {source}: {lead:.1f}")

    # Nets by kind
    print()
    print("Wire capacitance and resistance, extracted over estimate (sum over nets)")
    print(f"  {'nets':28s}{'count':>7s}{'C place':>10s}{'C route':>10s}{'C ext':>10s}"
          f"{'R place':>10s}{'R route':>10s}{'R ext':>10s}")
    kinds = collections.defaultdict(list)
    for net in spefs["extracted"]:
        if not all(net in spefs[source] for source in SOURCES):
            continue
        length = sum(lengths.get(net, {}).values())
        if net in clock_nets:
            kind = "clock"
        elif length < 10:
            kind = "signal, under 10 um"
        elif length < 50:
            kind = "signal, 10 to 50 um"
        else:
            kind = "signal, 50 um and over"
        kinds[kind].append(net)
    for kind in sorted(kinds):
        nets = kinds[kind]
        sums = {source: numpy.sum([spefs[source][net] for net in nets], axis=0) for source in SOURCES}
        print(f"  {kind:28s}{len(nets):7d}" + "".join(f"{sums[s][0]:10.0f}" for s in SOURCES)
              + "".join(f"{sums[s][1]:10.0f}" for s in SOURCES))

    # Per-layer values fitted to the extraction
    print()
    print("Per-layer values fitted to the extracted nets (signal nets over 10 um)")
    rows_c = []
    rows_r = []
    for kind in ("signal, 10 to 50 um", "signal, 50 um and over"):
        for net in kinds[kind]:
            layers = dict(lengths.get(net, {}))
            layers["via"] = vias.get(net, 0)
            rows_c.append((layers, spefs["extracted"][net][0]))
            rows_r.append((layers, spefs["extracted"][net][1]))
    columns = [layer for layer in LAYERS if any(row[0].get(layer) for row in rows_c)] + ["via"]
    cap = fit(rows_c, columns)
    res = fit(rows_r, columns)
    print(f"  {'layer':8s}{'C fF/um':>10s}{'R ohm/um':>10s}")
    for column in columns:
        print(f"  {column:8s}{cap[column]:10.4f}{res[column]:10.4f}")

    # Endpoints by path class
    print()
    print("Setup slack by path class, slow corner (ps): worst, and the mean change of the")
    print("worst 50 extracted endpoints from the global-route estimate")
    print(f"  {'class':24s}{'count':>7s}" + "".join(f"{source:>14s}" for source in SOURCES)
          + f"{'slack':>9s}{'launch':>9s}{'data':>9s}{'capture':>9s}")
    classes = collections.defaultdict(list)
    for end, row in paths["extracted"].items():
        if all(end in paths[source] for source in SOURCES):
            classes[path_class(row["startpoint"], end, srams)].append(end)
    for name in sorted(classes):
        ends = classes[name]
        worst = [min(float(paths[source][end]["slack"]) for end in ends) for source in SOURCES]
        ranked = sorted(ends, key=lambda end: float(paths["extracted"][end]["slack"]))[:50]
        deltas = collections.defaultdict(list)
        for end in ranked:
            before = paths["global_route"][end]
            after = paths["extracted"][end]
            start = after["startpoint"]
            launch = {}
            capture = {}
            for source in ("global_route", "extracted"):
                arrivals = clocks[source][0]
                launch[source] = arrivals.get(start.rsplit("/", 1)[0], 0.0)
                capture[source] = arrivals.get(end.rsplit("/", 1)[0], 0.0)
            deltas["slack"].append(float(after["slack"]) - float(before["slack"]))
            deltas["launch"].append(launch["extracted"] - launch["global_route"])
            data_before = float(before["arrival"]) - launch["global_route"]
            data_after = float(after["arrival"]) - launch["extracted"]
            deltas["data"].append(data_after - data_before)
            deltas["capture"].append(capture["extracted"] - capture["global_route"])
        print(f"  {name:24s}{len(ends):7d}" + "".join(f"{value:14.1f}" for value in worst)
              + "".join(f"{numpy.mean(deltas[key]):9.1f}"
                        for key in ("slack", "launch", "data", "capture")))


if __name__ == "__main__":
    main(*sys.argv[1:])
