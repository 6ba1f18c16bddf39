#!/usr/bin/env python3
"""Scan chains of the warp engine netlist, traced from SI and QN, and the verdict of the shift simulation."""

import argparse
import glob
import gzip
import json
import os
import re
import sys

CHAINS = 16
CFG_CHAIN = 15
FIRST_STAGE_NAME = re.compile(r"_sync\.stage1\b")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class CheckError(Exception):
    pass


# Liberty boolean functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expression():
        node = and_expression()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_expression())
        return node

    def and_expression():
        node = xor_expression()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_expression())
        return node

    def xor_expression():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = or_expression()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"unparsed Liberty function '{text}'")
        return ("var", token)

    tree = or_expression()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


# Liberty cells: pin directions, functions, flops and clock gates

LIBERTY_LINE = re.compile(
    r"^[ \t]*(cell|pin|bus|direction|function|clock_gate_\w+_pin|clock_gating_integrated_cell"
    r"|ff|latch|statetable|clocked_on|next_state)\b([^\n]*)", re.M)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = pin = flop = None
    for match in LIBERTY_LINE.finditer(text):
        keyword, rest = match.groups()
        if keyword == "cell":
            name = re.match(r"\s*\(\s*\"?([^)\"\s]+)", rest)
            if name:
                cell = cells.setdefault(name.group(1), {
                    "pins": {}, "functions": {}, "flop": None, "sequential": False,
                    "gate": False, "gate_pins": {}, "library": path})
                pin = flop = None
            continue
        if cell is None:
            continue
        if keyword in ("pin", "bus"):
            name = re.match(r"\s*\(\s*\"?([^)\"\s]+)", rest)
            if name:
                pin = name.group(1)
        elif keyword == "direction" and pin is not None:
            cell["pins"][pin] = re.match(r"\s*:\s*(\w+)", rest).group(1)
        elif keyword == "function" and pin is not None:
            value = re.match(r"\s*:\s*\"([^\"]*)\"", rest)
            if value:
                cell["functions"][pin] = value.group(1)
        elif keyword.startswith("clock_gate_") and pin is not None:
            if re.match(r"\s*:\s*true", rest):
                cell["gate_pins"][keyword] = pin
        elif keyword == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif keyword in ("ff", "latch", "statetable"):
            names = re.match(r"\s*\(\s*\"?([^,\")]*)\"?\s*,\s*\"?([^\")]*)\"?\s*\)", rest)
            if names:
                cell["sequential"] = True
                if keyword == "ff":
                    flop = cell["flop"] = {"state": names.group(1).strip(),
                                           "inverse": names.group(2).strip()}
                pin = None
        elif keyword in ("clocked_on", "next_state") and flop is not None:
            value = re.match(r"\s*:\s*\"([^\"]*)\"", rest)
            if value:
                flop[keyword] = value.group(1)


def classify(cells):
    """Mark repeaters (buffers and inverters) and scan flops, with the
    polarity from input to output."""
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        cell["inputs"], cell["outputs"] = inputs, outputs
        cell["repeater"] = None
        cell["scan"] = None
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"] \
                and not cell["sequential"]:
            tree = parse_function(cell["functions"][outputs[0]])
            if variables(tree) == {inputs[0]}:
                low = evaluate(tree, {inputs[0]: False})
                high = evaluate(tree, {inputs[0]: True})
                if low != high:
                    cell["repeater"] = {"input": inputs[0], "output": outputs[0], "inverts": low}
        flop = cell["flop"]
        if flop and "SI" in inputs and "SE" in inputs and "next_state" in flop:
            next_state = parse_function(flop["next_state"])
            polarity = set()
            for shifted in (False, True):
                values = {pin: False for pin in inputs}
                values.update({"SE": True, "SI": shifted})
                state = evaluate(next_state, values)
                for output in outputs:
                    tree = parse_function(cell["functions"].get(output, ""))
                    value = evaluate(tree, {flop["state"]: state, flop["inverse"]: not state})
                    polarity.add((output, value != shifted))
            if len(outputs) != 1 or len(polarity) != 1:
                raise CheckError(f"{name}: scan output polarity not understood")
            cell["scan"] = {"clock": flop["clocked_on"].strip(), "output": outputs[0],
                            "inverts": polarity.pop()[1]}


# Gate-level Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    leftover = TOKEN.sub(" ", text).strip()
    if leftover:
        raise CheckError(f"unparsed netlist text near '{leftover[:40]}'")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError("netlist ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}'")
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    vectors = {}
    ports = {}
    wires = set()
    instances = []
    assigns = []

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if token == ")":
            nonlocal position
            position -= 1
            return []
        if re.match(r"\d", token):
            match = re.match(r"(\d+)'[bB]([01_]+)$", token)
            if not match:
                raise CheckError(f"netlist constant '{token}' not understood")
            return ["1'b" + bit for bit in match.group(2).replace("_", "")[-int(match.group(1)):]]
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = int(take())
            take("]")
            return [f"{name}[{index}]"]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = name_of(take())
            if module != top:
                raise CheckError(f"netlist holds module {module}, expected only {top}")
            take("(")
            while take() != ")":
                pass
            take(";")
        elif token == "endmodule":
            break
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = name_of(take())
                wires.add(name)
                if width:
                    vectors[name] = width
                if token != "wire":
                    ports[name] = (token, width)
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CheckError("netlist assign of unequal widths")
            assigns.extend(zip(left, right))
        else:
            cell = token
            name = name_of(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression()
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            instances.append({"name": name, "cell": cell, "pins": pins})
    return ports, wires, instances, assigns


# Liberty files for the cells of the netlist

def liberty_files(platform, instances):
    library = os.path.join(platform, "lib", "NLDM")
    files = set()
    for cell in {instance["cell"] for instance in instances}:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if match:
            vt = VT_NAMES.get(match.group(1))
            if vt is None:
                raise CheckError(f"no threshold voltage known for {cell}")
            for group in LIBERTY_GROUPS:
                found = glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
                if len(found) != 1:
                    raise CheckError(f"{len(found)} {group} {vt} Liberty files in {library}, expected one")
                files.add(found[0])
        else:
            path = os.path.join(library, cell + ".lib")
            if not os.path.exists(path):
                raise CheckError(f"no Liberty view of {cell}")
            files.add(path)
    return sorted(files)


# Simulation copy

def simulation_copy(netlist, wires, instances, output):
    """Copy of the netlist for the simulator, with every instance that has
    the name of a net renamed. Verilog gives both one name space, and the
    simulator rejects the clash."""
    clashes = {instance["name"] for instance in instances} & wires
    with open(netlist) as handle:
        text = handle.read()
    for name in sorted(clashes):
        written = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
        pattern = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)" + re.escape(written) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + written.rstrip() + "_instance"
                                   + (" " if written.endswith(" ") else "") + match.group(2), text)
        if count != 1:
            raise CheckError(f"instance {name} not found once in the netlist")
    with open(output, "w") as handle:
        handle.write(text)
    return sorted(clashes)


# Chain tracing

def trace(netlist, platform, top, simulation_netlist):
    ports, wires, instances, assigns = read_netlist(netlist, top)
    libraries = liberty_files(platform, instances)
    cells = {}
    for path in libraries:
        read_liberty(path, cells)
    classify(cells)

    clashes = simulation_copy(netlist, wires, instances, simulation_netlist)

    for instance in instances:
        if instance["cell"] not in cells:
            raise CheckError(f"{instance['name']}: cell {instance['cell']} not in Liberty")

    # Driver of every net bit
    drivers = {}
    for name, (direction, width) in ports.items():
        if direction == "input":
            bits = [f"{name}[{i}]" for i in range(min(width), max(width) + 1)] if width else [name]
            for bit in bits:
                drivers[bit] = ("port", bit)
    for left, right in assigns:
        drivers[left] = ("assign", right)
    for instance in instances:
        cell = cells[instance["cell"]]
        for pin, bits in instance["pins"].items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{instance['name']}: no pin {pin} on {instance['cell']}")
            if direction != "output":
                continue
            for offset, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                if bit in drivers and not bit.startswith("1'b"):
                    raise CheckError(f"net {bit} has two drivers")
                drivers[bit] = ("cell", instance, label)

    def single(instance, pin):
        bits = instance["pins"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def source(net):
        """Follow repeaters and assigns back from a net: the driver reached
        and the number of inversions on the way."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                return driver, inversions
            instance = driver[1]
            repeater = cells[instance["cell"]]["repeater"]
            if repeater is None:
                return driver, inversions
            inversions += repeater["inverts"]
            net = single(instance, repeater["input"])
        return ("undriven", net), inversions

    # Clock root of every net that clocks a flop
    clock_roots = {}

    def clock_root(net):
        if net in clock_roots:
            return clock_roots[net]
        driver, inversions = source(net)
        if driver[0] == "port":
            root = driver[1] + (" inverted" if inversions % 2 else "")
        elif driver[0] == "cell" and cells[driver[1]["cell"]]["gate"]:
            gate = cells[driver[1]["cell"]]
            upstream = clock_root(single(driver[1], gate["gate_pins"]["clock_gate_clock_pin"]))
            root = upstream if inversions % 2 == 0 else upstream + " inverted"
        else:
            root = "none"
        clock_roots[net] = root
        return root

    scan_flops = [instance for instance in instances if cells[instance["cell"]]["scan"]]
    sequential = [instance for instance in instances
                  if cells[instance["cell"]]["sequential"] and not cells[instance["cell"]]["gate"]]
    clock_of = {}
    for flop in scan_flops:
        clock_of[flop["name"]] = clock_root(single(flop, cells[flop["cell"]]["scan"]["clock"]))

    # First stages of synchronizers by name, and any flop whose D comes
    # through repeaters alone from a flop of another clock
    first_stages = {}
    for flop in scan_flops:
        driver, _ = source(single(flop, "D"))
        if driver[0] == "cell" and cells[driver[1]["cell"]]["scan"] \
                and clock_of[driver[1]["name"]] != clock_of[flop["name"]]:
            first_stages[flop["name"]] = "the first flop after a clock crossing"
        if FIRST_STAGE_NAME.search(flop["name"]):
            first_stages[flop["name"]] = "a synchronizer's first stage"

    # Chains, from scan_out back to scan_in
    chains = []
    chain_of = {}
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inversions": 0, "faults": [], "clocks": []}
        chains.append(chain)
        net = f"scan_out[{index}]"
        direction, width = ports.get("scan_out", ("", None))
        if direction != "output" or width is None or not min(width) <= index <= max(width):
            chain["faults"].append(f"no port {net}")
            continue
        reader = net
        while True:
            driver, inversions = source(net)
            chain["inversions"] += inversions
            if driver[0] == "port":
                if driver[1] != f"scan_in[{index}]":
                    chain["faults"].append(f"starts at {driver[1]}")
                break
            if driver[0] in ("undriven", "constant"):
                chain["faults"].append(f"broken at {reader}: "
                                       + ("undriven" if driver[0] == "undriven" else f"tied to {driver[1]}"))
                break
            instance = driver[1]
            scan = cells[instance["cell"]]["scan"]
            if scan is None or driver[2] != scan["output"]:
                chain["faults"].append(f"broken at {reader}: driven by {instance['cell']} {instance['name']}")
                break
            if instance["name"] in chain_of:
                where = chain_of[instance["name"]]
                chain["faults"].append(f"{instance['name']} already on "
                                       + ("this chain (loop)" if where == index else f"chain {where}"))
                break
            chain_of[instance["name"]] = index
            chain["flops"].append(instance["name"])
            chain["inversions"] += scan["inverts"]
            reader = f"SI of {instance['name']}"
            net = single(instance, "SI")
        chain["flops"].reverse()
        chain["clocks"] = sorted({clock_of[name] for name in chain["flops"]})
        if not chain["flops"]:
            chain["faults"].append("empty")
            continue
        expected = "cfg_clk" if index == CFG_CHAIN else "core_clk"
        if len(chain["clocks"]) > 1:
            chain["faults"].append("mixes clocks " + ", ".join(chain["clocks"]))
        elif chain["clocks"] != [expected]:
            chain["faults"].append(f"on {chain['clocks'][0]}, expected {expected}")
        last = chain["flops"][-1]
        if last in first_stages:
            chain["faults"].append(f"ends on {last}, {first_stages[last]}")

    # Whole-design faults
    faults = []
    unchained = [instance["name"] for instance in sequential if instance["name"] not in chain_of]
    if unchained:
        faults.append(f"{len(unchained)} flops on no chain: " + ", ".join(unchained[:4])
                      + (" ..." if len(unchained) > 4 else ""))
    unenabled = []
    for instance in instances:
        cell = cells[instance["cell"]]
        pin = "SE" if cell["scan"] else cell["gate_pins"].get("clock_gate_test_pin") if cell["gate"] else None
        if pin is None:
            continue
        driver, inversions = source(single(instance, pin))
        if driver != ("port", "scan_en") or inversions % 2:
            unenabled.append(instance["name"])
    if unenabled:
        faults.append(f"{len(unenabled)} scan flops or clock gates not enabled by scan_en: "
                      + ", ".join(unenabled[:4]) + (" ..." if len(unenabled) > 4 else ""))

    return {
        "netlist": netlist,
        "liberty": libraries,
        "flops": len(sequential),
        "scan_flops": len(scan_flops),
        "first_stages": first_stages,
        "chains": chains,
        "faults": faults,
        "name_clashes": clashes,
    }


# Verdict from the trace and the simulation log

def report(trace_file, log_file):
    with open(trace_file) as handle:
        result = json.load(handle)
    shifts = {}
    finished = False
    if os.path.exists(log_file):
        with open(log_file) as handle:
            for line in handle:
                match = re.match(r"SHIFT (\d+) (\d+) ([01])\s*$", line)
                if match:
                    shifts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                elif re.match(r"SHIFT (\d+) none\s*$", line):
                    shifts[int(line.split()[1])] = None
                elif line.strip() == "SHIFT done":
                    finished = True

    passed = failed = 0
    for chain in result["chains"]:
        index = chain["index"]
        length = len(chain["flops"])
        inverts = chain["inversions"] % 2
        faults = list(chain["faults"])
        if not finished or index not in shifts:
            faults.append("no simulation result")
            seen = "not simulated"
        elif shifts[index] is None:
            faults.append("pattern never seen at scan_out")
            seen = "pattern not seen"
        else:
            delay, inverted = shifts[index]
            seen = f"seen after {delay}{' inverted' if inverted else ''}"
            if delay != length:
                faults.append(f"pattern after {delay} cycles, not {length}")
            if inverted != inverts:
                faults.append("pattern " + ("inverted" if inverted else "not inverted")
                              + f" across {chain['inversions']} inversions")
        clock = ",".join(chain["clocks"]) or "-"
        verdict = "pass" if not faults else "FAIL: " + "; ".join(faults)
        print(f"chain {index:2d}  {clock:<8}  {length:4d} flops  {seen:<22}  {verdict}")
        if faults:
            failed += 1
        else:
            passed += 1
    for fault in result["faults"]:
        print(f"FAIL: {fault}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and not result["faults"] else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("netlist")
    tracer.add_argument("output")
    tracer.add_argument("simulation_netlist")
    tracer.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    tracer.add_argument("--top", default="warp_engine")
    reporter = commands.add_parser("report")
    reporter.add_argument("trace")
    reporter.add_argument("log")
    arguments = parser.parse_args()

    if arguments.command == "report":
        return report(arguments.trace, arguments.log)
    try:
        result = trace(arguments.netlist, arguments.platform, arguments.top, arguments.simulation_netlist)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: chain trace: {error}")
        return 1
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
    lengths = [len(chain["flops"]) for chain in result["chains"]]
    print(f"{result['flops']} flops, {result['scan_flops']} scan flops, chains of "
          f"{min(lengths)} to {max(lengths)}, {len(result['first_stages'])} first flops after a clock crossing")
    if result["name_clashes"]:
        print(f"note: {len(result['name_clashes'])} instances share a net's name, which Verilog forbids "
              f"({', '.join(result['name_clashes'][:3])}); renamed in the simulation copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
