#!/usr/bin/env python3
# ============================================================================
# eco_derive.py : functional patch from the frozen and patched synthesis
# ============================================================================

"""Writes the edits that turn the routed top into the patched design.

Both synthesized netlists are simulated with the same random values on
every register output, block output and input port. A register input, clock
gate enable, block input or output port whose value differs, or that only
the patched netlist has, is a patch point. The cone behind each point is
copied from the patched netlist back to registers and ports, and any net of
the cone whose values equal those of a frozen net that the routed netlist
still drives is taken from there instead of being copied.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 3 * 65536
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text, or None
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = set()


def read_liberty(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            body = block_text(text, cell.end() - 1)
            master = Master(name)
            master.sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
            master.clock_gate = bool(re.search(r'clock_gating_integrated_cell', body))
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_text(body, pin.end() - 1)
                pin_body = re.sub(r'\b(timing|internal_power|leakage_power)\s*\([^)]*\)\s*\{', '{', pin_body)
                own = strip_groups(pin_body)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', own)
                if not direction:
                    continue
                if re.search(r'clock\s*:\s*true', own):
                    master.clock_pins.add(pin.group(1))
                if pin.group(1) in master.inputs or pin.group(1) in master.outputs:
                    continue
                if direction.group(1) == 'input':
                    master.inputs.append(pin.group(1))
                elif direction.group(1) == 'output':
                    function = re.search(r'function\s*:\s*"([^"]*)"', own)
                    master.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = strip_groups(block_text(body, bus.end() - 1))
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                kind = re.search(r'bus_type\s*:\s*"?(\w+)"?', bus_body)
                width = bus_width(text, kind.group(1)) if kind else 1
                for bit in range(width):
                    pin_name = f'{bus.group(1)}[{bit}]'
                    if direction and direction.group(1) == 'output':
                        master.outputs[pin_name] = None
                    else:
                        master.inputs.append(pin_name)
            masters[name] = master
    return masters


def block_text(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError('unbalanced Liberty group')


def strip_groups(text):
    out = []
    depth = 0
    for char in text:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            out.append(char)
    return ''.join(out)


def bus_width(text, kind):
    found = re.search(r'type\s*\(\s*"?' + kind + r'"?\s*\)\s*\{([^}]*)\}', text)
    width = re.search(r'bit_width\s*:\s*(\d+)', found.group(1))
    return int(width.group(1))


def compile_function(text):
    expression = text.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b0\b', ' ZERO ', expression)
    expression = re.sub(r'\b1\b', ' ONE ', expression)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)) - {'ZERO', 'ONE'})
    code = compile(expression.strip(), text, 'eval')

    def evaluate(values):
        scope = {'ZERO': 0, 'ONE': MASK}
        for name in names:
            scope[name] = values[name]
        return eval(code, {}, scope) & MASK
    return evaluate, names


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.cells = {}         # instance -> (master, {pin: net})
        self.driver = {}        # net -> (instance, pin) or ('PORT', name)
        self.loads = defaultdict(list)


IDENT = r'(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_verilog(path, masters):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    netlist = Netlist()
    for kind, width, names in re.findall(r'\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = plain(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(':'))
                bits = [f'{name}[{bit}]' for bit in range(low, high + 1)]
            else:
                bits = [name]
            (netlist.inputs if kind == 'input' else netlist.outputs).extend(bits)
    body = text[text.index(');') + 2:]
    for match in re.finditer(r'([A-Za-z_]\w*)\s+' + IDENT + r'\s*\((.*?)\);', body, flags=re.S):
        master, instance, pins = match.group(1), plain(match.group(2)), match.group(3)
        if master in ('input', 'output', 'wire', 'module'):
            continue
        if master not in masters:
            raise SystemExit(f'eco: no Liberty view of {master} ({instance})')
        connections = {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', pins.strip(), flags=re.S):
            if not expression:
                continue
            if expression.startswith('{'):
                nets = [plain(item.strip()) for item in expression.strip('{} \n').split(',')]
                for bit, net in enumerate(reversed(nets)):
                    connections[f'{pin}[{bit}]'] = net
            else:
                connections[pin] = plain(expression)
        netlist.cells[instance] = (master, connections)
        for pin, net in connections.items():
            if pin in masters[master].outputs:
                netlist.driver[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    for port in netlist.inputs:
        netlist.driver[port] = ('PORT', port)
    return netlist


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def leaf_value(key):
    seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], 'big')
    source = random.Random(seed)
    part = WIDTH // 3
    uniform = source.getrandbits(part)
    sparse = source.getrandbits(part) & source.getrandbits(part) & source.getrandbits(part)
    dense = source.getrandbits(part) | source.getrandbits(part) | source.getrandbits(part)
    return uniform | (sparse << part) | (dense << (2 * part))


def rare(value):
    """A net that random values rarely set or clear, such as a register
    enable, can equal another net on every vector and still differ: two ATTR
    gate enables matched one frozen BASE enable that way. Such nets are
    copied, never taken as found."""
    uniform = value & ((1 << (WIDTH // 3)) - 1)
    ones = bin(uniform).count('1')
    return min(ones, WIDTH // 3 - ones) < WIDTH // 3 // 64


class Simulator:
    def __init__(self, netlist, masters, functions):
        self.netlist = netlist
        self.masters = masters
        self.functions = functions
        self.values = {}

    def is_leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == 'PORT':
            return True
        master = self.masters[self.netlist.cells[driver[0]][0]]
        return master.sequential or master.outputs[driver[1]] is None

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == 'PORT':
            return driver[1]
        return f'{driver[0]}/{driver[1]}'

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.is_leaf(current):
                key = self.leaf_key(current)
                self.values[current] = 0 if key is None else leaf_value(key)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[instance]
            evaluate, names = self.functions[(master, pin)]
            missing = [connections[name] for name in names
                       if connections.get(name) is not None and connections[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[connections[name]] if name in connections else 0 for name in names}
            self.values[current] = evaluate(inputs)
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Patch points
# ----------------------------------------------------------------------------

def points(netlist, masters):
    """Register, clock gate and block inputs, and output ports, by name."""
    found = {}
    for instance, (master, connections) in netlist.cells.items():
        cell = masters[master]
        if not (cell.sequential or not cell.outputs or all(f is None for f in cell.outputs.values())):
            continue
        for pin in cell.inputs:
            if pin in cell.clock_pins or pin not in connections:
                continue
            found[(instance, pin)] = connections[pin]
    for port in netlist.outputs:
        found[('PORT', port)] = port
    return found


def clock_source(netlist, masters, net):
    """The clock port or clock gate behind a clock pin, through buffers."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return ('none', net)
        if driver[0] == 'PORT':
            return ('port', driver[1])
        master, connections = netlist.cells[driver[0]]
        if masters[master].clock_gate or masters[master].sequential:
            return ('gate', driver[0])
        if not re.match(r'sg13g2_(buf|inv)_', master):
            return ('logic', driver[0])
        net = connections['A']


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco', help='first word of every new cell and net name')
    parser.add_argument('--inserted', action='append', default=[],
                        help='output ports that the layout flow drives, such as scan outputs')
    args = parser.parse_args()

    masters = read_liberty(args.liberty)
    functions = {}
    for master in masters.values():
        for pin, text in master.outputs.items():
            if text is not None and not master.sequential:
                functions[(master.name, pin)] = compile_function(text)

    frozen = read_verilog(args.frozen, masters)
    patched = read_verilog(args.patched, masters)
    routed = read_verilog(args.routed, masters)
    frozen_sim = Simulator(frozen, masters, functions)
    patched_sim = Simulator(patched, masters, functions)
    routed_sim = Simulator(routed, masters, functions)

    # Points whose values differ, or that only the patched netlist has
    frozen_points = points(frozen, masters)
    patched_points = points(patched, masters)
    changed = []
    for point, net in sorted(patched_points.items()):
        if point[0] == 'PORT' and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in args.inserted):
            continue
        if point not in frozen_points:
            changed.append((point, 'new'))
        elif patched_sim.value(net) != frozen_sim.value(frozen_points[point]):
            changed.append((point, 'changed'))
    gone = sorted(set(frozen_points) - set(patched_points))
    gone_cells = sorted(name for name in frozen.cells if name not in patched.cells
                        and masters[frozen.cells[name][0]].sequential)
    if gone_cells:
        raise SystemExit(f'eco: registers of the frozen netlist missing from the patched one: {gone_cells[:5]}')

    # Clock sources must agree for every register that both netlists have.
    for instance, (master, connections) in patched.cells.items():
        cell = masters[master]
        if not cell.sequential or instance not in frozen.cells:
            continue
        for pin in cell.clock_pins:
            if pin not in connections:
                continue
            old = clock_source(frozen, masters, frozen.cells[instance][1][pin])
            new = clock_source(patched, masters, connections[pin])
            if old != new:
                raise SystemExit(f'eco: clock of {instance} moves from {old} to {new}')

    counts = defaultdict(int)

    # Frozen nets by value, where the routed netlist still has their driver
    # with the same function
    by_value = {}
    for net, driver in frozen.driver.items():
        if driver[0] == 'PORT' or frozen_sim.is_leaf(net):
            continue
        master = frozen.cells[driver[0]][0]
        if driver[0] not in routed.cells:
            continue
        routed_master, routed_connections = routed.cells[driver[0]]
        if masters[routed_master].outputs.get(driver[1]) != masters[master].outputs.get(driver[1]):
            continue
        value = frozen_sim.value(net)
        if value in (0, MASK) or value in by_value or rare(value):
            continue
        # The repairs rewire cells, so a cell of the same name can compute
        # another function in the routed top: an inverter there took its
        # input from before the inverter that fed it in synthesis.
        routed_net = routed_connections.get(driver[1])
        if routed_net is None or routed_sim.value(routed_net) != value:
            counts['rewired'] += 1
            continue
        by_value[value] = (driver[0], driver[1])

    lines = []
    report = []
    mapped = {}
    new_cells = []

    def new_name(prefix):
        counts[prefix] += 1
        return f'{args.prefix}_{prefix}_{counts[prefix]}'

    def map_net(net):
        """A Tcl net reference in the routed design for a patched net."""
        if net in mapped:
            return mapped[net]
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f'eco: undriven net {net} in a patch cone')
        if driver[0] == 'PORT':
            reference = f'port {tcl_word(driver[1])}'
        else:
            instance, pin = driver
            master, connections = patched.cells[instance]
            cell = masters[master]
            if cell.sequential or cell.outputs[pin] is None:
                if instance not in routed.cells and instance in frozen.cells:
                    raise SystemExit(f'eco: {instance} is in neither the routed nor the patched design')
                reference = f'pin {tcl_word(instance)} {pin}'
                if cell.outputs[pin] is None and not cell.sequential:
                    report.append(f'block output read by the patch: {instance}/{pin}')
            else:
                value = patched_sim.value(net)
                if value in by_value:
                    source = by_value[value]
                    reference = f'pin {tcl_word(source[0])} {source[1]}'
                    counts['reused'] += 1
                elif re.match(r'sg13g2_buf_', master):
                    reference = map_net(connections['A'])
                    mapped[net] = reference
                    return reference
                else:
                    name = new_name('cell')
                    net_name = name.replace('cell', 'net')
                    inputs = {pin_name: map_net(connections[pin_name])
                              for pin_name in cell.inputs if pin_name in connections}
                    lines.append(f'eco_cell {name} {master} {pin} {net_name}')
                    for pin_name, source in inputs.items():
                        lines.append(f'eco_connect {name} {pin_name} {source}')
                    new_cells.append(name)
                    reference = f'new {net_name}'
        mapped[net] = reference
        return reference

    # New registers and clock gates first, so that cones can reach them
    for instance, (master, connections) in sorted(patched.cells.items()):
        cell = masters[master]
        if not cell.sequential or instance in frozen.cells:
            continue
        outputs = {pin: net for pin, net in connections.items() if pin in cell.outputs}
        if cell.clock_gate:
            source = clock_source(patched, masters, connections['CLK'])
            lines.append(f'eco_gate {tcl_word(instance)} {master} {source[0]} {tcl_word(source[1])} '
                         + ' '.join(f'{pin} {args.prefix}_q_{counts["register"] + 1}_{pin}' for pin in outputs))
        else:
            clock_pin = next(iter(cell.clock_pins))
            source = clock_source(patched, masters, connections[clock_pin])
            lines.append(f'eco_register {tcl_word(instance)} {master} {source[0]} {tcl_word(source[1])} '
                         + ' '.join(f'{pin} {args.prefix}_q_{counts["register"] + 1}_{pin}' for pin in outputs))
        for pin, net in outputs.items():
            mapped[net] = f'new {args.prefix}_q_{counts["register"] + 1}_{pin}'
        counts['register'] += 1

    for (instance, pin), kind in changed:
        if instance != 'PORT' and masters[patched.cells[instance][0]].clock_gate and pin == 'SCE':
            continue
        net = patched_points[(instance, pin)]
        source = map_net(net)
        if instance == 'PORT':
            lines.append(f'eco_output {tcl_word(pin)} {source}')
        else:
            lines.append(f'eco_point {tcl_word(instance)} {pin} {source}')
        report.append(f'{kind:8s} {instance}/{pin}' if instance != 'PORT' else f'{kind:8s} port {pin}')

    with open(args.tcl, 'w') as out:
        out.write('# Generated by flow/eco_derive.py from the frozen and patched synthesis\n')
        out.write('# and the routed netlist. Do not edit.\n\n')
        out.write('\n'.join(lines) + '\n')

    new_registers = sum(1 for line in lines if line.startswith('eco_register'))
    new_gates = sum(1 for line in lines if line.startswith('eco_gate'))
    changed_registers = sum(1 for (instance, pin), kind in changed if kind == 'changed' and instance != 'PORT')
    with open(args.report, 'w') as out:
        out.write(f'patch points          {len(changed)}\n')
        out.write(f'  new registers       {new_registers}\n')
        out.write(f'  new clock gates     {new_gates}\n')
        out.write(f'  changed inputs      {changed_registers}\n')
        out.write(f'  changed outputs     {sum(1 for (i, p), k in changed if i == "PORT")}\n')
        out.write(f'cells copied          {len(new_cells)}\n')
        out.write(f'nets taken as found   {counts["reused"]}\n')
        out.write(f'frozen nets whose routed driver computes otherwise  {counts["rewired"]}\n')
        out.write(f'points gone           {len(gone)}\n')
        out.write('\n'.join(report) + '\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
