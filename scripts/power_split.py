#!/usr/bin/env python3
"""Standard-cell power of a signoff run by class, unit, clock gate, clock tree and bus"""

import argparse
import collections
import json
import pathlib
import re
import sys

UNGATED_TREE = 'clock tree, ungated'
PORTS = 'ports'
SPARES = 'spares'
PHYSICAL = 'physical cells'
MILLIWATT = 1e3


class SplitError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def first_element(name):
    if '.' not in name:
        return None
    return name.split('.', 1)[0]


# Inputs

def read_figures(folder):
    path = folder / 'report.json'
    if not path.is_file():
        raise SplitError(f'{path}: missing')
    report = json.loads(path.read_text())
    figures = report.get('figures', {})
    needed = ('power_mw', 'macro_power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
              'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw')
    if missing := [key for key in needed if key not in figures]:
        raise SplitError(f'{path}: no {", ".join(missing)} (did the power check run?)')
    items = report.get('checks', {}).get('power', {}).get('items', [])
    condition = next((item['text'] for item in items if item.get('name') == 'total'), '')
    return report.get('name', folder.name), condition, figures


def read_instances(folder):
    path = folder / 'power' / 'instances.tsv'
    if not path.is_file():
        raise SplitError(f'{path}: missing')
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        raise SplitError(f'{path}: unexpected header')
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4:
            raise SplitError(f'{path}:{number}: cannot read "{line}"')
        if fields[0] in power:
            raise SplitError(f'{path}:{number}: {fields[0]} appears twice')
        power[fields[0]] = (fields[1], values)
    return power


# The file is a list of set commands followed by the loop that applies them.
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = folder / 'activity' / 'activity.tcl'
    if not path.is_file():
        raise SplitError(f'{path}: missing')
    activity = {}
    lines = path.read_text().splitlines()
    body = 0
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            break
        match = ACTIVITY_LINE.match(line)
        try:
            activity[plain(match[1])] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            raise SplitError(f'{path}:{number}: cannot read "{line}"')
        body = number
    trailer = lines[body:]
    if any(line.startswith('set "::so::activity(') for line in trailer) or \
            not any('set_power_pin_activity' in line for line in trailer):
        raise SplitError(f'{path}: line {body + 1} is neither an activity nor the start of the loop that applies them')
    if 'core_clk' not in activity:
        raise SplitError(f'{path}: no activity for core_clk')
    return activity


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise SplitError(f'{path}: missing')
        self.master = {}
        self.type = {}
        self.pins = collections.defaultdict(list)
        self.ports = {}
        self.wire = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = [plain(field) for field in line.split()]
            if fields[:1] == ['pin'] and fields[1:2] and fields[1] not in self.master:
                raise SplitError(f'{path}:{number}: a pin of {fields[1]} before the instance')
            if fields[:1] == ['instance'] and len(fields) == 4:
                self.master[fields[1]] = fields[2]
                self.type[fields[1]] = fields[3]
            elif fields[:1] == ['pin'] and len(fields) == 6:
                _, inst, pin, direction, signal, net = fields
                self.pins[inst].append((pin, direction, signal, net))
                if direction == 'OUTPUT':
                    self.driver[net] = ('cell', inst, pin)
                else:
                    self.loads[net].append(('cell', inst, pin))
            elif fields[:1] == ['port'] and len(fields) == 4:
                _, port, direction, net = fields
                self.ports[port] = (direction, net)
                if direction == 'INPUT':
                    self.driver[net] = ('port', port, None)
                else:
                    self.loads[net].append(('port', port, None))
            elif fields[:1] == ['wire'] and len(fields) == 3 and re.fullmatch(r'[0-9.]+', fields[2]):
                self.wire[fields[1]] = float(fields[2])
            else:
                raise SplitError(f'{path}:{number}: cannot read "{line}"')
        if not self.master:
            raise SplitError(f'{path}: no instances')

    def outputs(self, inst):
        return [net for pin, direction, signal, net in self.pins[inst] if direction == 'OUTPUT']

    def inputs(self, inst):
        return [net for pin, direction, signal, net in self.pins[inst] if direction == 'INPUT']

    def pin(self, inst, wanted):
        return next((net for pin, direction, signal, net in self.pins[inst] if pin == wanted), None)


# Classes

def is_clock_pin(netlist, inst, pin, signal):
    # The SRAM abstract gives its clk pin no clock use, so that pin is matched by name.
    return signal == 'CLOCK' or (netlist.type[inst] == 'BLOCK' and pin == 'clk')


def sort_cells(netlist):
    kind = {}
    for inst, master in netlist.master.items():
        cell_type = netlist.type[inst]
        clocked = any(is_clock_pin(netlist, inst, pin, signal) for pin, _, signal, _ in netlist.pins[inst])
        if cell_type == 'BLOCK':
            kind[inst] = 'macro'
        elif cell_type in ('CORE_SPACER', 'CORE_WELLTAP') or cell_type.startswith('ENDCAP'):
            kind[inst] = 'physical'
        elif inst.startswith('spare_'):
            kind[inst] = 'spare'
        elif master.startswith('ICG'):
            kind[inst] = 'gate'
        elif clocked:
            kind[inst] = 'register'
        else:
            kind[inst] = 'logic'
    return kind


def is_buffer(netlist, inst):
    return len(netlist.inputs(inst)) == 1 and len(netlist.outputs(inst)) == 1


class ClockTree:
    def __init__(self, netlist, kind):
        sinks = [(inst, pin, net) for inst, pins in netlist.pins.items()
                 if kind[inst] in ('register', 'macro', 'gate', 'spare')
                 for pin, direction, signal, net in pins
                 if direction == 'INPUT' and is_clock_pin(netlist, inst, pin, signal)]
        self.sink_net = {inst: net for inst, pin, net in sinks if kind[inst] != 'gate'}

        # Clock nets, from each clock pin back through buffers, inverters and gates
        self.nets = set()
        work = [net for inst, pin, net in sinks]
        while work:
            net = work.pop()
            if net in self.nets:
                continue
            self.nets.add(net)
            source, inst, _ = netlist.driver.get(net, (None, None, None))
            if source == 'cell' and kind[inst] == 'gate':
                work.append(netlist.pin(inst, 'CLK'))
            elif source == 'cell' and kind[inst] == 'logic' and is_buffer(netlist, inst):
                work.extend(netlist.inputs(inst))

        # Buffers on clock nets, and dummy loads hung on them
        for inst in netlist.master:
            if kind[inst] != 'logic':
                continue
            inputs = netlist.inputs(inst)
            if any(net in self.nets for net in netlist.outputs(inst)):
                if not is_buffer(netlist, inst):
                    raise SplitError(f'{inst} ({netlist.master[inst]}) drives a clock net and is no buffer or inverter')
                kind[inst] = 'clock'
            elif len(inputs) == 1 and inputs[0] in self.nets \
                    and not any(netlist.loads.get(net) for net in netlist.outputs(inst)):
                kind[inst] = 'dummy'
        self.cells = [inst for inst in netlist.master if kind[inst] in ('clock', 'dummy', 'gate')]

        # Level, side and clock of each cell, from the clock ports down
        self.level, self.gated, self.clock, self.parent = {}, {}, {}, {}
        self.net_gated, self.net_clock = {}, {}
        self.order = []
        work = collections.deque()
        for port, (direction, net) in netlist.ports.items():
            if net in self.nets:
                self.net_gated[net] = False
                self.net_clock[net] = port
                work.append((net, None, 0))
        while work:
            net, driver, level = work.popleft()
            for source, inst, pin in netlist.loads.get(net, []):
                if source != 'cell' or kind[inst] not in ('clock', 'dummy', 'gate') or inst in self.level:
                    continue
                if kind[inst] == 'gate' and pin != 'CLK':
                    continue
                self.order.append(inst)
                self.parent[inst] = driver
                self.level[inst] = level + 1
                self.gated[inst] = self.net_gated[net]
                self.clock[inst] = self.net_clock[net]
                for output in netlist.outputs(inst):
                    self.net_gated[output] = self.gated[inst] or kind[inst] == 'gate'
                    self.net_clock[output] = self.clock[inst]
                    work.append((output, inst, level + 1))
        if lost := sorted(set(self.cells) - self.level.keys()):
            raise SplitError(f'{len(lost)} clock cells are not reached from a clock port: {" ".join(lost[:5])}')
        if lost := sorted(inst for inst, net in self.sink_net.items() if net not in self.net_clock):
            raise SplitError(f'{len(lost)} clock pins are not reached from a clock port: {" ".join(lost[:5])}')

        # Sinks below each cell; a dummy load counts those of its driver
        self.below = {}
        for inst in reversed(self.order):
            found = set()
            for output in netlist.outputs(inst):
                for source, load, pin in netlist.loads.get(output, []):
                    if self.sink_net.get(load) == output:
                        found.add(load)
                    elif load in self.below:
                        found |= self.below[load]
            self.below[inst] = found
        for inst in self.order:
            if kind[inst] == 'dummy':
                parent = self.parent[inst]
                self.below[inst] = self.below[parent] if parent else \
                    {sink for sink, net in self.sink_net.items() if self.net_clock[net] == self.clock[inst]}


# Units

def owner(inst, kind):
    if kind[inst] == 'spare':
        return SPARES
    if kind[inst] == 'physical':
        return PHYSICAL
    unit = first_element(inst)
    if unit is None:
        raise SplitError(f'{inst} ({kind[inst]}) is outside every hierarchy, so it has no unit')
    return unit


# A cell on the ungated side whose sinks lie in more than one unit goes to a
# row of the ungated tree's own, since it serves the whole block.
def clock_units(tree, kind):
    units = {}
    for inst in tree.cells:
        found = {owner(sink, kind) for sink in tree.below[inst]}
        if not found:
            raise SplitError(f'clock cell {inst} reaches no register or SRAM, so it has no unit')
        units[inst] = {UNGATED_TREE} if len(found) > 1 and not tree.gated[inst] else found
    return units


def cone_units(netlist, kind, fixed):
    """Units of the registers, SRAMs and gates that each cell's output cone reaches first"""
    units = {}
    state = {}
    for start in netlist.master:
        if kind[start] != 'logic' or start in units:
            continue
        stack = [start]
        while stack:
            inst = stack[-1]
            if state.get(inst) is None:
                state[inst] = 'open'
                for net in netlist.outputs(inst):
                    for source, load, pin in netlist.loads.get(net, []):
                        if source == 'cell' and kind[load] == 'logic':
                            if state.get(load) == 'open':
                                raise SplitError(f'combinational loop through {inst} and {load}')
                            if load not in units:
                                stack.append(load)
                continue
            stack.pop()
            if state[inst] == 'done':
                continue
            found = set()
            for net in netlist.outputs(inst):
                for source, load, pin in netlist.loads.get(net, []):
                    if source == 'port':
                        found.add(PORTS)
                    elif kind[load] == 'logic':
                        found |= units[load]
                    elif load in fixed:
                        found |= fixed[load]
                    else:
                        found.add(owner(load, kind))
            # Output ports count only for a cone that reaches nothing else.
            if len(found) > 1:
                found.discard(PORTS)
            units[inst] = found
            state[inst] = 'done'

    # A cell that drives nothing takes the units of the cells that drive it.
    idle = [inst for inst, found in units.items() if not found]
    while idle:
        for inst in idle:
            for net in netlist.inputs(inst):
                source, driver, _ = netlist.driver.get(net, (None, None, None))
                if source == 'port':
                    units[inst].add(PORTS)
                elif source == 'cell':
                    units[inst] |= units.get(driver) or fixed.get(driver) or set()
        left = [inst for inst in idle if not units[inst]]
        if len(left) == len(idle):
            raise SplitError(f'{len(left)} cells drive nothing and nothing with a unit drives them, so they have no unit: '
                             f'{" ".join(sorted(left)[:5])}')
        idle = left
    return units


def idle_cells(netlist, kind):
    return [inst for inst in netlist.master if kind[inst] == 'logic'
            and not any(netlist.loads.get(net) for net in netlist.outputs(inst))]


# Classes of the table, in print order
ROWS = (
    ('clock network', 'clock network'),
    ('tree', '  tree buffers and inverters'),
    ('trim', '  balance buffers (clock_trim_*)'),
    ('dummy', '  dummy loads (clkload*)'),
    ('gate', '  clock gates (ICG*)'),
    ('registers', 'registers'),
    ('combinational', 'combinational'),
    ('logic', '  logic and repair buffers'),
    ('port', '  port buffers (input*, output*)'),
    ('hold', '  hold buffers (hold*, port_hold_*)'),
    ('spares', 'spares (spare_*)'),
    ('fillers and taps', 'fillers and taps'),
)
GROUP_OF = {'tree': 'clock network', 'trim': 'clock network', 'dummy': 'clock network', 'gate': 'clock network',
            'logic': 'combinational', 'port': 'combinational', 'hold': 'combinational'}


def row_of(inst, kind):
    if kind[inst] == 'clock':
        return 'trim' if inst.startswith('clock_trim_') else 'tree'
    if kind[inst] == 'logic':
        if re.fullmatch(r'(input|output)\d+', inst):
            return 'port'
        if re.fullmatch(r'hold\d+|port_hold_\d+', inst):
            return 'hold'
        return 'logic'
    return {'dummy': 'dummy', 'gate': 'gate', 'register': 'registers', 'spare': 'spares',
            'physical': 'fillers and taps'}.get(kind[inst])


def milliwatts(values):
    return [value * MILLIWATT for value in values]


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def print_classes(out, power, rows, figures):
    cells = collections.Counter(rows.values())
    sums = collections.defaultdict(lambda: [0.0] * 4)
    for inst, row in rows.items():
        add(sums[row], power[inst][1])
        if row in GROUP_OF:
            add(sums[GROUP_OF[row]], power[inst][1])
            cells[GROUP_OF[row]] += 1
    total = [sum(sums[row][index] for row, _ in ROWS if row not in GROUP_OF) for index in range(4)]
    expected = figures['power_mw'] - figures['macro_power_mw']
    if abs(total[3] * MILLIWATT - expected) > 5e-4 + 1e-5 * expected:
        raise SplitError(f'the standard cells sum to {total[3] * MILLIWATT:.4f} mW, and report.json gives '
                         f'power_mw - macro_power_mw = {expected:.4f} mW')
    signoff = {'clock network': figures['clock_power_mw'], 'registers': figures['sequential_power_mw'],
               'combinational': figures['combinational_power_mw']}
    out.append('Power by class (mW)')
    out.append(f'  {"class":<36} {"cells":>6} {"internal":>9} {"switching":>9} {"leakage":>8} {"total":>8} '
               f'{"share":>6} {"signoff":>8}')
    for row, label in ROWS:
        values = milliwatts(sums[row])
        reference = f'{signoff[row]:8.3f}' if row in signoff else ''
        out.append(f'  {label:<36} {cells[row]:6d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} {values[3]:8.3f} '
                   f'{100 * sums[row][3] / total[3]:5.1f}% {reference}')
    values = milliwatts(total)
    out.append(f'  {"standard cells":<36} {len(rows):6d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} '
               f'{values[3]:8.3f} {100.0:5.1f}% {expected:8.3f}')
    return total


def print_units(out, power, rows, units, flops, total):
    table = collections.defaultdict(lambda: [0.0] * 4)
    split = 0
    for inst, row in rows.items():
        found = units[inst]
        share = 1.0 / len(found)
        split += len(found) > 1
        group = GROUP_OF.get(row, row)
        column = {'clock network': 0, 'registers': 1, 'combinational': 2}.get(group, 3)
        for unit in found:
            table[unit][column] += power[inst][1][3] * share
    summed = sum(sum(values) for values in table.values())
    if abs(summed - total[3]) > 1e-9 + 1e-6 * total[3]:
        raise SplitError(f'the units sum to {summed * MILLIWATT:.4f} mW, the classes to {total[3] * MILLIWATT:.4f} mW')
    common = (UNGATED_TREE, PORTS, SPARES, PHYSICAL)
    order = sorted((unit for unit in table if unit not in common), key=lambda unit: -sum(table[unit]))
    order += [unit for unit in common if unit in table]
    out.append('Power by unit (mW)')
    out.append(f'  {"unit":<24} {"flops":>6} {"clock":>8} {"registers":>9} {"combin.":>8} {"other":>8} '
               f'{"total":>8} {"share":>6}')
    for unit in order:
        values = milliwatts(table[unit])
        out.append(f'  {unit:<24} {flops[unit]:6d} {values[0]:8.3f} {values[1]:9.3f} {values[2]:8.3f} {values[3]:8.3f} '
                   f'{sum(values):8.3f} {100 * sum(table[unit]) / total[3]:5.1f}%')
    out.append(f'  {split} cells reach more than one unit, and their power is split equally among those units.')


# Clock gating

def lookup(activity, name):
    if name not in activity:
        raise SplitError(f'activity.tcl has no entry for {name}')
    return activity[name]


def print_gating(out, tree, kind, power, activity):
    out.append('Clock gating')
    for port in sorted(set(tree.net_clock.values())):
        registers = [inst for inst, net in tree.sink_net.items()
                     if kind[inst] == 'register' and tree.net_clock[net] == port]
        gated = [inst for inst in registers if tree.net_gated[tree.sink_net[inst]]]
        if registers:
            out.append(f'  {port}: {len(gated)} of {len(registers)} registers behind a clock gate '
                       f'({100 * len(gated) / len(registers):.1f}%)')
    macros = [inst for inst in tree.sink_net if kind[inst] == 'macro']
    gated_macros = [inst for inst in macros if tree.net_gated[tree.sink_net[inst]]]
    spares = [inst for inst in tree.sink_net if kind[inst] == 'spare']
    out.append(f'  SRAMs: {len(gated_macros)} of {len(macros)} behind a clock gate. '
               f'The {len(spares)} spare flops are not counted.')

    subtree = collections.defaultdict(list)
    for inst in tree.cells:
        parent = tree.parent[inst]
        while parent is not None:
            if kind[parent] == 'gate':
                subtree[parent].append(inst)
            parent = tree.parent[parent]

    out.append('')
    out.append('Clock gates (enable: duty of ENA; ratio: GCLK toggles over CLK toggles; '
               'below: buffers and dummy loads under the gate; power in uW)')
    out.append(f'  {"gate":<58} {"clock":<8} {"flops":>5} {"enable":>6} {"ratio":>6} {"below":>7} '
               f'{"power":>7} {"gate":>6}')
    weighted = [0.0, 0]
    for gate in sorted(inst for inst in tree.cells if kind[inst] == 'gate'):
        flops = sum(kind[sink] == 'register' for sink in tree.below[gate])
        enable = lookup(activity, f'{gate}.ENA')[1]
        clock = lookup(activity, f'{gate}.CLK')[0]
        ratio = lookup(activity, f'{gate}.GCLK')[0] / clock if clock else 0.0
        buffers = sum(power[inst][1][3] for inst in subtree[gate]) * 1e6
        weighted[0] += ratio * flops
        weighted[1] += flops
        out.append(f'  {gate.removesuffix(".u_icg"):<58} {tree.clock[gate]:<8} {flops:5d} {enable:6.3f} {ratio:6.3f} '
                   f'{len(subtree[gate]):7d} {buffers:7.1f} {power[gate][1][3] * 1e6:6.1f}')
    if weighted[1]:
        out.append(f'  Gated registers see {weighted[0] / weighted[1]:.3f} of their clock edges on average.')


# Clock tree

def print_tree(out, tree, kind, power, netlist):
    table = collections.defaultdict(lambda: [0, 0.0])
    for inst in tree.cells:
        side = 'gated' if tree.gated[inst] else 'ungated'
        master = netlist.master[inst].split('_ASAP7')[0]
        if kind[inst] == 'dummy':
            key = (tree.clock[inst], side, 'dummy loads', 0, 'all')
        elif kind[inst] == 'gate':
            key = (tree.clock[inst], side, 'clock gates', tree.level[inst], master)
        elif inst.startswith('clock_trim_'):
            key = (tree.clock[inst], side, 'balance buffers', tree.level[inst], master)
        else:
            key = (tree.clock[inst], side, 'buffers', tree.level[inst], master)
        table[key][0] += 1
        table[key][1] += power[inst][1][3]
    out.append('Clock tree cells by side of the clock gates and level (level 1 is driven by the port; power in mW)')
    out.append(f'  {"clock":<8} {"side":<8} {"cells":<16} {"level":>5}  {"master":<14} {"count":>5} {"power":>8}')
    order = sorted(table, key=lambda key: (key[0], key[1] == 'gated', key[2] == 'dummy loads', key[3], key[2], key[4]))
    for key in order:
        count, watts = table[key]
        level = key[3] or '-'
        out.append(f'  {key[0]:<8} {key[1]:<8} {key[2]:<16} {level:>5}  {key[4]:<14} {count:5d} {watts * MILLIWATT:8.3f}')

    lengths = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for net in tree.nets:
        if not netlist.loads.get(net):
            continue
        if net not in netlist.wire:
            raise SplitError(f'clock net {net} has no routed wire in the database')
        leaf = any(tree.sink_net.get(load) == net for _, load, _ in netlist.loads[net])
        key = (tree.net_clock[net], 'gated' if tree.net_gated[net] else 'ungated')
        lengths[key][0] += 1
        lengths[key][1] += netlist.wire[net]
        lengths[key][2] += netlist.wire[net] if leaf else 0.0
    out.append('')
    out.append('Clock nets, routed length in um (leaf: nets to register and SRAM clock pins)')
    out.append(f'  {"clock":<8} {"side":<8} {"nets":>5} {"length":>9} {"leaf":>9}')
    for key in sorted(lengths, key=lambda key: (key[0], key[1] == 'gated')):
        nets, length, leaf = lengths[key]
        out.append(f'  {key[0]:<8} {key[1]:<8} {nets:5d} {length:9.1f} {leaf:9.1f}')
    nets, length, leaf = (sum(value[index] for value in lengths.values()) for index in range(3))
    out.append(f'  {"total":<17} {nets:5d} {length:9.1f} {leaf:9.1f}')


# Toggle rates

def bus_name(name):
    return re.sub(r'\[\d+\]', '[*]', re.sub(r'\[\d+\]$', '', name))


def print_buses(out, tree, kind, activity, netlist, count):
    cycle_rate = activity['core_clk'][0] / 2
    ports = collections.defaultdict(list)
    for port, (direction, net) in netlist.ports.items():
        if port in tree.net_clock.values():
            continue
        ports[(bus_name(port), direction.lower())].append(lookup(activity, port)[0])
    out.append(f'Toggle rates of ports (toggles per bit and core_clk cycle, core_clk at {cycle_rate / 1e9:.3f} GHz)')
    out.append(f'  {"port":<22} {"dir":<6} {"bits":>5} {"mean":>7} {"max":>7}')
    for key in sorted(ports, key=lambda key: (-len(ports[key]), key)):
        rates = ports[key]
        if len(rates) > 1 or key[0].startswith('csr_'):
            out.append(f'  {key[0]:<22} {key[1]:<6} {len(rates):5d} {sum(rates) / len(rates) / cycle_rate:7.3f} '
                       f'{max(rates) / cycle_rate:7.3f}')

    registers = collections.defaultdict(list)
    for inst in netlist.master:
        if kind[inst] != 'register':
            continue
        outputs = [pin for pin, direction, _, _ in netlist.pins[inst] if direction == 'OUTPUT']
        if len(outputs) != 1:
            raise SplitError(f'register {inst} has {len(outputs)} connected outputs')
        rate = lookup(activity, f'{inst}.{outputs[0]}')[0]
        registers[bus_name(re.sub(r'\$.*$', '', inst))].append(rate)
    out.append('')
    out.append(f'Toggle rates of the {count} widest register buses (bit and generate indices folded)')
    out.append(f'  {"register":<58} {"bits":>5} {"mean":>7} {"max":>7}')
    for name in sorted(registers, key=lambda name: (-len(registers[name]), name))[:count]:
        rates = registers[name]
        out.append(f'  {name:<58} {len(rates):5d} {sum(rates) / len(rates) / cycle_rate:7.3f} '
                   f'{max(rates) / cycle_rate:7.3f}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('signoff_dir', type=pathlib.Path)
    parser.add_argument('netlist', type=pathlib.Path, help='dump of scripts/power_netlist.tcl')
    parser.add_argument('--out', type=pathlib.Path)
    parser.add_argument('--buses', type=int, default=16)
    args = parser.parse_args()

    try:
        name, condition, figures = read_figures(args.signoff_dir)
        power = read_instances(args.signoff_dir)
        activity = read_activity(args.signoff_dir)
        netlist = Netlist(args.netlist)
        if unknown := sorted(power.keys() - netlist.master.keys()):
            raise SplitError(f'{len(unknown)} instances of instances.tsv are not in the database: {" ".join(unknown[:5])}')
        if unpowered := sorted(netlist.master.keys() - power.keys()):
            raise SplitError(f'{len(unpowered)} instances of the database have no power: {" ".join(unpowered[:5])}')

        kind = sort_cells(netlist)
        tree = ClockTree(netlist, kind)
        macros = [inst for inst in kind if kind[inst] == 'macro']
        rows = {inst: row_of(inst, kind) for inst in kind if kind[inst] != 'macro'}
        if unsorted := sorted(inst for inst, row in rows.items() if row is None):
            raise SplitError(f'{len(unsorted)} instances have no class: {" ".join(unsorted[:5])}')

        units = {inst: {owner(inst, kind)} for inst in kind if kind[inst] in ('register', 'spare', 'physical', 'macro')}
        units |= clock_units(tree, kind)
        units |= cone_units(netlist, kind, units)
        if missing := sorted(inst for inst in rows if not units.get(inst)):
            raise SplitError(f'{len(missing)} instances have no unit: {" ".join(missing[:5])}')
        flops = collections.Counter(owner(inst, kind) for inst in tree.sink_net if kind[inst] in ('register', 'spare'))

        out = [f'Standard-cell power of {name} ({condition})', '']
        total = print_classes(out, power, rows, figures)
        sram = sum(power[inst][1][3] for inst in macros) * MILLIWATT
        out.append(f'  SRAMs, not counted above: {figures["macro_power_mw"]:.3f} mW, of which {sram:.3f} from '
                   f'their Liberty and {figures["macro_power_mw"] - sram:.3f} added by the configuration')
        spare_flops = sum(power[inst][1][3] for inst in tree.sink_net if kind[inst] == 'spare') * MILLIWATT
        spare_rest = sum(power[inst][1][3] for inst in rows if rows[inst] == 'spares') * MILLIWATT - spare_flops
        if spare_flops or spare_rest:
            out.append(f'  Signoff counts spare flops ({spare_flops:.3f} mW) as sequential and other spare cells '
                       f'({spare_rest:.3f} mW) as combinational.')
        idle = idle_cells(netlist, kind)
        masters = ', '.join(sorted({netlist.master[inst].split('_ASAP7')[0] for inst in idle}))
        out.append(f'  {len(idle)} logic cells drive no load ({masters}): '
                   f'{sum(power[inst][1][3] for inst in idle) * MILLIWATT:.3f} mW')
        out.append('')
        print_units(out, power, rows, units, flops, total)
        out.append('')
        print_gating(out, tree, kind, power, activity)
        out.append('')
        print_tree(out, tree, kind, power, netlist)
        out.append('')
        print_buses(out, tree, kind, activity, netlist, args.buses)
    except SplitError as error:
        sys.exit(f'power_split: {error}')

    text = ''.join(f'{line.rstrip()}\n' for line in out)
    print(text, end='')
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == '__main__':
    main()
