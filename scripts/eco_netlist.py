#!/usr/bin/env python3
"""Netlist of an ECO: the release's netlist with the changed registers' cones of the patched one."""

import argparse
import collections
import gzip
import os
import random
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
WIDTH = 65536
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f'eco_netlist: FAIL  {message}')
    sys.exit(1)


def is_flop(master):
    return master.startswith(('DFF', 'SDF'))


def is_gate(master):
    return master.startswith('ICG')


def is_macro(master):
    return master.startswith('fakeram')


# Read the cell functions from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            start = cell.end()
            end = text.find('\n  cell', start)
            body = text[start:end if end > 0 else len(text)]
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*"([^"]*)"', body, re.S):
                if function.strip() in ('0', '1'):
                    functions[(cell.group(1), pin)] = compile('MASK' if function.strip() == '1' else '0', cell.group(1), 'eval')
                    continue
                if '!(' in function:
                    fail(f'cannot read the function of {cell.group(1)}/{pin}: {function}')
                expression = re.sub(r'(!?)\b([A-Za-z_]\w*)\b', lambda m: f'(MASK ^ v["{m.group(2)}"])' if m.group(1) else f'v["{m.group(2)}"]', function)
                expression = expression.replace('*', '&').replace('+', '|')
                functions[(cell.group(1), pin)] = compile(expression, cell.group(1), 'eval')
    return functions


class Netlist:
    def __init__(self, path):
        print('eco_netlist: reading', path)
        self.text = open(path).read()
        self.cells = {}
        self.inputs = []
        for direction, msb, lsb, name in PORT.findall(self.text):
            if direction == 'input':
                if msb:
                    self.inputs += [f'{name}[{bit}]' for bit in range(int(lsb), int(msb) + 1)]
                else:
                    self.inputs.append(name)
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), match.group(2).strip()
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                net = net.strip()
                if net.startswith('{'):
                    bits = [bit.strip() for bit in net[1:-1].split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{pin}[{index}]'] = bit
                else:
                    pins[pin] = net
            self.cells[name.lstrip('\\')] = (master, pins, match.span())
        self.drivers = {}
        for name, (master, pins, _) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)

    @staticmethod
    def is_output(master, pin):
        if is_macro(master):
            return pin.startswith('rd_out')
        return pin in ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'L', 'H')

    def flops(self):
        return {name for name, (master, _, _) in self.cells.items() if is_flop(master)}

    def gates(self):
        return {name for name, (master, _, _) in self.cells.items() if is_gate(master)}

    def clock_chain(self, net, what):
        """Clock gates between a clock pin and its port, innermost first."""
        chain = []
        for _ in range(64):
            if net not in self.drivers:
                return tuple(chain), net
            name, pin = self.drivers[net]
            master = self.cells[name][0]
            if is_gate(master):
                chain.append(name)
                net = self.cells[name][1]['CLK']
            elif master.startswith(('BUF', 'CKBUF', 'HB')):
                net = self.cells[name][1]['A']
            else:
                fail(f'{what} is clocked through {master} {name}')
        fail(f'{what} is clocked through more than 64 cells')

    def scan_source(self, net, what):
        """A scan net's flop or port, through buffers and inverters."""
        inverted = False
        for _ in range(64):
            if net not in self.drivers:
                return ('port', net, inverted)
            name, pin = self.drivers[net]
            master = self.cells[name][0]
            if is_flop(master):
                return ('flop', name, inverted)
            if master.startswith(('BUF', 'HB')):
                net = self.cells[name][1]['A']
            elif master.startswith('INV'):
                net = self.cells[name][1]['A']
                inverted = not inverted
            else:
                fail(f'{what} passes {master} {name}, which is neither a buffer nor an inverter')
        fail(f'{what} passes more than 64 cells')


class Simulation:
    """Random values on every net, with the same values at registers, ports and macro outputs."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {"1'b0": 0, "1'b1": MASK}

    def leaf(self, key):
        # Quarter the lanes by the odds of a one (1/2, 7/8, 1/8, 3/4), so that rare
        # conditions of many terms also come true in some lanes
        if key not in self.leaves:
            quarter = WIDTH // 4
            words = [random.getrandbits(quarter) for _ in range(9)]
            lanes = [words[0], words[1] | words[2] | words[3], words[4] & words[5] & words[6], words[7] | words[8]]
            self.leaves[key] = sum(lane << (index * quarter) for index, lane in enumerate(lanes))
        return self.leaves[key]

    def state(self, flop):
        return self.leaf(('flop', flop))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = 0 if current == 'scan_en' else self.leaf(('port', current))
                stack.pop()
                continue
            name, pin = driver
            master, pins, _ = self.netlist.cells[name]
            if is_flop(master):
                self.values[current] = MASK ^ self.state(name) if pin == 'QN' else self.state(name)
                stack.pop()
                continue
            if is_macro(master) or is_gate(master):
                self.values[current] = self.leaf(('macro', name, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not self.netlist.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                fail(f'no Liberty function for {master}/{pin}')
            self.values[current] = eval(function, {'MASK': MASK}, {'v': {p: self.values[n] for p, n in inputs.items()}}) & MASK
            stack.pop()
        return self.values[net]

    def enable(self, chain):
        value = MASK
        for gate in chain:
            value &= self.value(self.netlist.cells[gate][1]['ENA'])
        return value

    def next_state(self, flop, chain):
        enable = self.enable(chain)
        data = self.value(self.netlist.cells[flop][1]['D'])
        return (enable & data) | (~enable & MASK & self.state(flop))


parser = argparse.ArgumentParser(description='Build the netlist of an ECO on the release netlist')
parser.add_argument('release', help='synthesized netlist of the release')
parser.add_argument('patched', help='synthesized netlist of the patched RTL')
parser.add_argument('routed', help='netlist of the routed release')
parser.add_argument('output', help='netlist to write')
parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files with the cell functions')
parser.add_argument('--units', nargs='+', required=True, help='instance patterns of the units that the patch changes')
parser.add_argument('--changed', nargs='+', required=True, help='patterns of the registers whose next state the patch changes')
parser.add_argument('--links', help='file to list each new register and the flop it feeds in its chain')
parser.add_argument('--report', help='file to list the changed registers, clock gates and cones')
args = parser.parse_args()

random.seed(1)
functions = read_functions(args.liberty)
release = Netlist(args.release)
patched = Netlist(args.patched)
routed = Netlist(args.routed)

# Simulate both syntheses from the same registers, ports and macro outputs
leaves = {}
old = Simulation(release, functions, leaves)
new = Simulation(patched, functions, leaves)
release_chain = {name: release.clock_chain(release.cells[name][1]['CLK'], name) for name in release.flops()}
patched_chain = {name: patched.clock_chain(patched.cells[name][1]['CLK'], name) for name in patched.flops()}
gone = release.flops() - patched.flops()
if gone:
    fail(f'{len(gone)} registers of the release are not in the patched netlist, such as {sorted(gone)[0]}')
new_flops = sorted(patched.flops() - release.flops())

# Pair the clock gates: wrappers by name, inferred gates by most of their registers
members = collections.defaultdict(set)
for name, (chain, _) in release_chain.items():
    if chain:
        members[chain[0]].add(name)
gate_pair = {}
for gate in sorted(release.gates()):
    if gate in patched.gates() and not gate.startswith('clockgate$'):
        gate_pair[gate] = gate
        continue
    votes = collections.Counter(patched_chain[name][0][0] if patched_chain[name][0] else None for name in members[gate])
    if votes:
        gate_pair[gate] = votes.most_common(1)[0][0]
changed_gates = sorted(gate for gate, pair in gate_pair.items()
                       if pair is not None and old.value(release.cells[gate][1]['ENA']) != new.value(patched.cells[pair][1]['ENA']))

# Reach forward from the changed units' registers and the new ones through logic
# Only registers and clock gates so reached can change. Elsewhere the two syntheses may differ
# only where the RTL leaves a value free, and the release keeps its own choice there.
def in_units(name):
    return any(re.fullmatch(re.escape(unit).replace(r'\*', r'[^.]*') + r'\..*', name) for unit in args.units)


loads = collections.defaultdict(list)
for name, (master, pins, _) in patched.cells.items():
    for pin, net in pins.items():
        if not patched.is_output(master, pin):
            loads[net].append((name, pin))
reached = set()
pending = [pins['QN'] for name, (master, pins, _) in patched.cells.items()
           if is_flop(master) and (in_units(name) or name not in release.cells)]
seen = set(pending)
while pending:
    net = pending.pop()
    for name, pin in loads[net]:
        master, pins, _ = patched.cells[name]
        if is_flop(master) or is_gate(master) or is_macro(master):
            reached.add(name)
            continue
        for other_pin, other_net in pins.items():
            if patched.is_output(master, other_pin) and other_net not in seen:
                seen.add(other_net)
                pending.append(other_net)
reached |= {name for name in patched.cells if in_units(name)}
print(f'eco_netlist: {len(reached)} registers, clock gates and macros lie in or behind the changed units')
changed_gates = [gate for gate in changed_gates if gate in reached or gate_pair[gate] in reached]

# Find the registers that change, and how each is clocked in the patched netlist
# The patch names the registers whose next state it changes. A rare condition may not show in the
# random values, so a listed register is taken whether or not they show it. A register that
# differs but is not listed keeps the release's logic, because two syntheses may differ where the
# RTL leaves a value free, and the report names it for the equivalence check to settle.
def pattern(text):
    return re.compile(re.escape(text).replace(r'\*', '.*'))


listed_patterns = [pattern(text) for text in args.changed]


def listed(name):
    return any(p.fullmatch(name) for p in listed_patterns)


unlisted = []
changed = []
for name in sorted(release.flops()):
    if name not in reached:
        continue
    chain, _ = release_chain[name]
    paired = tuple(gate_pair.get(gate) for gate in chain)
    same_clock = paired == patched_chain[name][0]
    differs = old.next_state(name, chain) != new.next_state(name, patched_chain[name][0])
    gate_changed = any(gate in changed_gates for gate in chain)
    if differs and not listed(name) and not gate_changed:
        unlisted.append(name)
        continue
    differs = differs or listed(name)
    if not differs and not gate_changed:
        continue
    if not same_clock and in_units(name):
        fail(f'register {name} changes, but the patched netlist clocks it by {patched_chain[name][0]} and the release by {chain}')
    if not same_clock:
        print(f'eco_netlist: register {name} differs, but the patched netlist clocks it otherwise; the release keeps it')
        continue
    changed.append(name)
print(f'eco_netlist: {len(changed)} registers and {len(changed_gates)} clock gates change, {len(new_flops)} registers are new, '
      f'{len(unlisted)} differ in the random values but are not listed')
missing = [text for text, p in zip(args.changed, listed_patterns) if not any(p.fullmatch(name) for name in changed)]
if missing:
    fail(f'listed registers match no register that the patch reaches: {missing}')

# Check that no macro input or output port changes
for name, (master, pins, _) in release.cells.items():
    if not is_macro(master) or name not in reached:
        continue
    for pin, net in pins.items():
        if not release.is_output(master, pin) and pin != 'clk' and old.value(net) != new.value(patched.cells[name][1][pin]):
            fail(f'macro input {name}/{pin} changes; the ECO copies register cones only')

# Copy a cone of the patched netlist into the release, down to registers, ports and macro outputs
copied = {}
added = []
new_output = {name: f'eco_q{index}' for index, name in enumerate(new_flops)}


def copy_cone(net):
    if net in ("1'b0", "1'b1") or net not in patched.drivers:
        return net
    if net in copied:
        return copied[net]
    name, pin = patched.drivers[net]
    master, pins, _ = patched.cells[name]
    if is_flop(master):
        if name in new_output:
            return new_output[name]
        return release.cells[name][1][pin]
    if is_macro(master):
        return release.cells[name][1][pin]
    if is_gate(master):
        fail(f'a data cone reaches the clock gate {name}')
    copy_name = f'eco_g{len(copied)}'
    copied[net] = f'eco_n{len(copied)}'
    new_pins = {}
    for other_pin, other_net in pins.items():
        if patched.is_output(master, other_pin):
            new_pins[other_pin] = copied[net] if other_pin == pin else ''
        else:
            new_pins[other_pin] = copy_cone(other_net)
    body = ', '.join(f'.{p}({n})' for p, n in new_pins.items())
    added.append(f'  wire {copied[net]};\n  {master} {copy_name} ({body});\n')
    return copied[net]


# Give the changed gates and registers their patched cones
edits = {}
pins_of = {name: dict(pins) for name, (_, pins, _) in release.cells.items()}
for gate in changed_gates:
    pins_of[gate]['ENA'] = copy_cone(patched.cells[gate_pair[gate]][1]['ENA'])
for name in changed:
    pins_of[name]['D'] = copy_cone(patched.cells[name][1]['D'])

# Add the new registers behind the release's gate that pairs with their own
pair_back = {pair: gate for gate, pair in gate_pair.items() if pair}
for name in new_flops:
    chain = patched_chain[name][0]
    if chain and chain[0] not in pair_back:
        fail(f'new register {name} is clocked by {chain[0]}, which pairs with no clock gate of the release')
    clock = release.cells[pair_back[chain[0]]][1]['GCLK'] if chain else patched_chain[name][1]
    master, pins, _ = patched.cells[name]
    pins_of[name] = {'CLK': clock, 'D': copy_cone(pins['D']), 'QN': new_output[name]}
    release.cells[name] = (master, pins_of[name], None)
    release_chain[name] = ((pair_back[chain[0]],) if chain else (), None)
    added.append(f'  wire {new_output[name]};\n')

# Every clock gate takes scan_en on its test pin, as the scan step wires it
for gate in release.gates():
    pins_of[gate]['SE'] = 'scan_en'

# Give every register its scan flop and chain link as routed
routed_flops = sorted(name for name in routed.flops() if routed.cells[name][0].startswith('SDF'))
links = {}
for name in routed_flops:
    master, pins, _ = routed.cells[name]
    if name not in release.cells:
        fail(f'scan flop {name} of the routed release is not in the release netlist')
    enable = routed.scan_source(pins['SE'], f'{name}/SE')
    if enable[0] != 'port' or enable[1] != 'scan_en' or enable[2]:
        fail(f'{name}/SE comes from {enable}, not from scan_en')
    links[name] = (master, routed.scan_source(pins['SI'], f'{name}/SI'))

# Link each new register into a chain right behind a register of its own cone with the same clock
# Layout puts the new register beside its cone, and chains run by location, so its scan wires
# stay short. Without such a register it goes ahead of the flop of that clock whose name shares
# the most with its own.
successor = {source: name for name, (_, (kind, source, _)) in links.items() if kind == 'flop'}


def cone_registers(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen or current not in patched.drivers:
            continue
        seen.add(current)
        driver, pin = patched.drivers[current]
        master, pins, _ = patched.cells[driver]
        if is_flop(master):
            found.append(driver)
            continue
        if is_gate(master) or is_macro(master):
            continue
        pending += [n for p, n in pins.items() if not patched.is_output(master, p)]
    return found


chain_links = []
for name in new_flops:
    same_clock = [other for other in routed_flops if release_chain[other][0] == release_chain[name][0]]
    if not same_clock:
        fail(f'no routed flop shares the clock of new register {name}')
    neighbours = [other for other in sorted(cone_registers(patched.cells[name][1]['D']))
                  if other in successor and release_chain.get(other, (None,))[0] == release_chain[name][0]]
    if neighbours:
        anchor = successor[neighbours[0]]
    else:
        anchor = max(same_clock, key=lambda other: (len(os.path.commonprefix([name, other])), other))
    anchor_master, anchor_link = links[anchor]
    links[name] = ('SDFHx1_ASAP7_75t_R', anchor_link)
    links[anchor] = (anchor_master, ('flop', name, False))
    successor[name] = anchor
    if anchor_link[0] == 'flop':
        successor[anchor_link[1]] = name
    chain_links.append(f'{name} {anchor}')
    print(f'eco_netlist: new register {name} joins the chain ahead of {anchor}')

inverters = 0


def link_net(kind, source, inverted):
    global inverters
    net = pins_of[source]['QN'] if kind == 'flop' else source
    if not inverted:
        return net
    inverters += 1
    added.append(f'  wire eco_scan_n{inverters};\n  INVx1_ASAP7_75t_R eco_scan_inv{inverters} (.A({net}), .Y(eco_scan_n{inverters}));\n')
    return f'eco_scan_n{inverters}'


masters = {name: master for name, (master, _, _) in release.cells.items()}
for name, (master, (kind, source, inverted)) in links.items():
    masters[name] = master
    pins_of[name]['SE'] = 'scan_en'
    pins_of[name]['SI'] = link_net(kind, source, inverted)

# Drive the scan outputs from the chain ends
outputs = 0
for net, (name, pin) in routed.drivers.items():
    if not re.fullmatch(r'scan_out\[\d+\]', net):
        continue
    outputs += 1
    kind, source, inverted = routed.scan_source(routed.cells[name][1]['A'], net)
    if routed.cells[name][0].startswith('INV'):
        inverted = not inverted
    driver = release.drivers.get(net)
    if driver is None:
        fail(f'{net} has no driver in the release netlist')
    pins_of[driver[0]] = {'Y': net, 'A': link_net(kind, source, inverted)}
    masters[driver[0]] = 'BUFx2_ASAP7_75t_R'
if outputs != 16:
    fail(f'{outputs} scan outputs found in the routed release, 16 expected')


# Write the release netlist with every cell that differs written anew
def instance(name):
    pins = collections.OrderedDict()
    for pin, net in pins_of[name].items():
        match = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
        if match and is_macro(masters[name]):
            pins.setdefault(match.group(1), {})[int(match.group(2))] = net
        else:
            pins[pin] = net
    body = []
    for pin, net in pins.items():
        if isinstance(net, dict):
            net = '{ ' + ', '.join(net[index] for index in sorted(net, reverse=True)) + ' }'
        body.append(f'    .{pin}({net})')
    return f'  {masters[name]} \\{name} (\n' + ',\n'.join(body) + '\n  );'


for name, (master, pins, span) in release.cells.items():
    if span is not None and (pins_of[name] != pins or masters[name] != master):
        edits[span] = instance(name)
for name in new_flops:
    added.append(instance(name) + '\n')

pieces = []
position = 0
for (start, end), replacement in sorted(edits.items()):
    pieces.append(release.text[position:start])
    pieces.append(replacement)
    position = end
rest = release.text[position:]
tail = rest.rfind('endmodule')
pieces.append(rest[:tail] + ''.join(added) + rest[tail:])
with open(args.output, 'w') as out:
    out.write(''.join(pieces))
if args.links:
    with open(args.links, 'w') as out:
        out.write(''.join(line + '\n' for line in chain_links))
if args.report:
    with open(args.report, 'w') as out:
        out.write(''.join(f'gate {name}\n' for name in changed_gates))
        out.write(''.join(f'register {name}\n' for name in changed))
        out.write(''.join(f'new {name}\n' for name in new_flops))
        out.write(''.join(f'unlisted {name}\n' for name in unlisted))
        out.write(f'cone_gates {len(copied)}\n')
print(f'eco_netlist: {len(copied)} gates of cones copied, {len(routed_flops)} scan flops, {outputs} scan outputs, '
      f'{inverters} chain inverters, wrote {args.output}')
