#!/usr/bin/env python3

import argparse
import json
import math
import re
import shlex
import statistics
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

INSTANCE_COLUMNS = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')
FIGURES = (
    ('internal_power_mw', 'internal'),
    ('switching_power_mw', 'switching'),
    ('leakage_power_mw', 'leakage'),
    ('clock_power_mw', 'clock'),
    ('sequential_power_mw', 'sequential'),
    ('combinational_power_mw', 'combinational'),
    ('macro_power_mw', 'macro'),
    ('power_mw', 'total'),
)
SCAN_PINS = {'SI', 'SE'}
TOLERANCE_MW = 0.01

# ORIGINS
# Flat names that synthesis and the layout flow give the cells they add. Logic
# that timing repair rebuilt and the functional patch's cells carry the units'
# logic on, so they are given to units by their connections like synthesis
# cells.
NAME_ORIGINS = (
    (re.compile(r'_\d+_'), 'synthesis'),
    (re.compile(r'remap\d+'), 'rebuilt logic'),
    (re.compile(r'eco_(cell|inverter)_\d+'), 'functional patch'),
    (re.compile(r'hold\d+'), 'hold repair'),
    (re.compile(r'rebuffer\d+'), 'timing repair'),
    (re.compile(r'(load_slew|max_cap|fanout|split|wire)\d+'), 'slew and load repair'),
    (re.compile(r'max_length\d+'), 'wire length repair'),
    (re.compile(r'(input|output)\d+|\w+_pin_buffer\d*'), 'port buffers'),
)
LOGIC_ORIGINS = {'synthesis', 'rebuilt logic', 'functional patch'}
BUFFER_ORIGINS = ('slew and load repair', 'wire length repair', 'timing repair', 'hold repair', 'port buffers')
BUFFER_CLASSES = {
    'hold repair': 'hold buffers',
    'timing repair': 'repair buffers',
    'slew and load repair': 'repair buffers',
    'wire length repair': 'repair buffers',
    'port buffers': 'port buffers',
}
CLASS_ORDER = ('clock-tree buffers', 'clock gates', 'flops', 'hold buffers', 'repair buffers', 'port buffers',
               'tie cells', 'logic', 'macros')
VT_PATTERN = re.compile(r'_ASAP7_75t_(SL|R|L)$')
ACTIVITY_PATTERN = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_BINS = ((0.01, 'below 1 %'), (0.10, '1 to 10 %'), (0.50, '10 to 50 %'), (math.inf, '50 % or more'))


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need(path):
    if not path.is_file():
        fail(f'{path} is missing')
    return path


def plain(name):
    return name.replace('\\', '')


def stem(name):
    return re.sub(r'(\[\d+\]|\d+)$', '', name)


def bus(name):
    return re.sub(r'\[\d+\]$', '', name)


def family(text):
    return re.sub(r'\d+', '#', text)


# LAYOUT DUMP
# Runs inside the layout tool's Python: the instances, masters and nets of a
# database as plain lines, with each net's routed length and the part of it
# that lies over a macro or partition.
def dump_layout(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f'power_breakdown: {odb_path} holds no block')
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    masters = {}
    physical = Counter()
    macro_boxes = []
    lines = [f'BLOCK\t{block.getName()}']
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in masters:
            pins = [(term.getName(), term.getSigType(), term.getIoType()) for term in master.getMTerms()
                    if term.getSigType() not in ('POWER', 'GROUND')]
            masters[name] = bool(pins)
            area = master.getWidth() * master.getHeight() / dbu / dbu
            lines.append(f'MASTER\t{name}\t{master.getType()}\t{int(master.isBlock())}\t{area:.6f}')
            lines.extend(f'PIN\t{name}\t{pin}\t{signal}\t{direction}' for pin, signal, direction in pins)
        if not masters[name]:
            physical[name] += 1
            continue
        box = inst.getBBox()
        corners = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
        lines.append('INST\t' + '\t'.join([inst.getName(), name] + [f'{value:.4f}' for value in corners]))
        if master.isBlock():
            macro_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    lines.extend(f'PHYSICAL\t{name}\t{count}' for name, count in sorted(physical.items()))
    for net in block.getNets():
        signal = net.getSigType()
        if signal in ('POWER', 'GROUND'):
            continue
        wire = net.getWire()
        length = over = -1.0
        if wire:
            length = wire.getLength() / dbu
            over = 0
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    if piece.shape.isVia():
                        continue
                    box = piece.shape.getBox()
                    for x0, y0, x1, y1 in macro_boxes:
                        if box.dx() >= box.dy():
                            middle = (box.yMin() + box.yMax()) // 2
                            if y0 <= middle <= y1:
                                over += max(0, min(box.xMax(), x1) - max(box.xMin(), x0))
                        else:
                            middle = (box.xMin() + box.xMax()) // 2
                            if x0 <= middle <= x1:
                                over += max(0, min(box.yMax(), y1) - max(box.yMin(), y0))
            over /= dbu
        box = net.getTermBBox()
        spread = (box.dx() + box.dy()) / dbu if box.dx() >= 0 else 0.0
        lines.append(f'NET\t{net.getName()}\t{signal}\t{length:.4f}\t{over:.4f}\t{spread:.4f}')
        lines.extend(f'ITERM\t{iterm.getInst().getName()}\t{iterm.getMTerm().getName()}' for iterm in net.getITerms())
        lines.extend(f'BTERM\t{bterm.getName()}\t{bterm.getIoType()}' for bterm in net.getBTerms())
    lines.append('END')
    partial = Path(out_path + '.partial')
    partial.write_text('\n'.join(lines) + '\n')
    partial.rename(out_path)


def layout_dump(folder, work, openroad):
    database = need(folder / 'layout' / 'final.odb')
    target = work / folder.name / 'layout.tsv'
    if target.is_file() and target.stat().st_mtime >= database.stat().st_mtime:
        return target
    target.parent.mkdir(parents=True, exist_ok=True)
    command = shlex.split(openroad) + ['-python', '-no_init', '-no_splash', str(Path(__file__).resolve()),
                                       'layout', str(database), str(target)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not target.is_file():
        tail = '\n'.join((result.stdout + result.stderr).splitlines()[-15:])
        fail(f'reading {database} failed (exit {result.returncode}):\n{tail}')
    return target


# INPUTS
def read_report(folder):
    path = need(folder / 'report.json')
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f'{path}: {error}')
    figures = report.get('figures')
    if not isinstance(figures, dict) or 'top' not in report:
        fail(f'{path} has no figures or no top')
    values = {}
    for key, _ in FIGURES + (('workload_ns', ''),):
        if not isinstance(figures.get(key), (int, float)):
            fail(f'{path} has no figure {key}')
        values[key] = float(figures[key])
    return report['top'], values


def read_instances(folder):
    path = need(folder / 'power' / 'instances.tsv')
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip('\n').split('\t')
        missing = [column for column in INSTANCE_COLUMNS if column not in header]
        if missing:
            fail(f'{path}: no column {", ".join(missing)} in its header')
        where = [header.index(column) for column in INSTANCE_COLUMNS]
        for number, line in enumerate(source, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header) or not line.endswith('\n'):
                fail(f'{path} line {number}: {len(fields)} fields of {len(header)}, or an unfinished line')
            name, cell, *numbers = (fields[index] for index in where)
            try:
                internal, switching, leakage, total = (float(value) for value in numbers)
            except ValueError:
                fail(f'{path} line {number}: a power that is not a number')
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f'{path} line {number}: a power that is not finite')
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
                fail(f'{path} line {number}: total_w is not the sum of its parts')
            name = plain(name)
            if name in rows:
                fail(f'{path} line {number}: {name} a second time')
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f'{path} lists no instance')
    return rows


def read_activity(folder):
    path = need(folder / 'activity' / 'activity.tcl')
    activity = {}
    applier = False
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip('\n')
            match = ACTIVITY_PATTERN.match(line)
            if match and not applier:
                try:
                    activity[re.sub(r'\\(.)', r'\1', match[1])] = (float(match[2]), float(match[3]))
                except ValueError:
                    fail(f'{path} line {number}: an activity that is not a number')
                continue
            # The file ends with the loop that applies the table to pins and ports.
            if line.startswith('foreach ') and not applier:
                applier = True
                continue
            if applier and not line.lstrip().startswith('set "::so::activity('):
                continue
            fail(f'{path} line {number}: not an activity line: {line[:80]}')
    if not activity:
        fail(f'{path} holds no activity')
    return activity


def read_layout(path):
    layout = {'masters': {}, 'pins': defaultdict(dict), 'insts': {}, 'physical': Counter(), 'nets': {}}
    net = None
    finished = False
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            fields = line.rstrip('\n').split('\t')
            tag = fields[0]
            if tag == 'ITERM' and net is not None and len(fields) == 3:
                net['iterms'].append((plain(fields[1]), fields[2]))
            elif tag == 'NET' and len(fields) == 6:
                net = {'name': plain(fields[1]), 'signal': fields[2], 'length': float(fields[3]),
                       'over': float(fields[4]), 'spread': float(fields[5]), 'iterms': [], 'bterms': []}
                layout['nets'][net['name']] = net
            elif tag == 'BTERM' and net is not None and len(fields) == 3:
                net['bterms'].append((plain(fields[1]), fields[2]))
            elif tag == 'INST' and len(fields) == 7:
                layout['insts'][plain(fields[1])] = {'master': fields[2], 'box': tuple(map(float, fields[3:]))}
            elif tag == 'MASTER' and len(fields) == 5:
                layout['masters'][fields[1]] = {'type': fields[2], 'block': fields[3] == '1', 'area': float(fields[4])}
            elif tag == 'PIN' and len(fields) == 5:
                layout['pins'][fields[1]][fields[2]] = (fields[3], fields[4])
            elif tag == 'PHYSICAL' and len(fields) == 3:
                layout['physical'][fields[1]] = int(fields[2])
            elif tag == 'BLOCK' and len(fields) == 2:
                layout['block'] = fields[1]
            elif tag == 'END' and len(fields) == 1:
                finished = True
            else:
                fail(f'{path} line {number}: not a layout line')
    if not finished:
        fail(f'{path} ends before its last line')
    return layout


def macro_limits(top):
    path = need(ROOT / 'signoff' / f'{top}.limits.toml')
    return toml_macro_power(path)


def toml_macro_power(path):
    with open(path, 'rb') as source:
        limits = tomllib.load(source)
    power = dict(limits.get('power', {}).get('macro_mw', {}))
    if 'include' in limits:
        for name, value in toml_macro_power(need(ROOT / limits['include'])).items():
            power.setdefault(name, value)
    return power


# NETLIST
class Level:
    def __init__(self, folder, openroad, work):
        self.folder = folder
        self.top, self.figures = read_report(folder)
        self.power = read_instances(folder)
        self.activity = read_activity(folder)
        self.layout = read_layout(layout_dump(folder, work, openroad))
        self.masters = self.layout['masters']
        self.pins = self.layout['pins']
        self.insts = self.layout['insts']
        self.nets = self.layout['nets']
        if self.layout.get('block') != self.top:
            fail(f'{folder}: the layout is of {self.layout.get("block")}, the report of {self.top}')
        self.connect()
        self.check_instances()

    def connect(self):
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net in self.nets.values():
            for inst, pin in net['iterms']:
                if inst not in self.insts:
                    fail(f'{self.folder}: net {net["name"]} joins {inst}, which the layout does not place')
                self.net_of[inst, pin] = net['name']
                direction = self.pins[self.insts[inst]['master']].get(pin, ('', ''))[1]
                if direction == 'OUTPUT':
                    self.driver[net['name']] = ('inst', inst, pin)
                else:
                    self.loads[net['name']].append(('inst', inst, pin))
            for port, direction in net['bterms']:
                if direction == 'INPUT':
                    self.driver[net['name']] = ('port', port, None)
                else:
                    self.loads[net['name']].append(('port', port, None))

    def check_instances(self):
        listed = Counter()
        for name, (cell, *_) in self.power.items():
            if name in self.insts:
                if self.insts[name]['master'] != cell:
                    fail(f'{self.folder}: {name} is a {cell} in instances.tsv and a '
                         f'{self.insts[name]["master"]} in the layout')
            elif cell in self.layout['physical']:
                listed[cell] += 1
            else:
                fail(f'{self.folder}: instances.tsv lists {name} ({cell}), which the layout does not hold')
        absent = [name for name in self.insts if name not in self.power]
        if absent:
            fail(f'{self.folder}: instances.tsv lacks {len(absent)} instances of the layout, {absent[0]} first')
        if listed != self.layout['physical']:
            fail(f'{self.folder}: instances.tsv and the layout count different fill and tap cells')

    def inputs(self, inst):
        master = self.insts[inst]['master']
        return [pin for pin, (_, direction) in self.pins[master].items() if direction == 'INPUT']

    def outputs(self, inst):
        master = self.insts[inst]['master']
        return [pin for pin, (_, direction) in self.pins[master].items() if direction == 'OUTPUT']

    def clock_pins(self, inst):
        master = self.insts[inst]['master']
        return [pin for pin in self.inputs(inst) if self.pins[master][pin][0] == 'CLOCK']

    def kind(self, inst):
        master = self.insts[inst]['master']
        pins = self.pins[master]
        inputs = self.inputs(inst)
        outputs = self.outputs(inst)
        if self.masters[master]['block']:
            return 'macro'
        if master.startswith('ICG') or 'GCLK' in outputs:
            return 'gate'
        if self.clock_pins(inst) and {'Q', 'QN'} & set(outputs):
            return 'flop'
        if not inputs and len(outputs) == 1:
            return 'tie'
        if len(inputs) == 1 and len(outputs) == 1:
            return 'repeater'
        return 'logic'


# CLOCK NETWORK
def clock_network(level, kinds):
    roots = set()
    for inst, kind in kinds.items():
        if kind not in ('flop', 'gate'):
            continue
        for pin in level.clock_pins(inst):
            _, root = clock_source(level, kinds, level.net_of.get((inst, pin)))
            if root[0] == 'port':
                roots.add(root[1])
    tree = set()
    sinks = {}
    for root in sorted(roots):
        pending = [net for net in level.nets.values() if ('port', root, None) == level.driver.get(net['name'])]
        while pending:
            net = pending.pop()
            for what, inst, pin in level.loads[net['name']]:
                if what != 'inst':
                    continue
                kind = kinds[inst]
                clock_pin = pin in level.clock_pins(inst)
                if kind != 'repeater':
                    sinks[inst, pin] = root
                if kind == 'repeater' or (kind == 'gate' and clock_pin):
                    if kind == 'repeater':
                        if inst in tree:
                            continue
                        tree.add(inst)
                    for output in level.outputs(inst):
                        if (inst, output) in level.net_of:
                            pending.append(level.nets[level.net_of[inst, output]])
    return roots, tree, sinks


def clock_source(level, kinds, net):
    gate = None
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = level.driver.get(net)
        if driver is None:
            return gate, ('none', net)
        what, inst, _ = driver
        if what == 'port':
            return gate, ('port', inst)
        if kinds[inst] == 'repeater':
            net = level.net_of.get((inst, level.inputs(inst)[0]))
        elif kinds[inst] == 'gate':
            gate = gate or inst
            clock_pins = level.clock_pins(inst)
            net = level.net_of.get((inst, clock_pins[0])) if clock_pins else None
        else:
            return gate, ('logic', inst)
    return gate, ('none', net)


# CLASSIFICATION
def origin_of(name):
    for pattern, origin in NAME_ORIGINS:
        if pattern.fullmatch(name):
            return origin
    return None


def classify(level, adders, partitions):
    kinds = {inst: level.kind(inst) for inst in level.insts}
    roots, tree, sinks = clock_network(level, kinds)
    cells = {}
    pending = []
    for inst, kind in kinds.items():
        master = level.insts[inst]['master']
        hierarchical = '.' in inst
        origin = None if hierarchical else origin_of(inst)
        vt = VT_PATTERN.search(master)
        cell = {'kind': kind, 'origin': origin, 'vt': vt[1] if vt else None, 'unit': None,
                'area': level.masters[master]['area']}
        if kind == 'macro':
            cell['class'] = 'macros'
            cell['unit'] = inst.split('.')[0]
            cell['vt'] = 'macro'
            cell['partition'] = master in partitions
        elif vt is None:
            fail(f'{level.folder}: {inst} is a {master}, which has no threshold voltage in its name')
        elif inst in tree:
            cell['class'] = 'clock-tree buffers'
            cell['unit'] = inst.split('.')[0] if hierarchical else 'outside units: clock tree'
        elif kind == 'tie':
            cell['class'] = 'tie cells'
            cell['unit'] = 'outside units: tie cells'
        elif kind == 'gate':
            cell['class'] = 'clock gates'
        elif kind == 'flop':
            cell['class'] = 'flops'
        elif origin in BUFFER_CLASSES:
            if kind != 'repeater':
                fail(f'{level.folder}: cannot classify {inst} ({master}): named by {origin}, but not a buffer')
            cell['class'] = BUFFER_CLASSES[origin]
            cell['unit'] = f'outside units: {origin}'
        else:
            cell['class'] = 'logic'
        if cell['unit'] is None:
            if hierarchical:
                cell['unit'] = inst.split('.')[0]
            elif kind in ('flop', 'gate') and origin is None:
                cell['unit'] = f'{level.top} own registers'
            elif origin in LOGIC_ORIGINS:
                pending.append(inst)
            else:
                fail(f'{level.folder}: cannot classify {inst} ({master}): its name matches no origin')
        cells[inst] = cell
    attribute(level, cells, pending)
    for inst in cells:
        cells[inst]['power'] = level.power[inst][1:]
        if cells[inst]['kind'] == 'macro' and inst in adders:
            internal, switching, leakage, total = cells[inst]['power']
            cells[inst]['power'] = (internal, switching, leakage, total + adders[inst] / 1000.0)
    return cells, roots, tree, sinks


def attribute(level, cells, pending):
    """Give each logic cell the unit whose registers, gates and macros it feeds most, else that which feeds it."""
    endpoints = {}
    masks = defaultdict(int)
    for inst, cell in cells.items():
        if cell['unit'] and not cell['unit'].startswith('outside units') and not cell.get('partition'):
            endpoints[inst] = len(endpoints)
            masks[cell['unit']] |= 1 << endpoints[inst]
    through = {inst for inst, cell in cells.items() if inst not in endpoints
               and cell['kind'] in ('logic', 'repeater', 'tie') and cell['class'] != 'clock-tree buffers'}

    def neighbours(inst, forward):
        found = []
        if forward:
            for pin in level.outputs(inst):
                net = level.net_of.get((inst, pin))
                found.extend((other, other_pin) for what, other, other_pin in level.loads.get(net, ())
                             if what == 'inst')
        else:
            for pin in level.inputs(inst):
                driver = level.driver.get(level.net_of.get((inst, pin)))
                if driver and driver[0] == 'inst':
                    found.append((driver[1], driver[2]))
        return found

    def reach(start, forward, memo):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if inst in memo and memo[inst] is not None:
                continue
            if expanded:
                bits = 0
                for other, pin in neighbours(inst, forward):
                    if other in endpoints:
                        if not (forward and pin in SCAN_PINS):
                            bits |= 1 << endpoints[other]
                    elif other in through:
                        bits |= memo[other]
                memo[inst] = bits
                continue
            if inst in memo:
                fail(f'{level.folder}: a loop of logic through {inst}')
            memo[inst] = None
            stack.append((inst, True))
            stack.extend((other, False) for other, _ in neighbours(inst, forward)
                         if other in through and other not in memo)
        return memo[start]

    forward_memo = {}
    backward_memo = {}
    for inst in pending:
        scores = []
        for memo, forward in ((forward_memo, True), (backward_memo, False)):
            bits = reach(inst, forward, memo)
            scores.append(Counter({unit: (bits & mask).bit_count() for unit, mask in masks.items() if bits & mask}))
        ahead, behind = scores
        if ahead:
            best = max(ahead.values())
            tied = sorted(unit for unit, count in ahead.items() if count == best)
            tied.sort(key=lambda unit: -behind.get(unit, 0))
            cells[inst]['unit'] = tied[0]
        elif behind:
            best = max(behind.values())
            cells[inst]['unit'] = sorted(unit for unit, count in behind.items() if count == best)[0]
        else:
            cells[inst]['unit'] = 'outside units: logic between pins'


# TABLES
def table(header, rows, aligns=None):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header[column])), *(len(row[column]) for row in rows)) if rows else len(header[column])
              for column in range(len(header))]
    aligns = aligns or ['<'] + ['>'] * (len(header) - 1)
    lines = ['  '.join(f'{text:{align}{width}}' for text, align, width in zip(header, aligns, widths)).rstrip()]
    lines.append('  '.join('-' * width for width in widths))
    lines.extend('  '.join(f'{text:{align}{width}}' for text, align, width in zip(row, aligns, widths)).rstrip()
                 for row in rows)
    return lines


def mw(watts):
    return f'{watts * 1000:.3f}'


def share(part, whole):
    return f'{100.0 * part / whole:.1f}' if whole else '-'


def totals(cells, names):
    parts = [0.0, 0.0, 0.0, 0.0]
    area = 0.0
    for name in names:
        for index, value in enumerate(cells[name]['power']):
            parts[index] += value
        area += cells[name]['area']
    return parts, area


# SECTIONS
def section_figures(level, adders, macro_note):
    figures = level.figures
    lines = ['Sign-off figures', '']
    lines += table(['figure', 'mW'], [[label, f'{figures[key]:.3f}'] for key, label in FIGURES])
    listed = sum(row[4] for row in level.power.values()) * 1000
    added = sum(adders.values())
    lines += ['', f'Workload: {figures["workload_ns"]:.1f} ns.']
    lines += [f'Macro adders: {macro_note}.']
    lines += [f'Instance table {listed:.3f} mW + adders {added:.3f} mW = {listed + added:.3f} mW '
              f'(sign-off total {figures["power_mw"]:.3f} mW).']
    return lines


def section_units(level, cells, total):
    groups = defaultdict(list)
    for inst, cell in cells.items():
        groups[cell['unit']].append(inst)
    inside = sorted((unit for unit in groups if not unit.startswith('outside units')),
                    key=lambda unit: -totals(cells, groups[unit])[0][3])
    outside = sorted((unit for unit in groups if unit.startswith('outside units')),
                     key=lambda unit: -totals(cells, groups[unit])[0][3])
    families = defaultdict(list)
    for unit in inside:
        families[stem(unit)].append(unit)
    rows = []

    def row(label, names):
        (internal, switching, leakage, power), area = totals(cells, names)
        flops = sum(1 for name in names if cells[name]['kind'] == 'flop')
        rows.append([label, len(names), flops, f'{area:.1f}', mw(internal), mw(switching), mw(leakage), mw(power),
                     share(power, total)])

    done = set()
    for unit in inside:
        members = families[stem(unit)]
        if len(members) > 1:
            if stem(unit) in done:
                continue
            done.add(stem(unit))
            row(f'{stem(unit)} ({len(members)} copies)', [name for member in members for name in groups[member]])
            for member in sorted(members, key=lambda name: [int(part) if part.isdigit() else part
                                                             for part in re.split(r'(\d+)', name)]):
                row(f'  {member}', groups[member])
        else:
            row(unit, groups[unit])
    for unit in outside:
        row(unit, groups[unit])
    lines = ['Power by unit', '']
    lines += table(['unit', 'cells', 'flops', 'area um2', 'internal', 'switching', 'leakage', 'total mW', '%'], rows)
    lines += ['', 'Cells named by synthesis, rebuilt by timing repair or added by the functional patch go to the unit '
              'whose registers, clock gates and macros they feed most (else to the unit that feeds them). '
              'Cells of the layout flow stay outside the units, by the step that added them. A macro\'s total '
              'holds its adder.']
    return lines


def section_classes(level, cells, total, tree):
    groups = defaultdict(list)
    for inst, cell in cells.items():
        groups[cell['class']].append(inst)
    rows = []
    for name in CLASS_ORDER:
        (internal, switching, leakage, power), area = totals(cells, groups.get(name, []))
        rows.append([name, len(groups.get(name, [])), f'{area:.1f}', mw(internal), mw(switching), mw(leakage),
                     mw(power), share(power, total)])
    physical = sum(level.layout['physical'].values())
    lines = ['Power by cell class', '']
    lines += table(['class', 'cells', 'area um2', 'internal', 'switching', 'leakage', 'total mW', '%'], rows)
    lines += ['', f'Fill and tap cells: {physical}, {mw(physical_power(level))} mW.', '']
    kinds = defaultdict(list)
    for inst in tree:
        label = 'tree builder (clkbuf*)' if inst.startswith('clkbuf') else family(inst)
        kinds[label].append(inst)
    rows = []
    for label, names in sorted(kinds.items(), key=lambda item: -totals(cells, item[1])[0][3]):
        masters = Counter(re.sub(r'_ASAP7_75t_\w+$', '', level.insts[name]['master']) for name in names)
        sizes = ', '.join(f'{count} {master}' for master, count in masters.most_common())
        rows.append([label, len(names), mw(totals(cells, names)[0][3]), sizes])
    lines += ['Clock-tree buffers by origin', '']
    lines += table(['buffers', 'count', 'total mW', 'cells'], rows, ['<', '>', '>', '<'])
    return lines


def physical_power(level):
    return sum(row[4] for name, row in level.power.items() if name not in level.insts)


def section_vt(level, cells, total):
    groups = defaultdict(list)
    for inst, cell in cells.items():
        groups[cell['vt']].append(inst)
    standard = sum(len(names) for vt, names in groups.items() if vt != 'macro')
    rows = []
    for vt in ('R', 'L', 'SL', 'macro'):
        names = groups.get(vt, [])
        (internal, switching, leakage, power), area = totals(cells, names)
        rows.append([vt, len(names), share(len(names), standard) if vt != 'macro' else '-', f'{area:.1f}',
                     mw(internal), mw(switching), mw(leakage), mw(power), share(power, total)])
    lines = ['Power by threshold voltage', '']
    lines += table(['Vt', 'cells', '% cells', 'area um2', 'internal', 'switching', 'leakage', 'total mW', '%'], rows)
    return lines


def flop_activity(level, cells, kinds):
    records = {}
    for inst, cell in cells.items():
        if cell['kind'] != 'flop':
            continue
        gate, root = clock_source(level, kinds, level.net_of.get((inst, level.clock_pins(inst)[0])))
        if root[0] != 'port':
            fail(f'{level.folder}: the clock of {inst} comes from no port ({root[0]} {root[1]})')
        if root[1] not in level.activity:
            fail(f'{level.folder}: no activity for the clock port {root[1]}')
        rising = level.activity[root[1]][0] / 2.0
        rates = [level.activity[f'{inst}.{pin}'][0] for pin in level.outputs(inst) if f'{inst}.{pin}' in level.activity]
        if not rates:
            fail(f'{level.folder}: no activity for the outputs of {inst}')
        if rising <= 0:
            fail(f'{level.folder}: the clock port {root[1]} never rises in the workload')
        records[inst] = {'gate': gate, 'root': root[1], 'changes': max(rates) / rising}
    return records


def section_gating(level, cells, records, total):
    gated = [inst for inst, record in records.items() if record['gate']]
    free = [inst for inst, record in records.items() if not record['gate']]
    gates = [inst for inst, cell in cells.items() if cell['kind'] == 'gate']
    lines = ['Flops behind a clock gate', '']
    rows = []
    for label, names in (('behind a clock gate', gated), ('on the free-running clock', free), ('clock gates', gates)):
        power = totals(cells, names)[0][3]
        rows.append([label, len(names), mw(power), share(power, total)])
    lines += table(['flops', 'count', 'total mW', '%'], rows)
    by_gate = defaultdict(list)
    for inst in gated:
        by_gate[family(records[inst]['gate'])].append(inst)
    if by_gate:
        lines += ['']
        rows = []
        for gate, names in sorted(by_gate.items(), key=lambda item: -len(item[1])):
            copies = len({records[name]['gate'] for name in names})
            rows.append([gate, copies, len(names), mw(totals(cells, names)[0][3])])
        lines += table(['gate', 'gates', 'flops', 'flops mW'], rows)
    lines += ['', 'A flop is behind a gate when its clock pin, traced back through clock buffers, reaches a '
              'clock-gate output.']
    return lines


def section_activity(level, cells, records, total):
    bins = defaultdict(list)
    for inst, record in records.items():
        for limit, label in ACTIVITY_BINS:
            if record['changes'] < limit:
                bins[label].append(inst)
                break
    rows = []
    for _, label in ACTIVITY_BINS:
        names = bins[label]
        gated = sum(1 for name in names if records[name]['gate'])
        power = totals(cells, names)[0][3]
        rows.append([label, len(names), share(len(names), len(records)), gated, len(names) - gated, mw(power),
                     share(power, total)])
    quiet = [inst for inst, record in records.items() if record['changes'] < 0.5]
    quiet_power = totals(cells, quiet)[0][3]
    lines = ['Flop output activity', '']
    lines += table(['output changes on', 'flops', '% flops', 'gated', 'free', 'total mW', '%'], rows)
    lines += ['', f'{len(quiet)} of {len(records)} flops change their output on fewer than half the workload\'s '
              f'clock cycles, {mw(quiet_power)} mW. Changes per cycle are the output pin\'s toggle rate over the '
              'rising edges of the clock port that the flop\'s clock comes from.', '']
    units = defaultdict(list)
    for inst in records:
        units[cells[inst]['unit']].append(inst)
    rows = []
    for unit, names in sorted(units.items(), key=lambda item: -totals(cells, item[1])[0][3]):
        counts = Counter()
        for name in names:
            for limit, label in ACTIVITY_BINS:
                if records[name]['changes'] < limit:
                    counts[label] += 1
                    break
        free_quiet = [name for name in names if not records[name]['gate'] and records[name]['changes'] < 0.10]
        rows.append([unit, len(names), sum(1 for name in names if records[name]['gate'])]
                    + [counts[label] for _, label in ACTIVITY_BINS]
                    + [mw(totals(cells, names)[0][3]), len(free_quiet), mw(totals(cells, free_quiet)[0][3])])
    lines += ['Flop activity by unit (free: not behind a gate)', '']
    lines += table(['unit', 'flops', 'gated', '<1 %', '1-10 %', '10-50 %', '>=50 %', 'flops mW', 'free <10 %',
                    'their mW'], rows)
    return lines


# FLOW-ADDED BUFFERS
LENGTH_BINS = ((20.0, 'under 20 um'), (50.0, '20 to 50 um'), (100.0, '50 to 100 um'), (200.0, '100 to 200 um'),
               (math.inf, '200 um or more'))
PURPOSES = {
    'slew and load repair': 'the buffers keep slew and load within their limits on the nets below',
    'wire length repair': 'the buffers cut wires longer than the longest that the flow allows unbuffered',
    'timing repair': 'the buffers split long wires or shield loads on paths that missed setup',
    'hold repair': 'the buffers delay paths that were too fast for the hold check',
    'port buffers': 'each buffer stands between a pin of the level and the logic behind it',
}


def describe_pin(level, cells, item):
    what, inst, pin = item
    if what == 'port':
        return f'port {family(bus(inst))}'
    cell = cells[inst]
    if cell['kind'] == 'macro':
        owner = family(inst) if cell['partition'] else family(cell['unit']) + ' macro'
        return f'{owner} pin {family(bus(pin))}'
    if pin == 'SI':
        return f'{family(cell["unit"])} scan input'
    if pin == 'SE':
        return f'{family(cell["unit"])} scan enable'
    return family(cell['unit'])


def buffer_trees(level, cells):
    flow = {inst for inst, cell in cells.items() if cell['origin'] in BUFFER_ORIGINS
            and cell['class'] != 'clock-tree buffers'}
    trees = {}
    tree_of = {}
    for inst in sorted(flow):
        if inst in tree_of:
            continue
        net = level.net_of.get((inst, level.inputs(inst)[0]))
        seen = set()
        while True:
            driver = level.driver.get(net)
            if driver is None or driver[0] != 'inst' or driver[1] not in flow or driver[1] in seen:
                break
            seen.add(driver[1])
            net = level.net_of.get((driver[1], level.inputs(driver[1])[0]))
        if net is None:
            fail(f'{level.folder}: buffer {inst} has no input net')
        tree = {'root': net, 'driver': level.driver.get(net), 'nets': [], 'buffers': [], 'sinks': []}
        pending = [net]
        while pending:
            current = pending.pop()
            tree['nets'].append(current)
            for item in level.loads.get(current, ()):
                what, other, _ = item
                if what == 'inst' and other in flow:
                    tree['buffers'].append(other)
                    tree_of[other] = net
                    output = level.net_of.get((other, level.outputs(other)[0]))
                    if output is not None:
                        pending.append(output)
                else:
                    tree['sinks'].append(item)
        trees[net] = tree
    missing = flow - set(tree_of)
    if missing:
        fail(f'{level.folder}: buffer {sorted(missing)[0]} lies in no buffered net')
    return trees, scan_only(level, flow)


def scan_only(level, flow):
    """Buffers whose loads, through any further buffers, are all scan inputs or scan enables."""
    found = {}
    for start in sorted(flow):
        stack = [start]
        while stack:
            inst = stack[-1]
            net = level.net_of.get((inst, level.outputs(inst)[0]))
            loads = [item for item in level.loads.get(net, ())]
            waiting = [other for what, other, _ in loads if what == 'inst' and other in flow and other not in found]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            found[inst] = bool(loads) and all(found[other] if what == 'inst' and other in flow
                                              else what == 'inst' and pin in SCAN_PINS
                                              for what, other, pin in loads)
    return {inst for inst, only in found.items() if only}


def tree_length(level, nets):
    length = over = 0.0
    estimated = False
    for name in nets:
        net = level.nets[name]
        if net['length'] >= 0:
            length += net['length']
            over += net['over']
        else:
            length += net['spread']
            estimated = True
    return length, over, estimated


def group_figures(level, cells, origin, names, trees, scan_buffers):
    figures = {'origin': origin, 'buffers': len(names), 'nets': 0, 'lengths': [], 'over': 0.0, 'estimated': False,
               'macro': 0, 'from_port': 0, 'to_port': 0, 'scan': 0, 'pairs': Counter(), 'pair_buffers': Counter(),
               'binned': Counter()}
    (_, _, _, figures['power']), figures['area'] = totals(cells, names)
    figures['scan_only'] = [name for name in names if name in scan_buffers]
    for tree in trees:
        mine = sum(1 for name in tree['buffers'] if cells[name]['origin'] == origin)
        length, over, estimated = tree_length(level, tree['nets'])
        figures['nets'] += 1
        figures['lengths'].append(length)
        figures['over'] += over
        figures['estimated'] |= estimated
        for limit, label in LENGTH_BINS:
            if length < limit:
                figures['binned'][label] += mine
                break
        driver = tree['driver']
        source = describe_pin(level, cells, driver) if driver else '(no driver)'
        sinks = sorted({describe_pin(level, cells, item) for item in tree['sinks']})
        ends = [source] + sinks
        figures['macro'] += any(' pin ' in text for text in ends)
        figures['from_port'] += bool(driver and driver[0] == 'port')
        figures['to_port'] += any(item[0] == 'port' for item in tree['sinks'])
        figures['scan'] += any(item[0] == 'inst' and item[2] in SCAN_PINS for item in tree['sinks'])
        key = f'{source} -> {", ".join(sinks[:3])}{" ..." if len(sinks) > 3 else ""}'
        figures['pairs'][key] += 1
        figures['pair_buffers'][key] += mine
    return figures


def buffer_reason(figures):
    nets = figures['nets']
    if not nets:
        return 'no nets.'
    facts = []
    shares = (
        ('from_port', 0.5, 'of its nets run from an input port of the level to the logic behind it'),
        ('to_port', 0.5, 'of its nets run to an output port of the level'),
        ('macro', 0.5, 'of its nets join a macro or partition pin'),
        ('scan', 0.25, 'of its nets feed a scan input or scan enable'),
    )
    for key, least, text in shares:
        if figures[key] / nets >= least:
            facts.append(f'{100.0 * figures[key] / nets:.0f} % {text}')
    long = figures['binned']['100 to 200 um'] + figures['binned']['200 um or more']
    short = figures['binned']['under 20 um']
    if long / figures['buffers'] >= 0.25:
        facts.append(f'{100.0 * long / figures["buffers"]:.0f} % of its buffers stand on nets of 100 um or more')
    if short / figures['buffers'] >= 0.2:
        facts.append(f'{100.0 * short / figures["buffers"]:.0f} % stand on nets shorter than 20 um')
    if figures['lengths'] and figures['over'] / max(sum(figures['lengths']), 1e-9) >= 0.25:
        facts.append(f'{100.0 * figures["over"] / sum(figures["lengths"]):.0f} % of the wire runs over macros or '
                     'partitions')
    return PURPOSES[figures['origin']] + ('; ' + '; '.join(facts) if facts else '') + '.'


def clock_figures(level, cells, tree, sinks):
    nets = sorted({level.net_of[name, level.outputs(name)[0]] for name in tree
                   if (name, level.outputs(name)[0]) in level.net_of})
    lengths = [tree_length(level, [name])[0] for name in nets]
    (_, _, _, power), area = totals(cells, sorted(tree))
    at_macros = sum(1 for name in nets if any(what == 'inst' and cells[other]['kind'] == 'macro'
                                              for what, other, _ in level.loads[name]))
    over = sum(max(level.nets[name]['over'], 0.0) for name in nets)
    by_unit = Counter()
    for inst, pin in sinks:
        cell = cells[inst]
        if cell['kind'] == 'macro':
            by_unit[f'{family(inst) if cell["partition"] else family(cell["unit"]) + " macro"} pin {pin}'] += 1
        else:
            by_unit[f'{family(cell["unit"])} {cell["kind"]}s'] += 1
    return nets, lengths, power, area, at_macros, over, by_unit


def section_buffers(level, cells, tree, sinks):
    trees, scan_buffers = buffer_trees(level, cells)
    groups = []
    for origin in BUFFER_ORIGINS:
        names = [inst for inst, cell in cells.items() if cell['origin'] == origin and inst not in tree]
        if names:
            own = [data for data in trees.values() if any(cells[name]['origin'] == origin for name in data['buffers'])]
            groups.append(group_figures(level, cells, origin, names, own, scan_buffers))
    rows = []
    for figures in groups:
        lengths = figures['lengths']
        rows.append([figures['origin'], figures['buffers'], f'{figures["area"]:.1f}', mw(figures['power']),
                     figures['nets'], f'{sum(lengths):.0f}', f'{statistics.median(lengths):.1f}',
                     share(figures['macro'], figures['nets']), share(figures['over'], sum(lengths))])
    clock = None
    if tree:
        clock = clock_figures(level, cells, tree, sinks)
        nets, lengths, power, area, at_macros, over, _ = clock
        rows.append(['clock tree', len(tree), f'{area:.1f}', mw(power), len(nets), f'{sum(lengths):.0f}',
                     f'{statistics.median(lengths):.1f}', share(at_macros, len(nets)), share(over, sum(lengths))])
    lines = ['Flow-added buffers', '']
    lines += table(['added by', 'buffers', 'area um2', 'total mW', 'nets', 'length um', 'median um',
                    '% nets at macro pins', '% length over macros'], rows)
    lines += ['', f'{sum(row[1] for row in rows)} buffers in all, {sum(figures["buffers"] for figures in groups)} '
              'outside the clock tree. A net here is the net that synthesis wrote, from its driver through the '
              'added buffers to its loads, and its length is the sum of its routed pieces (or, unrouted, of their '
              'pin spans). Clock-tree nets are counted one by one.']
    for figures in groups:
        lengths = figures['lengths']
        estimated = ' (some estimated)' if figures['estimated'] else ''
        lines += ['', f'{figures["origin"]}: {figures["buffers"]} buffers on {figures["nets"]} nets, '
                      f'{mw(figures["power"])} mW',
                  f'  net length: total {sum(lengths):.0f} um, median {statistics.median(lengths):.1f} um, '
                  f'longest {max(lengths):.0f} um{estimated}',
                  f'  nets at a macro or partition pin {figures["macro"]}, from an input port {figures["from_port"]}, '
                  f'to an output port {figures["to_port"]}, into a scan input or enable {figures["scan"]}',
                  '  buffers by net length: ' + ', '.join(f'{label} {figures["binned"][label]}'
                                                          for _, label in LENGTH_BINS),
                  f'  buffers that feed only scan inputs or enables: {len(figures["scan_only"])}, '
                  f'{mw(totals(cells, figures["scan_only"])[0][3])} mW', '']
        pairs = figures['pairs']
        lines += ['  ' + line for line in table(['driver -> loads', 'nets', 'buffers'],
                                                [[key, count, figures['pair_buffers'][key]]
                                                 for key, count in pairs.most_common(8)])]
        if len(pairs) > 8:
            rest = sum(count for _, count in pairs.most_common()[8:])
            lines += [f'  {len(pairs) - 8} other driver and load pairs, {rest} nets']
        lines += ['', f'  reason: {buffer_reason(figures)}']
    if clock:
        nets, lengths, power, area, at_macros, over, by_unit = clock
        lines += ['', f'clock tree: {len(tree)} buffers on {len(nets)} nets, {mw(power)} mW',
                  f'  net length: total {sum(lengths):.0f} um, median {statistics.median(lengths):.1f} um, '
                  f'longest {max(lengths):.0f} um', '']
        lines += ['  ' + line for line in table(['clock pins', 'count'], by_unit.most_common())]
        lines += ['', f'  reason: the buffers carry the clock ports to {len(sinks)} clock pins, '
                      f'{len(sinks) / len(tree):.1f} a buffer.']
    return lines


# MACROS
def section_macros(level, cells, sinks, total):
    rows = []
    for inst in sorted(name for name, cell in cells.items() if cell['kind'] == 'macro'):
        power = cells[inst]['power'][3]
        liberty = sum(level.power[inst][1:4])
        clocks = []
        for (macro, pin), root in sorted(sinks.items()):
            if macro == inst and f'{inst}.{pin}' in level.activity and level.activity.get(root, (0, 0))[0] > 0:
                clocks.append(f'{pin} {level.activity[f"{inst}.{pin}"][0] / level.activity[root][0]:.2f}')
        controls = []
        for pin in sorted(level.inputs(inst)):
            key = f'{inst}.{pin}'
            if not cells[inst]['partition'] and '[' not in pin and (inst, pin) not in sinks and key in level.activity:
                controls.append(f'{pin} {level.activity[key][1]:.3f}')
        rows.append([inst, level.insts[inst]['master'], mw(liberty), f'{power * 1000 - liberty * 1000:.3f}',
                     mw(power), share(power, total), ', '.join(clocks) or '-', ', '.join(controls) or '-'])
    lines = ['Macros', '']
    lines += table(['macro', 'master', 'Liberty mW', 'adder mW', 'total mW', '%', 'clock edges a cycle',
                    'control pins high'], rows, ['<', '<', '>', '>', '>', '>', '<', '<'])
    lines += ['', 'Clock edges a cycle: rising edges at the macro clock pin over those of the clock port. Control '
              'pins high: the share of the workload that each one-bit input spends high.']
    return lines


# REPORT
def level_report(level, cells, roots, tree, sinks, adders, macro_note):
    total = level.figures['power_mw'] / 1000.0
    kinds = {inst: cell['kind'] for inst, cell in cells.items()}
    records = flop_activity(level, cells, kinds)
    title = f'{level.folder.name} ({level.top})'
    lines = [title, '=' * len(title), '']
    lines += section_figures(level, adders, macro_note) + ['']
    lines += section_units(level, cells, total) + ['']
    lines += section_classes(level, cells, total, tree) + ['']
    lines += section_vt(level, cells, total) + ['']
    lines += [f'Clock ports: {", ".join(sorted(roots))}.', '']
    lines += section_gating(level, cells, records, total) + ['']
    lines += section_activity(level, cells, records, total) + ['']
    lines += section_macros(level, cells, sinks, total) + ['']
    lines += section_buffers(level, cells, tree, sinks)
    return lines


def macro_adders(level, runs):
    limits = None
    adders = {}
    counts = Counter()
    notes = []
    for inst, cell in level.insts.items():
        master = cell['master']
        if not level.masters[master]['block']:
            continue
        if master in runs:
            adders[inst] = runs[master][1]
            counts[master, f'{runs[master][1]:.3f} mW from the run of {runs[master][0]}'] += 1
        else:
            if limits is None:
                limits = macro_limits(level.top)
            if master not in limits:
                fail(f'{level.folder}: the specification gives no power for macro {master}, and no folder '
                     f'of a level named {master} was given')
            adders[inst] = float(limits[master])
            counts[master, f'{float(limits[master]):.3f} mW by the specification'] += 1
    for (master, source), count in sorted(counts.items()):
        notes.append(f'{count} x {master} at {source}')
    return adders, '; '.join(notes) if notes else 'none'


def run(arguments):
    folders = [Path(folder) for folder in arguments.folders]
    for folder in folders:
        if not folder.is_dir():
            fail(f'{folder} is not a folder')
    levels = [Level(folder, arguments.openroad, Path(arguments.work)) for folder in folders]
    runs = {}
    for level in levels:
        if level.top in runs:
            fail(f'two folders of {level.top}: {runs[level.top][0]} and {level.folder.name}')
        runs[level.top] = (level.folder.name, level.figures['power_mw'])
    report = []
    for level in levels:
        adders, note = macro_adders(level, runs)
        listed = sum(row[4] for row in level.power.values()) * 1000
        if abs(listed + sum(adders.values()) - level.figures['power_mw']) > TOLERANCE_MW:
            fail(f'{level.folder}: instances {listed:.3f} mW and macro adders {sum(adders.values()):.3f} mW '
                 f'do not make the sign-off total {level.figures["power_mw"]:.3f} mW')
        cells, roots, tree, sinks = classify(level, adders, set(runs) - {level.top})
        total = (sum(cell['power'][3] for cell in cells.values()) + physical_power(level)) * 1000
        if abs(total - level.figures['power_mw']) > TOLERANCE_MW:
            fail(f'{level.folder}: the classified cells add up to {total:.3f} mW, not {level.figures["power_mw"]:.3f}')
        report += level_report(level, cells, roots, tree, sinks, adders, note) + ['', '']
    command = shlex.join(['python3', 'scripts/power_breakdown.py'] + sys.argv[1:])
    head = f'Generated by {command}, from the sign-off folders of run {arguments.run}.'
    text = '\n'.join([head, ''] + report).rstrip('\n') + '\n'
    sys.stdout.write(text)
    if arguments.output:
        output = Path(arguments.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)


def main():
    if sys.argv[1:2] == ['layout']:
        if len(sys.argv) != 4:
            sys.exit('usage: power_breakdown.py layout DATABASE OUTPUT')
        dump_layout(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser(description='Power of sign-off folders by unit, cell class, threshold voltage, '
                                                 'clock gating and flow-added buffers.')
    parser.add_argument('folders', nargs='+', help='sign-off folders, partitions before the top that holds them')
    parser.add_argument('--run', required=True, help='the run that made the folders, for the report\'s first line')
    parser.add_argument('--output', help='report file')
    parser.add_argument('--work', default='build/power', help='folder for the layout extracts')
    parser.add_argument('--openroad', default='openroad', help='layout tool with Python')
    arguments = parser.parse_args()
    try:
        run(arguments)
    except BreakdownError as error:
        print(f'power_breakdown: FAIL: {error}', file=sys.stderr)
        return 1
    return 0


# The layout tool's Python reports a traceback for any SystemExit, even with status 0.
if __name__ == '__main__':
    status = main()
    if status:
        sys.exit(status)
