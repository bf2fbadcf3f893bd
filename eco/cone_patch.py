#!/usr/bin/env python3
"""Usage: cone_patch.py [--skip-port PATTERN] ROUTED.v ROUTED.def NEW.v OUT_DIR LIBERTY..."""
import fnmatch
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64
SEED = 20261221


# LIBERTY
def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and depth == 1:
                    cell = {'inputs': [], 'outputs': {}, 'sequential': False}
                    cells[match.group(1)] = cell
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and cell is not None and depth == 2:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None and re.match(r'(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b', stripped):
                    cell['sequential'] = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        if match.group(1) == 'input':
                            cell['inputs'].append(pin)
                        elif match.group(1) == 'output':
                            cell['outputs'].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match and depth == pin_depth + 1:
                        cell['outputs'][pin] = match.group(1)
                depth += stripped.count('{') - stripped.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over numpy words, or None for a stored state."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[()!*+^\'&|]|[01]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(~%s)' % primary()
        if token == '(':
            inner = expression()
            take()
            result = '(%s)' % inner
        elif token == '0':
            result = 'ZERO'
        elif token == '1':
            result = 'ONE'
        else:
            if token not in inputs:
                raise KeyError(token)
            result = 'p[%d]' % inputs.index(token)
        while peek() == "'":
            take()
            result = '(~%s)' % result
        return result

    def term():
        result = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            result = '(%s & %s)' % (result, primary())
        return result

    def xor_term():
        result = term()
        while peek() == '^':
            take()
            result = '(%s ^ %s)' % (result, term())
        return result

    def expression():
        result = xor_term()
        while peek() in ('+', '|'):
            take()
            result = '(%s | %s)' % (result, xor_term())
        return result

    try:
        body = expression()
    except KeyError:
        return None
    return eval('lambda p: ' + body, {'ZERO': np.zeros(WORDS, np.uint64), 'ONE': ~np.zeros(WORDS, np.uint64)})


# VERILOG
TOKEN = re.compile(r'\\(\S+)\s|(//[^\n]*)|(/\*.*?\*/)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)', re.S)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, line_comment, block_comment, name, constant, number, other = match.groups()
        if line_comment or block_comment:
            continue
        if escaped is not None:
            yield ('name', escaped)
        elif name is not None:
            yield ('name', name)
        elif constant is not None:
            yield ('const', constant)
        elif number is not None:
            yield ('num', number)
        else:
            yield ('sym', other)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            tokens = list(tokens_of(handle.read()))
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.aliases = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == 'name' and value in ('input', 'output', 'inout', 'wire'):
                index += 1
                msb = lsb = None
                if tokens[index] == ('sym', '['):
                    msb = int(tokens[index + 1][1])
                    lsb = int(tokens[index + 3][1])
                    index += 5
                while tokens[index] != ('sym', ';'):
                    if tokens[index][0] == 'name':
                        name = tokens[index][1]
                        bits = [name] if msb is None else ['%s[%d]' % (name, bit) for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
                        if msb is not None:
                            self.widths[name] = (msb, lsb)
                        if value == 'input':
                            self.inputs.extend(bits)
                        elif value == 'output':
                            self.outputs.extend(bits)
                    index += 1
                index += 1
            elif kind == 'name' and value == 'assign':
                lhs, index = self.expression(tokens, index + 1)
                index += 1
                rhs, index = self.expression(tokens, index)
                self.aliases.extend(zip(lhs, rhs))
                index += 1
            elif kind == 'name' and value in ('module', 'endmodule'):
                if value == 'module':
                    while tokens[index] != ('sym', ';'):
                        index += 1
                index += 1
            elif kind == 'name' and index + 2 < len(tokens) and tokens[index + 1][0] == 'name' and tokens[index + 2] == ('sym', '('):
                master = value
                name = tokens[index + 1][1]
                index += 3
                pins = {}
                while tokens[index] != ('sym', ')'):
                    if tokens[index] == ('sym', '.'):
                        pin = tokens[index + 1][1]
                        index += 3
                        if tokens[index] == ('sym', ')'):
                            bits = []
                        else:
                            bits, index = self.expression(tokens, index)
                        pins[pin] = bits
                        index += 1
                    else:
                        index += 1
                index += 2
                self.instances[name] = (master, pins)
            else:
                index += 1

    def expression(self, tokens, index):
        kind, value = tokens[index]
        if tokens[index] == ('sym', '{'):
            bits = []
            index += 1
            while tokens[index] != ('sym', '}'):
                if tokens[index] == ('sym', ','):
                    index += 1
                    continue
                part, index = self.expression(tokens, index)
                bits.extend(part)
            return bits, index + 1
        if kind == 'const':
            width, digits = value.split("'")
            number = int(digits[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[digits[0].lower()])
            return ['1\'b%d' % ((number >> bit) & 1) for bit in reversed(range(int(width)))], index + 1
        name = value
        index += 1
        if index < len(tokens) and tokens[index] == ('sym', '['):
            msb = int(tokens[index + 1][1])
            if tokens[index + 2] == ('sym', ':'):
                lsb = int(tokens[index + 3][1])
                step = -1 if msb >= lsb else 1
                return ['%s[%d]' % (name, bit) for bit in range(msb, lsb + step, step)], index + 5
            return ['%s[%d]' % (name, msb)], index + 3
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (name, bit) for bit in range(msb, lsb + step, step)], index
        return [name], index


# CONNECTIVITY
class Graph:
    """Bit-level nets of a netlist, with the driver and the loads of each."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for lhs, rhs in netlist.aliases:
            parent[find(lhs)] = find(rhs)
        self.canonical = find
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not any(pins.values()):
                continue
            if cell is None:
                raise SystemExit('no Liberty cell for %s (%s)' % (master, name))
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else '%s[%d]' % (pin, len(bits) - 1 - offset)
                    net = find(bit)
                    if pin in cell['outputs']:
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
        for port in netlist.outputs:
            self.loads[find(port)].append(('<port>', port))

    def pin_net(self, instance, key):
        master, pins = self.netlist.instances[instance]
        match = re.match(r'(\w+)\[(\d+)\]$', key)
        if key in pins:
            return self.canonical(pins[key][0])
        pin, bit = match.group(1), int(match.group(2))
        bits = pins[pin]
        return self.canonical(bits[len(bits) - 1 - bit])


def simulate(graph, cells, seed):
    """Random words on every input port and stored state; every net's words, in topological order."""
    values = {}

    # The words of a port or a stored state follow from its name alone, so both netlists draw the same.
    def free_words(key):
        digest = hashlib.sha256(repr((seed,) + key).encode()).digest()
        generator = np.random.default_rng(int.from_bytes(digest[:8], 'little'))
        return generator.integers(0, 2 ** 64, WORDS, dtype=np.uint64, endpoint=False)

    values['1\'b0'] = np.zeros(WORDS, np.uint64)
    values['1\'b1'] = ~np.zeros(WORDS, np.uint64)
    for port in graph.netlist.inputs:
        values[graph.canonical(port)] = free_words(('port', port))
    functions = {}
    pending = {}
    ready = []
    waiting = defaultdict(list)
    for name, (master, pins) in graph.netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        outputs = [pin for pin in cell['outputs'] if pin in pins and pins[pin]]
        if not outputs:
            continue
        combinational = not cell['sequential']
        for pin in outputs:
            if cell['outputs'][pin] is None or not combinational:
                combinational = False
        if not combinational:
            for pin in outputs:
                bits = pins[pin]
                for offset, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else '%s[%d]' % (pin, len(bits) - 1 - offset)
                    values[graph.canonical(bit)] = free_words(('state', name, key))
            continue
        if master not in functions:
            functions[master] = {pin: compile_function(cell['outputs'][pin], cell['inputs']) for pin in cell['outputs']}
        inputs = [graph.canonical(pins[pin][0]) if pins.get(pin) else '1\'b0' for pin in cell['inputs']]
        pending[name] = (master, inputs, outputs)
    for name, (master, inputs, outputs) in pending.items():
        missing = {net for net in inputs if net not in values}
        if not missing:
            ready.append(name)
        for net in missing:
            waiting[net].append(name)
        pending[name] = (master, inputs, outputs, len(missing))
    count = {name: entry[3] for name, entry in pending.items()}
    while ready:
        name = ready.pop()
        master, inputs, outputs, _ = pending[name]
        words = [values[net] for net in inputs]
        for pin in outputs:
            net = graph.canonical(graph.netlist.instances[name][1][pin][0])
            if net in values:
                continue
            values[net] = functions[master][pin](words)
            for follower in waiting.pop(net, []):
                count[follower] -= 1
                if count[follower] == 0:
                    ready.append(follower)
    unresolved = [name for name, left in count.items() if left > 0]
    return values, unresolved


# PLACEMENT
def read_locations(def_path):
    locations = {}
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


def tcl_word(text):
    return '{%s}' % text


def main():
    arguments = sys.argv[1:]
    skipped_ports = []
    while arguments[0] == '--skip-port':
        skipped_ports.append(arguments[1])
        arguments = arguments[2:]
    routed_path, def_path, new_path, out_dir = arguments[:4]
    cells = read_liberty(arguments[4:])
    routed = Graph(Netlist(routed_path), cells)
    new = Graph(Netlist(new_path), cells)
    routed_values, routed_open = simulate(routed, cells, SEED)
    new_values, new_open = simulate(new, cells, SEED)
    if routed_open or new_open:
        raise SystemExit('combinational loop or undriven input at %d routed and %d new gates' % (len(routed_open), len(new_open)))

    # COMPARE POINTS
    # Every input of a stored state (flop, clock gate, SRAM) other than clock and scan pins, and every
    # output port. A point that the routed netlist lacks, or that differs, needs a patch.
    def compare_points(graph):
        points = {}
        for name, (master, pins) in graph.netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            if not cell['sequential'] and all(cell['outputs'].get(pin) is not None for pin in cell['outputs']):
                continue
            for pin in cell['inputs']:
                if pin in ('CLK', 'clk', 'SI', 'SE') or not pins.get(pin):
                    continue
                bits = pins[pin]
                for offset, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else '%s[%d]' % (pin, len(bits) - 1 - offset)
                    points[(name, key)] = graph.canonical(bit)
        for port in graph.netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped_ports):
                points[('<port>', port)] = graph.canonical(port)
        return points

    routed_points = compare_points(routed)
    new_points = compare_points(new)
    missing = sorted(point for point in new_points if point not in routed_points)
    if missing:
        raise SystemExit('compare points of the new netlist absent from the routed one: %s' % missing[:10])
    changed = sorted(point for point, net in new_points.items()
                     if not np.array_equal(new_values[net], routed_values[routed_points[point]]))

    # CUT NETS
    # A net of the new cone whose words equal a routed net's is taken from the routed netlist, from the
    # driver nearest to the point that it feeds. Constants get a tie cell of their own.
    by_words = defaultdict(list)
    for net, words in routed_values.items():
        if net in routed.driver or net in routed.netlist.inputs:
            by_words[words.tobytes()].append(net)
    locations = read_locations(def_path)
    zero = np.zeros(WORDS, np.uint64)

    def place_of(net):
        if net in routed.driver:
            return locations.get(routed.driver[net][0])
        return None

    instances = []
    nets = []
    connections = []
    copied = {}
    counter = [0]

    def new_name(prefix):
        counter[0] += 1
        return 'eco_%s_%d' % (prefix, counter[0])

    def take(net, target):
        if net in copied:
            return copied[net]
        words = new_values[net]
        if np.array_equal(words, zero) or np.array_equal(words, ~zero):
            tie = new_name('tie')
            output = new_name('net')
            master = 'TIELOx1_ASAP7_75t_R' if np.array_equal(words, zero) else 'TIEHIx1_ASAP7_75t_R'
            instances.append((tie, master, target))
            nets.append(output)
            connections.append((tie, 'L' if master.startswith('TIELO') else 'H', output))
            copied[net] = ('new', output)
            return copied[net]
        candidates = by_words.get(words.tobytes())
        if candidates:
            def distance(candidate):
                place = place_of(candidate)
                if place is None or target is None:
                    return 0
                return abs(place[0] - target[0]) + abs(place[1] - target[1])
            copied[net] = ('routed', min(candidates, key=lambda candidate: (distance(candidate), candidate)))
            return copied[net]
        if net not in new.driver:
            raise SystemExit('net %s of the new netlist has no driver and no routed twin' % net)
        gate, output_pin = new.driver[net]
        master, pins = new.netlist.instances[gate]
        cell = cells[master]
        if cell['sequential']:
            raise SystemExit('stored state %s of the new netlist has no routed twin' % gate)
        name = new_name('cell')
        instances.append((name, master, target))
        for pin in cell['outputs']:
            if pins.get(pin):
                output = new_name('net')
                nets.append(output)
                connections.append((name, pin, output))
                copied[new.canonical(pins[pin][0])] = ('new', output)
        for pin in cell['inputs']:
            source = take(new.canonical(pins[pin][0]), target) if pins.get(pin) else None
            if source is None:
                continue
            connections.append((name, pin, source[1]))
        return copied[net]

    reconnections = []
    for instance, key in changed:
        if instance == '<port>':
            raise SystemExit('output port %s changed; the patch handles stored state only' % key)
        source = take(new_points[(instance, key)], locations.get(instance))
        reconnections.append((instance, key, routed_points[(instance, key)], source))

    # DEAD GATES
    # Routed gates that feed nothing once the changed points are reconnected, swept to a fixed point.
    loads = {net: list(entries) for net, entries in routed.loads.items()}
    for instance, key, old_net, _ in reconnections:
        loads[old_net] = [load for load in loads[old_net] if load != (instance, key)]
    used_routed = {source[1] for _, _, _, source in reconnections if source[0] == 'routed'}
    used_routed.update(entry[1] for entry in copied.values() if entry[0] == 'routed')
    dead = []
    dead_set = set()
    frontier = [old_net for _, _, old_net, _ in reconnections]
    while frontier:
        net = frontier.pop()
        if net in used_routed or loads.get(net) or net not in routed.driver:
            continue
        gate, _ = routed.driver[net]
        if gate in dead_set:
            continue
        master, pins = routed.netlist.instances[gate]
        cell = cells[master]
        if cell['sequential'] or any(cell['outputs'].get(pin) is None for pin in cell['outputs']):
            continue
        outputs = [routed.canonical(pins[pin][0]) for pin in cell['outputs'] if pins.get(pin)]
        if any(loads.get(output) or output in used_routed for output in outputs):
            continue
        dead.append(gate)
        dead_set.add(gate)
        for pin in cell['inputs']:
            if pins.get(pin):
                input_net = routed.canonical(pins[pin][0])
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != gate]
                frontier.append(input_net)

    # OUTPUT
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, 'patch.tcl'), 'w') as handle:
        handle.write('# Generated by eco/cone_patch.py from %s and %s; do not edit.\n' % (routed_path, new_path))
        handle.write('set patch_points {\n')
        for instance, key, old_net, source in reconnections:
            handle.write('    {%s %s %s %s %s}\n' % (tcl_word(instance), key, tcl_word(old_net), source[0], tcl_word(source[1])))
        handle.write('}\nset patch_cells {\n')
        for name, master, target in instances:
            handle.write('    {%s %s}\n' % (name, master))
        handle.write('}\nset patch_nets {\n')
        for name in nets:
            handle.write('    %s\n' % name)
        handle.write('}\nset patch_pins {\n')
        for instance, pin, net in connections:
            handle.write('    {%s %s %s}\n' % (instance, pin, tcl_word(net)))
        handle.write('}\nset patch_dead {\n')
        for gate in dead:
            handle.write('    %s\n' % tcl_word(gate))
        handle.write('}\n')
    masters = defaultdict(int)
    for _, master, _ in instances:
        masters[master] += 1
    with open(os.path.join(out_dir, 'patch_summary.txt'), 'w') as handle:
        lines = ['changed_points %d' % len(changed)]
        lines += ['point %s %s' % (instance, key) for instance, key in changed]
        lines += ['cells_copied %d' % len(instances), 'cells_dead %d' % len(dead)]
        lines += ['copied %s %d' % item for item in sorted(masters.items())]
        lines += ['cut_nets %d' % len([entry for entry in copied.values() if entry[0] == 'routed'])]
        handle.write('\n'.join(lines) + '\n')
    print(open(os.path.join(out_dir, 'patch_summary.txt')).read(), end='')


if __name__ == '__main__':
    main()
