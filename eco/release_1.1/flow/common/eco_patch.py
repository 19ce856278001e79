#!/usr/bin/env python3
"""Compare the released layout's netlist with the changed RTL's synthesis and write the functional patch."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# NETLIST READER
# The synthesized netlists are flat: one module, escaped instance names, one
# instance per statement, buses only on macro pins.
TOKEN = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(r'^\s*(' + TOKEN + r')\s+(' + TOKEN + r')\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(' + TOKEN + r')\s*;', re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def split_bus(text):
    text = text.strip()
    if text.startswith('{'):
        return [clean(part) for part in text[1:-1].split(',')]
    return [clean(text)]


class Netlist:
    def __init__(self, path, outputs):
        source = open(path).read()
        body = source[source.index(');') + 2:]
        self.inputs, self.outputs = set(), set()
        for direction, msb, lsb, name in PORT.findall(body):
            name = clean(name)
            bits = [name] if msb == '' else [f'{name}[{i}]' for i in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == 'input' else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            name = clean(name)
            connections = {}
            for pin, text in CONNECTION.findall(pins + ','):
                nets = split_bus(text)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    # Buses are written most significant bit first.
                    for index, net in enumerate(reversed(nets)):
                        connections[f'{pin}[{index}]'] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if base_pin(pin) in outputs.get(master, ()):
                    if net in self.driver:
                        sys.exit(f'eco_patch: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f'eco_patch: no cells read from {path}')


def base_pin(pin):
    return pin.split('[')[0]


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif len(words) >= 2 and words[0] == 'PIN':
                pin = words[1]
            elif words[:2] == ['DIRECTION', 'OUTPUT'] and macro and pin:
                outputs[macro].add(base_pin(pin))
    if not outputs:
        sys.exit('eco_patch: no output pins read from the LEF files')
    return outputs


# CONE SIGNATURES
# Each net gets the values it takes on the same patterns at the leaves of
# both netlists: register and macro outputs and input ports. Different
# values prove a change. Equal values only propose a match: an endpoint also
# counts as changed when its cone reads a new register, and a released net
# is reused only after an exact comparison (Exact below). Sign-off then
# proves the patched netlist equal to the synthesis of the changed RTL.
PATTERNS = 16384
INVERTER = 'INVx1_ASAP7_75t_R'
MASK = (1 << PATTERNS) - 1


def is_leaf_master(master):
    return bool(re.match(r'(DFF|SDF|ICG|DHL|DLL|fake)', master))


def read_liberty_functions(paths, masters):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as source:
            for line in source:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell in masters:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = expression.replace('v["1"]', 'MASK').replace('v["0"]', '0')
    if text.strip() in ('0', '1'):
        expression = 'MASK' if text.strip() == '1' else '0'
    return eval('lambda v: (' + expression + ') & MASK')


class Signatures:
    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf_text(current)
            if leaf is not None:
                self.memo[current] = pattern(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[cell]
            inputs = {p: n for p, n in connections.items() if base_pin(p) not in self.outputs.get(master, ())}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                sys.exit(f'eco_patch: no Liberty function for {master} pin {pin}')
            self.memo[current] = function({p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]

    def leaf_text(self, net):
        if net in self.netlist.inputs:
            return f'port {net}'
        if net not in self.netlist.driver:
            return f'undriven {net}'
        cell, pin = self.netlist.driver[net]
        if is_leaf_master(self.netlist.cells[cell][0]):
            return f'leaf {cell} {pin}'
        return None


# A quarter of the patterns is uniform, a quarter mostly ones and a quarter
# mostly zeros. In the last quarter each pattern takes one of 64 groups of
# leaves, each leaf in about half of them, and the leaves of its group share
# one value, so that equality compares of two fields come true in some
# patterns and differ from one another in which.
QUARTER = PATTERNS // 4
GROUPS = 64
COMMON = random.Random('common').getrandbits(QUARTER)


class Exact:
    """Exact comparison of a new net with a released one by trying every value of their leaves."""

    LIMIT = 16

    def __init__(self, old, new, outputs, functions):
        self.netlists = {'old': old, 'new': new}
        self.outputs = outputs
        self.functions = functions
        self.supports = {'old': {}, 'new': {}}

    def support(self, side, net):
        memo = self.supports[side]
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_key(netlist, current)
            if leaf is not None:
                memo[current] = frozenset([leaf])
                stack.pop()
                continue
            inputs = self.inputs(netlist, current)
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            found = frozenset()
            for n in inputs:
                found |= memo[n]
                if len(found) > self.LIMIT:
                    break
            memo[current] = found
            stack.pop()
        return memo[net]

    def inputs(self, netlist, net):
        cell, _ = netlist.driver[net]
        master, connections = netlist.cells[cell]
        return [n for p, n in connections.items() if base_pin(p) not in self.outputs.get(master, ())]

    def table(self, side, net, leaves):
        netlist = self.netlists[side]
        values = {}
        for index, leaf in enumerate(leaves):
            values[leaf] = variable(index, len(leaves))
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_key(netlist, current)
            if leaf is not None:
                memo[current] = values[leaf]
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, connections = netlist.cells[cell]
            inputs = {p: n for p, n in connections.items() if base_pin(p) not in self.outputs.get(master, ())}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.functions[(master, pin)]({p: memo[n] for p, n in inputs.items()})
            stack.pop()
        return memo[net] & ((1 << (1 << len(leaves))) - 1)

    def equal(self, new_net, old_net, complement):
        leaves = self.support('new', new_net)
        if len(leaves) > self.LIMIT or leaves != self.support('old', old_net):
            return False
        order = sorted(leaves)
        width = (1 << (1 << len(order))) - 1
        new_table = self.table('new', new_net, order)
        old_table = self.table('old', old_net, order)
        return new_table == ((~old_table & width) if complement else old_table)


class CutMatch:
    """Proves new nets equal to released ones from the bottom up. A net whose
    inputs already have proved twins is compared over those twins (cut
    points) instead of over registers, so that a wide compare, whose leaves
    are far too many to try, matches gate by gate wherever the two syntheses
    built it alike. Each step tries every value of at most LIMIT cut points,
    so each match is exact, and the cut points are themselves proved."""

    LIMIT = 16
    NODES = 4000

    def __init__(self, old, new, outputs, functions, signatures, reusable, tainted, exact, source):
        self.old, self.new = old, new
        self.outputs = outputs
        self.functions = functions
        self.signatures = signatures
        self.reusable = reusable
        self.tainted = tainted
        self.exact = exact
        self.source = source
        self.matches = {}
        self.supports = {}
        self.proved = 0

    def inputs(self, netlist, net):
        cell, pin = netlist.driver[net]
        master, connections = netlist.cells[cell]
        return master, pin, {p: n for p, n in connections.items() if base_pin(p) not in self.outputs.get(master, ())}

    def old_key(self, net):
        leaf = leaf_key(self.old, net)
        return leaf if leaf is not None else f'net {net}'

    def cut(self, net):
        """The cut point that stands for a new net, as (key, complement), or None."""
        leaf = leaf_key(self.new, net)
        if leaf is not None:
            return leaf, False
        found = self.matches.get(net)
        if found is None:
            return None
        return self.old_key(found[0]), found[1]

    def support(self, net):
        """Cut points of a new net's cone below it, or None when more than LIMIT."""
        found = set()
        for n in self.inputs(self.new, net)[2].values():
            point = self.cut(n)
            if point is not None:
                found.add(point[0])
            elif self.supports.get(n) is None:
                return None
            else:
                found |= self.supports[n]
            if len(found) > self.LIMIT:
                return None
        return frozenset(found)

    def new_table(self, net, values):
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            point = self.cut(current) if current != net else None
            if point is not None:
                memo[current] = values[point[0]] ^ (self.width if point[1] else 0)
                stack.pop()
                continue
            master, pin, inputs = self.inputs(self.new, current)
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.functions[(master, pin)]({p: memo[n] for p, n in inputs.items()}) & self.width
            stack.pop()
        return memo[net]

    def old_table(self, net, values):
        memo = {}
        stack = [net]
        visited = 0
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.old_key(current)
            if key in values:
                memo[current] = values[key]
                stack.pop()
                continue
            if leaf_key(self.old, current) is not None:
                return None
            visited += 1
            if visited > self.NODES:
                return None
            master, pin, inputs = self.inputs(self.old, current)
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.functions[(master, pin)]({p: memo[n] for p, n in inputs.items()}) & self.width
            stack.pop()
        return memo[net]

    def compare(self, net, signature):
        """A released net equal to the new one, or its complement, as (net, complement), or None."""
        leaves = self.supports[net]
        for complement in (False, True):
            wanted = (~signature & MASK) if complement else signature
            candidates = self.reusable.get(wanted, [])[:4]
            if not candidates:
                continue
            if leaves is not None:
                order = sorted(leaves)
                self.width = (1 << (1 << len(order))) - 1
                values = {key: variable(index, len(order)) for index, key in enumerate(order)}
                table = self.new_table(net, values)
                for candidate in candidates:
                    other = self.old_table(candidate, values)
                    if other is not None and other == ((~table & self.width) if complement else table):
                        self.proved += 1
                        return self.source(candidate), complement
            for candidate in candidates:
                if self.exact.equal(net, candidate, complement):
                    return self.source(candidate), complement
        return None

    def match(self, net):
        """Matches every net of the cone below net first, then net itself."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.matches or leaf_key(self.new, current) is not None:
                stack.pop()
                continue
            inputs = self.inputs(self.new, current)[2].values()
            missing = [n for n in inputs if n not in self.matches and leaf_key(self.new, n) is None]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = self.support(current)
            found = None
            if not self.tainted.of(current):
                found = self.compare(current, self.signatures.of(current))
            self.matches[current] = found
            stack.pop()
        return self.matches.get(net)


def leaf_key(netlist, net):
    if net in netlist.inputs:
        return f'port {net}'
    if net not in netlist.driver:
        return f'undriven {net}'
    cell, pin = netlist.driver[net]
    if is_leaf_master(netlist.cells[cell][0]):
        return f'leaf {cell} {pin}'
    return None


def variable(index, count):
    """The truth table of leaf number index among count leaves."""
    size = 1 << count
    block = 1 << index
    unit = ((1 << block) - 1) << block
    value = 0
    for start in range(0, size, 2 * block):
        value |= unit << start
    return value


class Taint:
    """Whether a net's cone reads one of the given registers."""

    def __init__(self, netlist, outputs, registers):
        self.netlist = netlist
        self.outputs = outputs
        self.registers = registers
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.netlist.inputs or current not in self.netlist.driver:
                self.memo[current] = False
                stack.pop()
                continue
            cell, _ = self.netlist.driver[current]
            master, connections = self.netlist.cells[cell]
            if is_leaf_master(master):
                self.memo[current] = cell in self.registers
                stack.pop()
                continue
            inputs = [n for p, n in connections.items() if base_pin(p) not in self.outputs.get(master, ())]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = any(self.memo[n] for n in inputs)
            stack.pop()
        return self.memo[net]


def pattern(text):
    draw = random.Random(text).getrandbits
    uniform = draw(QUARTER)
    ones = draw(QUARTER) | draw(QUARTER) | draw(QUARTER)
    zeros = draw(QUARTER) & draw(QUARTER) & draw(QUARTER)
    membership = draw(GROUPS)
    grouped = int(''.join('1' if membership >> (i % GROUPS) & 1 else '0' for i in reversed(range(QUARTER))), 2)
    shared = (COMMON & grouped) | (draw(QUARTER) & ~grouped)
    return uniform | ones << QUARTER | zeros << 2 * QUARTER | shared << 3 * QUARTER


def function(master):
    """The cell's logic function, without its drive strength and threshold flavour."""
    return re.sub(r'x\d+(p\d+)?f?(DC)?_ASAP7_75t_\w+$', '', master)


# ENDPOINTS
# Every input pin of a register, clock gate or macro, and every output port.
def endpoints(netlist):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if not is_leaf_master(master) or master.startswith('TIE'):
            continue
        for pin, net in connections.items():
            if netlist.driver.get(net) == (name, pin):
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[('port', port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--ignore-port', action='append', default=[],
                        help='an output port that the layout drives differently, such as a scan output')
    parser.add_argument('--cut-points', action='store_true',
                        help='prove released nets equal over cut points (CutMatch), not only over registers')
    parser.add_argument('--slack',
                        help="the released layout's setup slack by net, from flow/common/eco_slack.tcl")
    parser.add_argument('--reuse-slack', type=float, default=0.0,
                        help='with --slack, the least released slack (ps) at which a released net takes new loads')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    slack = read_slack(args.slack) if args.slack else None
    old, new = Netlist(args.old, outputs), Netlist(args.new, outputs)
    masters = {master for netlist in (old, new) for master, _ in netlist.cells.values()}
    functions = read_liberty_functions(args.liberty, masters)
    old_sig, new_sig = Signatures(old, outputs, functions), Signatures(new, outputs, functions)
    old_points, new_points = endpoints(old), endpoints(new)

    # Old nets by signature, for reuse of logic that the released layout has.
    # The patterns only propose a released net; it is reused when both nets
    # read the same leaves, few enough to try every value, and agree on all.
    reusable = defaultdict(list)
    for net in list(old.driver) + list(old.inputs):
        cell = old.driver.get(net, (None,))[0]
        if cell is not None and is_leaf_master(old.cells[cell][0]):
            continue
        reusable[old_sig.of(net)].append(net)
    exact = Exact(old, new, outputs, functions)

    def twin(net, signature, complement):
        for candidate in reusable.get(signature, [])[:4]:
            if exact.equal(net, candidate, complement):
                return source(candidate), complement
        return None

    # A released net may sit behind buffers that repair added for other
    # loads, hold buffers among them: the patch takes the net ahead of them.
    def source(net):
        while net in old.driver:
            cell, _ = old.driver[net]
            master, connections = old.cells[cell]
            if not re.match(r'(BUF|HB)', function(master)) or 'A' not in connections:
                break
            net = connections['A']
        return net

    added_registers = sorted(name for name, (master, _) in new.cells.items()
                             if is_leaf_master(master) and not master.startswith('TIE') and name not in old.cells)
    tainted = Taint(new, outputs, set(added_registers))
    cuts = CutMatch(old, new, outputs, functions, new_sig, reusable, tainted, exact, source)

    # An endpoint changes when its logic differs on the patterns, or when its
    # cone reads a new register at all: a difference that needs a rare
    # pattern is not left to chance.
    changed = []
    for point, net in sorted(new_points.items()):
        if point[1] == 'CLK' and point in old_points and new_sig.of(net) != old_sig.of(old_points[point]):
            sys.exit(f'eco_patch: the clock of {point[0]} changed, which a patch of logic cannot carry')
        if point[1] == 'CLK':
            continue
        if point[0] == 'port' and base_pin(point[1]) in args.ignore_port:
            continue
        if point[0] not in old.cells and point[0] != 'port':
            changed.append(point)
        elif point not in old_points:
            changed.append(point)
        elif new_sig.of(net) != old_sig.of(old_points[point]) or tainted.of(net):
            changed.append(point)
    removed_registers = sorted(name for name, (master, _) in old.cells.items()
                               if is_leaf_master(master) and not master.startswith('TIE') and name not in new.cells)
    changed_points = [p for p in changed if p[0] not in removed_registers]

    # Cells of the new netlist that the changed endpoints need and the
    # released layout lacks.
    copied = {}
    tight = set()
    reference = {}
    order = []
    inverters = []

    def resolve(net):
        if net in reference:
            return reference[net]
        if net in new.inputs:
            reference[net] = ('port', net)
            return reference[net]
        cell, pin = new.driver[net]
        master, connections = new.cells[cell]
        if is_leaf_master(master) and not master.startswith('TIE'):
            reference[net] = ('leaf', cell, pin)
            return reference[net]
        # A net whose cone reads a new register has no twin in the released
        # layout, however alike the patterns make it look: it is copied.
        signature = new_sig.of(net)
        fresh = tainted.of(net)
        if args.cut_points:
            match = cuts.match(net)
        else:
            match = None if fresh else twin(net, signature, False)
        # A released net takes new loads only where its slack leaves room
        # for them: its own path keeps its released cells, which the repair
        # holds, and the new logic behind it starts as late as it does.
        if match is not None and slack is not None and slack.get(match[0], float('-inf')) < args.reuse_slack:
            tight.add(match[0])
            match = None
        if match is not None and not match[1]:
            reference[net] = ('net', match[0])
            return reference[net]
        reference[net] = ('new', f'eco_net_{len(reference)}')
        # The complement of a released net costs one inverter.
        if not args.cut_points and not fresh:
            match = twin(net, ~signature & MASK, True)
            if match is not None and slack is not None and slack.get(match[0], float('-inf')) < args.reuse_slack:
                tight.add(match[0])
                match = None
        if match is not None:
            inverters.append((reference[net][1], match[0]))
            return reference[net]
        stack = [cell]
        while stack:
            current = stack.pop()
            if current in copied:
                continue
            master, connections = new.cells[current]
            copied[current] = None
            order.append(current)
            for pin, input_net in connections.items():
                if base_pin(pin) in outputs.get(master, ()):
                    continue
                resolve(input_net)
        return reference[net]

    for point in changed_points:
        resolve(new_points[point])
    for name in added_registers:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if base_pin(pin) not in outputs.get(master, ()) and pin != 'CLK':
                resolve(net)

    def tcl_ref(net):
        ref = reference[net] if net in reference else resolve(net)
        return '{' + ' '.join(ref) + '}'

    inverted = {output for output, _ in inverters}
    spares = []
    lines = ['# Generated by flow/common/eco_patch.py from the two synthesized netlists; not edited by hand.']
    for name in added_registers:
        master, connections = new.cells[name]
        sibling = clock_sibling(new, old, name)
        pins = ' '.join(f'{pin} {tcl_ref(net)}' for pin, net in sorted(connections.items())
                        if base_pin(pin) not in outputs.get(master, ()) and pin != 'CLK')
        lines.append(f'eco_register {{{name}}} {master} {{{sibling}}} {{{pins}}}')
    for index, cell in enumerate(order):
        master, connections = new.cells[cell]
        pins = []
        for pin, net in sorted(connections.items()):
            if base_pin(pin) in outputs.get(master, ()):
                ref = reference.get(net)
                if ref is None:
                    # An output that no changed cone reads still needs a net.
                    reference[net] = ('new', f'eco_net_{len(reference)}')
                elif ref[0] != 'new' or ref[1] in inverted:
                    # The other output of a copied cell, where that output
                    # is a released net or the complement of one: the
                    # copy's output gets a net of its own, left unread.
                    spare = f'eco_spare_{len(spares)}'
                    spares.append(spare)
                    pins.append(f'{pin} {{new {spare}}}')
                    continue
                pins.append(f'{pin} {tcl_ref(net)}')
            else:
                pins.append(f'{pin} {tcl_ref(net)}')
        lines.append(f'eco_cell eco_cell_{index} {master} {{{" ".join(pins)}}}')
    for index, (output, source) in enumerate(inverters):
        lines.append(f'eco_cell eco_inverter_{index} {INVERTER} {{A {{net {source}}} Y {{new {output}}}}}')
    for point in changed_points:
        net = new_points[point]
        lines.append(f'eco_endpoint {{{point[0]}}} {point[1]} {tcl_ref(net)}')
    for name in removed_registers:
        lines.append(f'eco_remove_register {{{name}}}')
    open(args.tcl, 'w').write('\n'.join(lines) + '\n')

    with open(args.report, 'w') as report:
        report.write(f'endpoints compared: {len(new_points)}\n')
        report.write(f'changed endpoints: {len(changed_points)}\n')
        for point in changed_points:
            report.write(f'  changed {point[0]} {point[1]}\n')
        report.write(f'registers added: {len(added_registers)}\n')
        for name in added_registers:
            report.write(f'  added {name}\n')
        report.write(f'registers removed: {len(removed_registers)}\n')
        for name in removed_registers:
            report.write(f'  removed {name}\n')
        report.write(f'cells copied from the new netlist: {len(order)}\n')
        report.write(f'inverters of released nets: {len(inverters)}\n')
        reused = sum(1 for ref in reference.values() if ref[0] == 'net')
        report.write(f'released nets reused: {reused}\n')
        if args.cut_points:
            report.write(f'nets proved over cut points: {cuts.proved}\n')
        if slack is not None:
            report.write(f'proved released nets not reused for want of slack (under {args.reuse_slack:g} ps): '
                         f'{len(tight)}\n')
    print(open(args.report).read(), end='')


def read_slack(path):
    """Slack in ps by net name; INF for a net that no timed path passes."""
    slack = {}
    for line in open(path):
        if line.startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 2:
            sys.exit(f'eco_patch: unparsed line in {path}: {line.rstrip()}')
        slack[fields[0].replace('\\[', '[').replace('\\]', ']')] = float('inf') if fields[1] == 'INF' else float(fields[1])
    if not slack:
        sys.exit(f'eco_patch: no slack read from {path}')
    return slack


def clock_sibling(new, old, name):
    """A released register with the same clock source and the longest shared name prefix."""
    clock = new.cells[name][1].get('CLK')
    best, best_length = None, -1
    for other, (master, connections) in new.cells.items():
        if other == name or other not in old.cells or not re.match(r'(DFF|SDF)', master):
            continue
        if connections.get('CLK') != clock:
            continue
        length = len(common_prefix(other, name))
        if length > best_length:
            best, best_length = other, length
    if best is None:
        sys.exit(f'eco_patch: no released register shares the clock of {name}')
    return best


def common_prefix(a, b):
    index = 0
    while index < min(len(a), len(b)) and a[index] == b[index]:
        index += 1
    return a[:index]


if __name__ == '__main__':
    main()
