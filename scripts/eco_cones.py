#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Compares the fan-in cone of every register input and output port of the
release netlist with the patched one, and writes the cones that differ as a
Tcl patch for the layout: the cells to add, the registers to add, and the
register inputs to move onto the new cones.
"""
import argparse
import gzip
import hashlib
import random
import re
import sys

# NETLIST
# Flat gate-level Verilog: port declarations and "CELL NAME (.PIN(NET), ...);".
IDENT = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
INSTANCE = re.compile(r'^\s*(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);', re.M)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in DECLARATION.findall(body):
            bits = [None]
            if width:
                high, low = map(int, re.findall(r'\d+', width))
                bits = range(min(high, low), max(high, low) + 1)
            for name in names.split(','):
                name = clean(name)
                for bit in bits:
                    full = name if bit is None else f'{name}[{bit}]'
                    if kind == 'input':
                        self.inputs.add(full)
                    elif kind == 'output':
                        self.outputs.add(full)
        if re.search(r'^\s*assign\s', body, re.M):
            sys.exit(f'{path}: assign statements are not handled')

        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if master in ('module', 'input', 'output', 'wire', 'inout'):
                continue
            if master not in directions:
                sys.exit(f'{path}: no pin directions for {master}')
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith('{'):
                    # Bus pins of the macros, most significant bit first
                    bits = [clean(b) for b in net.strip('{}').split(',')]
                    for index, bit in enumerate(bits):
                        connections[f'{pin}[{len(bits) - 1 - index}]'] = bit
                elif net:
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# CONE SIGNATURES
# A net's signature is its value over many random patterns, applied alike to
# the registers, macros and ports of both netlists. Synthesis restructures
# logic far from the change, so cones are compared by function, not by
# structure. A cone that differs in rare patterns only shows up later in the
# equivalence proof of the ECO netlist against the patched synthesis.
PATTERNS = 1 << 17
MASK = (1 << PATTERNS) - 1


def function_of(master):
    base = re.sub(r'_ASAP7_75t_(R|L|SL)$', '', master)
    return re.sub(r'x\d+(p\d+)?f?$', '', base)


def is_boundary(master, directions):
    pins = directions[master]
    return 'CLK' in pins or master.startswith('fakeram')


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text):
            cell = cell_match.group(1)
            following = text[cell_match.end():]
            next_cell = re.search(r'\bcell\s*\(', following)
            body = following[:next_cell.start()] if next_cell else following
            for pin, function in re.findall(
                    r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*"([^"]*)"', body):
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                functions.setdefault(cell, {})[pin] = compile(expression, cell, 'eval')
    return functions


# Each block of patterns gives every leaf its own chance of a one, from 1/32
# to 31/32, so that wide compares such as an address decode are met too.
BLOCK = 1024
BIASES = (1, 2, 3, 4, 5, -5, -4, -3, -2)


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), 'little')
    generator = random.Random(seed)
    block_mask = (1 << BLOCK) - 1
    value = 0
    for block in range(PATTERNS // BLOCK):
        bias = generator.choice(BIASES)
        bits = generator.getrandbits(BLOCK)
        for _ in range(abs(bias) - 1):
            if bias > 0:
                bits &= generator.getrandbits(BLOCK)
            else:
                bits |= generator.getrandbits(BLOCK)
        value |= (bits & block_mask) << (block * BLOCK)
    return value


class Signatures:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                value = 0
            elif top in ("1'b1", "1'h1"):
                value = MASK
            elif top in self.netlist.inputs:
                value = leaf_value(('port', top))
            elif top not in self.netlist.driver:
                value = leaf_value(('open', top))
            else:
                name, pin = self.netlist.driver[top]
                master, connections = self.netlist.cells[name]
                if is_boundary(master, self.directions):
                    value = leaf_value(('cell', name, pin))
                else:
                    inputs = [p for p in connections if self.directions[master].get(p) == 'INPUT']
                    waiting = [connections[p] for p in inputs if connections[p] not in self.memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    if master not in self.functions or pin not in self.functions[master]:
                        sys.exit(f'no function for {master} pin {pin}')
                    scope = {p: self.memo[connections[p]] for p in inputs}
                    value = eval(self.functions[master][pin], {}, scope) & MASK
            self.memo[top] = value
            stack.pop()
        return self.memo[net]


def endpoints(netlist, directions):
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if not is_boundary(master, directions):
            continue
        for pin, net in connections.items():
            if directions[master].get(pin) == 'INPUT':
                points[(name, pin)] = net
    for port in netlist.outputs:
        points[('port', port)] = port
    return points


# CONES
def cone_cells(netlist, directions, nets):
    cells = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        if name in seen:
            continue
        master, connections = netlist.cells[name]
        if is_boundary(master, directions):
            continue
        seen.add(name)
        cells.append(name)
        for pin, input_net in connections.items():
            if directions[master].get(pin) == 'INPUT':
                stack.append(input_net)
    return cells


# A cone that reads a new register is taken as changed even where the random
# patterns found no difference.
def reads_new_register(netlist, directions, net, new_registers):
    new = set(new_registers)
    for name in cone_cells(netlist, directions, [net]):
        master, connections = netlist.cells[name]
        for pin, input_net in connections.items():
            if directions[master].get(pin) == 'INPUT' and input_net in netlist.driver:
                if netlist.driver[input_net][0] in new:
                    return True
    return False


def tcl_quote(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('patched')
    parser.add_argument('output')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--prefix', default='eco')
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    functions = liberty_functions(args.liberty)
    base_signatures = Signatures(base, directions, functions)
    patched_signatures = Signatures(patched, directions, functions)
    base_points = endpoints(base, directions)
    patched_points = endpoints(patched, directions)

    # CHANGED ENDPOINTS
    removed = sorted(set(base.cells) - set(patched.cells))
    removed_registers = [n for n in removed if is_boundary(base.cells[n][0], directions)]
    if removed_registers:
        sys.exit(f'registers removed by the patch: {removed_registers[:10]}')
    new_registers = sorted(n for n in set(patched.cells) - set(base.cells)
                           if is_boundary(patched.cells[n][0], directions))
    changed = []
    for point, net in sorted(patched_points.items()):
        if point not in base_points:
            if point[0] in new_registers:
                changed.append(point)
                continue
            sys.exit(f'endpoint {point} is new but its cell is not a new register')
        if patched_signatures.of(net) != base_signatures.of(base_points[point]):
            changed.append(point)
        elif reads_new_register(patched, directions, net, new_registers):
            changed.append(point)
    for point in base_points:
        if point not in patched_points:
            sys.exit(f'endpoint {point} of the release netlist is gone from the patched one')

    # Clock pins of new registers come from the clock tree, not from the cone.
    data_points = [p for p in changed if p[1] != 'CLK']
    cells = cone_cells(patched, directions, [patched_points[p] for p in data_points])

    # BOUNDARY
    # Cone inputs that the release database already has: register and macro
    # outputs by instance and pin, ports by name.
    cone = set(cells)
    boundary = {}
    internal = set()
    for name in cells:
        master, connections = patched.cells[name]
        for pin, net in connections.items():
            if directions[master].get(pin) == 'OUTPUT':
                internal.add(net)
    for name in cells + new_registers:
        master, connections = patched.cells[name]
        for pin, net in connections.items():
            if directions[master].get(pin) != 'INPUT' or net in internal or pin == 'CLK':
                continue
            if net in patched.inputs:
                boundary[net] = ('port', net)
            elif net in patched.driver:
                driver, driver_pin = patched.driver[net]
                if driver in new_registers:
                    boundary[net] = ('new', driver, driver_pin)
                else:
                    boundary[net] = ('cell', driver, driver_pin)
            else:
                sys.exit(f'cone input {net} of {name} has no driver')

    # TCL PATCH
    with open(args.output, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py from\n')
        out.write(f'#   {args.base}\n#   {args.patched}\n')
        out.write(f'set eco_changed_points {{\n')
        for point in changed:
            out.write(f'  {{{point[0]} {point[1]}}}\n')
        out.write('}\n')
        out.write('set eco_new_registers {\n')
        for name in new_registers:
            master, connections = patched.cells[name]
            pins = ' '.join(f'{p} {tcl_quote(n)}' for p, n in sorted(connections.items()))
            out.write(f'  {{{tcl_quote(name)} {master} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_cells {\n')
        for index, name in enumerate(cells):
            master, connections = patched.cells[name]
            pins = ' '.join(f'{p} {tcl_quote(n)}' for p, n in sorted(connections.items()))
            out.write(f'  {{{args.prefix}_{index} {master} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_boundary {\n')
        for net, source in sorted(boundary.items()):
            out.write(f'  {tcl_quote(net)} {{{" ".join(tcl_quote(s) for s in source)}}}\n')
        out.write('}\n')
        out.write('set eco_endpoint_nets {\n')
        for point in data_points:
            if point[0] == 'port':
                out.write(f'  {{port {point[1]} {tcl_quote(patched_points[point])}}}\n')
            else:
                out.write(f'  {{{tcl_quote(point[0])} {point[1]} {tcl_quote(patched_points[point])}}}\n')
        out.write('}\n')

    registers = sorted({p[0] for p in changed})
    print(f'eco cones: {len(changed)} endpoints differ on {len(registers)} cells, '
          f'{len(new_registers)} new registers, {len(cells)} cone cells, '
          f'{len(boundary)} cone inputs from the release netlist')
    for name in registers:
        print(f'eco cones: changed {name}')


if __name__ == '__main__':
    main()
