import os
import re
import tkinter

TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')


class LayoutError(Exception):
    pass


# LEF
class Lef:
    def __init__(self):
        self.layers = []            # routing layers, bottom up
        self.layer_types = {}
        self.vias = {}              # via name -> layer names
        self.macros = {}            # name -> dict(cls, width, height, pins)
        self.sites = {}             # name -> (width, height)


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"LEF {path} not found")
        _read_one_lef(path, lef)
    return lef


def _read_one_lef(path, lef):
    stack = []
    macro = None
    pin = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.replace(';', ' ; ').split()
            key = words[0]
            if key == 'END':
                if len(words) > 1 and stack and stack[-1][1] == words[1]:
                    kind, name = stack.pop()
                    if kind == 'MACRO':
                        macro = None
                    elif kind == 'PIN':
                        pin = None
                elif len(words) == 1 and stack and stack[-1][0] in ('PORT', 'OBS'):
                    stack.pop()
                elif len(words) > 1 and words[1] == 'LIBRARY':
                    break
                elif len(words) > 1 and stack and stack[-1][1] != words[1]:
                    raise LayoutError(f"{path}:{number}: END {words[1]} closes {stack[-1][1]}")
                continue
            context = stack[-1][0] if stack else None
            if key == 'MACRO' and context is None:
                macro = {'cls': None, 'width': None, 'height': None, 'pins': {}}
                lef.macros[words[1]] = macro
                stack.append(('MACRO', words[1]))
            elif key == 'PIN' and context == 'MACRO':
                pin = {'direction': None, 'use': 'SIGNAL'}
                macro['pins'][words[1]] = pin
                stack.append(('PIN', words[1]))
            elif key in ('PORT', 'OBS') and len(words) == 1 and context in ('PIN', 'MACRO'):
                stack.append((key, None))
            elif key == 'CLASS' and context == 'MACRO':
                macro['cls'] = ' '.join(w for w in words[1:] if w != ';')
            elif key == 'SIZE' and context == 'MACRO':
                macro['width'] = float(words[1])
                macro['height'] = float(words[3])
            elif key == 'DIRECTION' and context == 'PIN':
                pin['direction'] = words[1]
            elif key == 'USE' and context == 'PIN':
                pin['use'] = words[1]
            elif key == 'SIZE' and context == 'SITE':
                lef.sites[stack[-1][1]] = (float(words[1]), float(words[3]))
            elif key == 'LAYER' and context is None and len(words) == 2:
                stack.append(('LAYER', words[1]))
            elif key == 'TYPE' and context == 'LAYER':
                lef.layer_types[stack[-1][1]] = words[1]
                if words[1] == 'ROUTING' and stack[-1][1] not in lef.layers:
                    lef.layers.append(stack[-1][1])
            elif key == 'VIA' and context is None and len(words) >= 2 and words[1] != ';':
                lef.vias[words[1]] = []
                stack.append(('VIA', words[1]))
            elif key == 'LAYER' and context == 'VIA':
                lef.vias[stack[-1][1]].append(words[1])
            elif key in ('VIARULE', 'SITE', 'UNITS', 'PROPERTYDEFINITIONS', 'SPACINGTABLE',
                         'NONDEFAULTRULE') and context is None and len(words) <= 3 \
                    and not line.endswith(';'):
                name = words[1] if len(words) > 1 else key
                stack.append((key, name))


# DEF
class Def:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.row_sites = {}
        self.tracks = []            # (axis, start, count, step, layers)
        self.vias = {}
        self.components = {}        # name -> dict(master, status, x, y, orient, halo)
        self.pins = {}              # name -> dict(net, direction, use, ports)
        self.nets = {}              # name -> dict(connections, use, wires)
        self.blockages = []
        self.sections = set()


SECTIONS = {'COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'VIAS', 'BLOCKAGES', 'PROPERTYDEFINITIONS',
            'NONDEFAULTRULES', 'REGIONS', 'GROUPS', 'FILLS', 'PINPROPERTIES', 'SCANCHAINS', 'STYLES'}
SIMPLE = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'UNITS', 'DIEAREA', 'ROW', 'TRACKS',
          'GCELLGRID', 'TECHNOLOGY', 'HISTORY', 'NAMESCASESENSITIVE', 'COMPONENTMASKSHIFT'}


def read_def(path, want_routes=True):
    if not os.path.isfile(path):
        raise LayoutError(f"DEF {path} not found")
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    layout = Def()
    position = 0
    count = len(tokens)

    def statement(start):
        end = start
        while end < count and tokens[end] != ';':
            end += 1
        if end == count:
            raise LayoutError(f"{path}: statement '{' '.join(tokens[start:start + 6])}' has no ';'")
        return tokens[start:end], end + 1

    while position < count:
        key = tokens[position]
        if key == 'END' and position + 1 < count and tokens[position + 1] == 'DESIGN':
            layout.sections.add('END DESIGN')
            break
        if key in SIMPLE:
            words, position = statement(position)
            _simple(layout, words)
            continue
        if key in SECTIONS:
            layout.sections.add(key)
            words, position = statement(position)
            while True:
                if position >= count:
                    raise LayoutError(f"{path}: section {key} has no END")
                if tokens[position] == 'END':
                    if tokens[position + 1] != key:
                        raise LayoutError(f"{path}: END {tokens[position + 1]} inside {key}")
                    position += 2
                    break
                if tokens[position] != '-':
                    raise LayoutError(f"{path}: unparsed item '{' '.join(tokens[position:position + 6])}' in {key}")
                words, position = statement(position)
                _item(layout, key, words, want_routes)
            continue
        raise LayoutError(f"{path}: unparsed statement '{' '.join(tokens[position:position + 6])}'")
    if 'END DESIGN' not in layout.sections:
        raise LayoutError(f"{path}: no END DESIGN, the file is cut short")
    for required in ('COMPONENTS', 'PINS', 'NETS'):
        if required not in layout.sections:
            raise LayoutError(f"{path}: no {required} section")
    if layout.die is None or layout.dbu is None:
        raise LayoutError(f"{path}: no DIEAREA or UNITS")
    return layout


def _simple(layout, words):
    key = words[0]
    if key == 'DESIGN':
        layout.design = words[1]
    elif key == 'UNITS':
        layout.dbu = int(words[3])
    elif key == 'DIEAREA':
        numbers = [int(w) for w in words[1:] if w not in '()']
        if len(numbers) != 4:
            raise LayoutError("only a rectangular DIEAREA is supported")
        layout.die = tuple(numbers)
    elif key == 'ROW':
        x, y = int(words[3]), int(words[4])
        nx, ny = int(words[7]), int(words[9])
        sx, sy = int(words[11]), int(words[12])
        layout.rows.append((words[1], x, y, nx, ny, sx, sy))
        layout.row_sites[words[1]] = words[2]
    elif key == 'TRACKS':
        layers = words[words.index('LAYER') + 1:]
        layout.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), layers))


def _connections(words):
    connections = []
    index = 2
    while index < len(words) and words[index] == '(':
        connections.append((words[index + 1], words[index + 2]))
        index += 4
        while index < len(words) and words[index] == '+' and words[index + 1] == 'SYNTHESIZED':
            index += 2
    return connections, index


def _item(layout, section, words, want_routes):
    name = words[1]
    if section == 'COMPONENTS':
        component = {'master': words[2], 'status': 'UNPLACED', 'x': None, 'y': None,
                     'orient': None, 'halo': None, 'source': None}
        index = 3
        while index < len(words):
            word = words[index]
            if word in ('PLACED', 'FIXED', 'COVER'):
                component['status'] = word
                component['x'] = int(words[index + 2])
                component['y'] = int(words[index + 3])
                component['orient'] = words[index + 5]
                index += 6
            elif word == 'HALO':
                offset = 1 if words[index + 1] == 'SOFT' else 0
                component['halo'] = tuple(int(w) for w in words[index + 1 + offset:index + 5 + offset])
                index += 5 + offset
            elif word == 'SOURCE':
                component['source'] = words[index + 1]
                index += 2
            else:
                index += 1
        layout.components[name] = component
    elif section == 'PINS':
        pin = {'net': None, 'direction': None, 'use': 'SIGNAL', 'ports': []}
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == 'NET':
                pin['net'] = words[index + 1]
            elif word == 'DIRECTION':
                pin['direction'] = words[index + 1]
            elif word == 'USE':
                pin['use'] = words[index + 1]
            elif word == 'PORT':
                if shapes:
                    raise LayoutError(f"pin {name}: a port without placement")
            elif word == 'LAYER':
                numbers = []
                cursor = index + 2
                while len(numbers) < 4 and cursor < len(words):
                    if words[cursor] not in ('(', ')', 'MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                        numbers.append(int(words[cursor]))
                    elif words[cursor] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                        cursor += 1
                    cursor += 1
                shapes.append((words[index + 1], tuple(numbers)))
                index = cursor
                continue
            elif word in ('POLYGON', 'VIA'):
                raise LayoutError(f"pin {name}: {word} shapes are not supported")
            elif word in ('PLACED', 'FIXED', 'COVER'):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, rect in shapes:
                    pin['ports'].append((layer, _place_rect(rect, x, y, orient)))
                shapes = []
                index += 6
                continue
            index += 1
        if shapes:
            raise LayoutError(f"pin {name} has shapes without a placement")
        layout.pins[name] = pin
    elif section == 'NETS':
        connections, index = _connections(words)
        net = {'connections': connections, 'use': 'SIGNAL', 'wires': []}
        while index < len(words):
            word = words[index]
            if word == 'USE':
                net['use'] = words[index + 1]
            elif word in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD') and want_routes:
                index = _route(layout, net, words, index + 1)
                continue
            index += 1
        layout.nets[name] = net
    elif section == 'VIAS':
        layers = []
        if 'LAYERS' in words:
            at = words.index('LAYERS')
            layers = words[at + 1:at + 4]
        else:
            layers = [words[i + 1] for i, w in enumerate(words) if w in ('RECT', 'POLYGON')]
        layout.vias[name] = layers
    elif section == 'BLOCKAGES':
        kind = words[1]
        numbers = [int(w) for w in words if re.fullmatch(r'-?\d+', w)]
        for start in range(0, len(numbers) - 3, 4):
            layout.blockages.append((kind, tuple(numbers[start:start + 4])))


ROUTE_WORDS = {'TAPER', 'VIRTUAL', 'MASK', 'STYLE', 'TAPERRULE', 'RECT'}


def _route(layout, net, words, index):
    # segments: layer, points and vias until the next '+'
    layer = None
    points = []
    while index < len(words):
        word = words[index]
        if word == '+':
            break
        if word == 'NEW':
            if layer:
                net['wires'].append((layer, points))
            layer = words[index + 1]
            points = []
            index += 2
            continue
        if layer is None:
            layer = word
            index += 1
            continue
        if word == '(':
            x = words[index + 1]
            y = words[index + 2]
            previous = points[-1] if points else (None, None)
            point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
            points.append(point)
            index += 3
            while words[index] != ')':
                index += 1
            index += 1
            continue
        if word in ROUTE_WORDS:
            if word == 'RECT':
                index += 7
            elif word in ('MASK', 'STYLE', 'TAPERRULE'):
                index += 2
            else:
                index += 1
            continue
        if re.fullmatch(r'-?\d+', word):
            index += 1
            continue
        net['wires'].append(('VIA:' + word, list(points[-1:])))
        index += 1
    if layer:
        net['wires'].append((layer, points))
    return index


def _place_rect(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    if orient == 'N':
        points = [(x1, y1), (x2, y2)]
    elif orient == 'S':
        points = [(-x1, -y1), (-x2, -y2)]
    elif orient == 'FN':
        points = [(-x1, y1), (-x2, y2)]
    elif orient == 'FS':
        points = [(x1, -y1), (x2, -y2)]
    elif orient == 'E':
        points = [(y1, -x1), (y2, -x2)]
    elif orient == 'W':
        points = [(-y1, x1), (-y2, x2)]
    elif orient == 'FE':
        points = [(y1, x1), (y2, x2)]
    elif orient == 'FW':
        points = [(-y1, -x1), (-y2, -x2)]
    else:
        raise LayoutError(f"unknown orientation {orient}")
    xs = [p[0] + x for p in points]
    ys = [p[1] + y for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


# DESIGN VIEW
PHYSICAL_CLASSES = ('CORE WELLTAP', 'CORE SPACER', 'CORE ANTENNACELL', 'ENDCAP')
PHYSICAL_NAMES = re.compile(r'^(TAPCELL|FILLER|DECAP|FILL)')
PASS_THROUGH = re.compile(r'^(BUF|INV|CKINV|HB[1-4])')


class Design:
    """A placed or routed level with its LEF views, in microns."""

    def __init__(self, def_path, lef_paths, want_routes=True):
        self.lef = read_lef(lef_paths)
        self.layout = read_def(def_path, want_routes)
        self.dbu = float(self.layout.dbu)
        missing = sorted({c['master'] for c in self.layout.components.values()} - set(self.lef.macros))
        if missing:
            raise LayoutError(f"masters without a LEF view: {', '.join(missing[:5])}")
        self.drivers = {}
        self.pin_of = {}            # (inst, pin) -> net
        for net_name, net in self.layout.nets.items():
            for inst, pin in net['connections']:
                self.pin_of[(inst, pin)] = net_name

    def um(self, value):
        return value / self.dbu

    def die(self):
        return tuple(self.um(v) for v in self.layout.die)

    def core(self):
        rows = self.layout.rows
        if not rows:
            raise LayoutError("no rows, so no core area")
        xs = [r[1] for r in rows] + [r[1] + r[3] * r[5] for r in rows]
        ys = [r[2] for r in rows]
        sites = {r[0]: r for r in rows}
        site_names = {self.layout.row_sites[name] for name in sites}
        if len(site_names) != 1 or next(iter(site_names)) not in self.lef.sites:
            raise LayoutError(f"rows use sites {sorted(site_names)}, expected one known site")
        height = self.lef.sites[next(iter(site_names))][1]
        return (self.um(min(xs)), self.um(min(ys)), self.um(max(xs)), self.um(max(ys)) + height)

    def master(self, inst):
        return self.lef.macros[self.layout.components[inst]['master']]

    def bbox(self, inst):
        component = self.layout.components[inst]
        master = self.lef.macros[component['master']]
        x, y = self.um(component['x']), self.um(component['y'])
        if component['orient'] in ('E', 'W', 'FE', 'FW'):
            return (x, y, x + master['height'], y + master['width'])
        return (x, y, x + master['width'], y + master['height'])

    def is_block(self, inst):
        return (self.master(inst)['cls'] or '').startswith('BLOCK')

    def is_physical(self, inst):
        cls = self.master(inst)['cls'] or ''
        name = self.layout.components[inst]['master']
        return cls.startswith(PHYSICAL_CLASSES) or bool(PHYSICAL_NAMES.match(name))

    def cell_area(self, inst):
        master = self.master(inst)
        return master['width'] * master['height']

    def driver(self, net_name):
        """The output pin or input port that drives a net: ('inst', name, pin) or ('port', name)."""
        if net_name in self.drivers:
            return self.drivers[net_name]
        found = []
        for inst, pin in self.layout.nets[net_name]['connections']:
            if inst == 'PIN':
                if self.layout.pins.get(pin, {}).get('direction') in ('INPUT', 'INOUT'):
                    found.append(('port', pin))
                continue
            direction = self.lef.macros[self.layout.components[inst]['master']]['pins'].get(pin, {}).get('direction')
            if direction in ('OUTPUT', 'INOUT'):
                found.append(('inst', inst, pin))
        self.drivers[net_name] = found
        return found

    def net_of(self, inst, pin):
        return self.pin_of.get((inst, pin))


# FLOW SETTINGS
def flow_tcl(flow_dir):
    """A Tcl interpreter holding the flow's grid settings and track rules."""
    interpreter = tkinter.Tcl()
    interpreter.eval('proc set_thread_count {args} {}')
    if 'FLOW_HOME' not in os.environ:
        interpreter.eval('set ::env(FLOW_HOME) /nonexistent')
    for name in ('settings.tcl', 'm6_tracks.tcl', 'outline.tcl'):
        path = os.path.join(flow_dir, 'common', name)
        if not os.path.isfile(path):
            raise LayoutError(f"{path} not found")
        interpreter.eval(f'source {{{path}}}')
    return interpreter


def tcl_float(interpreter, name):
    return float(interpreter.eval(f'set {name}'))


# PENDING ITEMS
# signoff/pending lists the items that stay open, one a line: the item's
# name, then the reason. An own check that fails on a listed item reports it
# as PENDING and does not fail for it. CHECK_PENDING names another list, and
# an empty value reads none.
def pending_items(path=None):
    path = os.environ.get('CHECK_PENDING', 'signoff/pending') if path is None else path
    items = {}
    if not path:
        return items
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise LayoutError(f"{path} line {number}: {fields[0]} has no reason")
            items[fields[0]] = fields[1]
    return items


# REPORT
class Report:
    def __init__(self, pending=None):
        self.failed = 0
        self.lines = 0
        try:
            self.pending = pending_items() if pending is None else pending
        except (OSError, LayoutError) as error:
            self.pending = {}
            self.item(False, 'pending_list', 'cannot_read', str(error).replace(' ', '_'))

    # A listed item is named by the key that signoff/pending gives it.
    def item(self, ok, name, figure, limit, key=None):
        self.lines += 1
        if not ok and key in self.pending:
            print(f"PENDING {name} {figure} {limit} listed_as_{key}", flush=True)
            return
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name} {figure} {limit}", flush=True)

    def figure(self, name, value):
        print(f"FIGURE {name} {value}", flush=True)

    def finish(self):
        if self.lines == 0:
            print("FAIL checks nothing_checked -", flush=True)
            return 1
        return 1 if self.failed else 0


def kit_lefs(level, build_dir):
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        raise LayoutError("FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, 'platforms', 'asap7', 'lef')
    paths = [os.path.join(lef_dir, 'asap7_tech_1x_201209.lef')]
    for vt in ('R', 'L', 'SL'):
        paths.append(os.path.join(lef_dir, f'asap7sc7p5t_28_{vt}_1x_220121a.lef'))
    for name in ('fakeram_256x64', 'fakeregfile_64x64'):
        paths.append(os.path.join(lef_dir, f'{name}.lef'))
    if level == 'afd_top':
        for block in ('afd_port', 'afd_fair'):
            paths.append(os.path.join(build_dir, block, 'views', f'{block}.lef'))
    return paths


# FIGURES
def utilization(design):
    cells = 0.0
    macros = 0.0
    for name in design.layout.components:
        if design.is_block(name):
            macros += design.cell_area(name)
        elif not design.is_physical(name):
            cells += design.cell_area(name)
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return cells, macros, core_area, 100.0 * (cells + macros) / core_area


def aspect(design):
    lx, ly, ux, uy = design.layout.die
    return (ux - lx) / (uy - ly)


def partition_gaps(design):
    """Channel widths in um between the top's partitions."""
    components = design.layout.components
    boxes = {}
    for name in ('u_port0', 'u_port1', 'u_port2', 'u_port3', 'u_fair'):
        if name not in components or components[name]['x'] is None:
            raise LayoutError(f"partition {name} is not placed")
        boxes[name] = design.bbox(name)
    return {
        'north_columns': boxes['u_port1'][0] - boxes['u_port0'][2],
        'south_columns': boxes['u_port3'][0] - boxes['u_port2'][2],
        'spine_south': boxes['u_fair'][1] - max(boxes['u_port2'][3], boxes['u_port3'][3]),
        'spine_north': min(boxes['u_port0'][1], boxes['u_port1'][1]) - boxes['u_fair'][3],
    }
