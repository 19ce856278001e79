import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True, help='routed DEF of the level')
parser.add_argument('--lef', action='append', required=True, help='cell, macro or partition LEF')
parser.add_argument('--note', action='append', default=[], help='line added under the legend')
parser.add_argument('--title', required=True)
parser.add_argument('--width', type=int, default=1200)
parser.add_argument('--out', required=True)
args = parser.parse_args()

for path in [args.def_file] + args.lef:
    if not os.path.isfile(path):
        sys.exit(f'unit_picture: missing input {path}')

BUFFER_MASTER = re.compile(r'^(BUF|INV|HB\d|CKINV)')
SEQUENTIAL_MASTER = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC)')
SYNTHESIS_NAME = re.compile(r'^_\d+_$')
PHYSICAL_CLASSES = {'SPACER', 'WELLTAP', 'ENDCAP', 'ANTENNACELL'}

# A net that fans out wider than this is left out of the unit search, since reset, scan enable and
# broadcast values would otherwise pull every load toward their driver's unit.
FANOUT_LIMIT = 24

# DEF
Component = collections.namedtuple('Component', 'name master x y orient')

components = {}
level_pins = []
nets = []
clock_nets = set()
die = None
rows = []
design = None
microns = 1000
complete = False


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ';':
            yield words
            words = []
        elif words and words[0] == 'END':
            yield words
            words = []


with open(args.def_file) as def_file:
    lines = iter(def_file)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == 'DESIGN':
            design = words[1]
        elif words[:2] == ['END', 'DESIGN']:
            complete = True
        elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            microns = int(words[3])
        elif words[0] == 'DIEAREA':
            points = [int(word) for word in words if re.match(r'^-?\d+$', word)]
            die = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif words[0] == 'ROW':
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] == 'COMPONENTS':
            for statement in statements(lines):
                if statement[0] == 'END':
                    break
                if 'PLACED' in statement or 'FIXED' in statement:
                    at = statement.index('PLACED') if 'PLACED' in statement else statement.index('FIXED')
                    components[statement[1]] = Component(statement[1], statement[2], int(statement[at + 2]),
                                                         int(statement[at + 3]), statement[at + 5])
        elif words[0] == 'PINS':
            for statement in statements(lines):
                if statement[0] == 'END':
                    break
                if 'SPECIAL' in statement or 'PLACED' not in statement and 'FIXED' not in statement:
                    continue
                at = statement.index('PLACED') if 'PLACED' in statement else statement.index('FIXED')
                level_pins.append((int(statement[at + 2]), int(statement[at + 3])))
        elif words[0] == 'NETS':
            name = None
            connections = []
            header = False
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'END' and words[1:2] == ['NETS']:
                    break
                if words[0] == '-':
                    name = words[1]
                    connections = []
                    header = True
                    words = words[2:]
                if '+ USE CLOCK' in line:
                    clock_nets.add(name)
                if header:
                    text = ' '.join(words)
                    cut = min([position for position in (text.find('+'), text.find(';')) if position >= 0],
                              default=len(text))
                    connections.extend(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text[:cut]))
                    if cut < len(text):
                        header = False
                if words and words[-1] == ';':
                    nets.append((name, connections))
                    header = False

# LEF
Master = collections.namedtuple('Master', 'width height kind pins')
Pin = collections.namedtuple('Pin', 'direction use rects')

masters = {}
site_height = None


def read_lef(path):
    global site_height
    macro = None
    pin = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(';', ' ').split()
            if not words or words[0].startswith('#'):
                continue
            key = words[0]
            if key == 'SITE' and macro is None:
                section = 'site'
            elif section == 'site' and key == 'SIZE':
                site_height = round(float(words[3]) * microns)
            elif section == 'site' and key == 'END':
                section = None
            elif key == 'MACRO':
                macro = {'name': words[1], 'width': 0, 'height': 0, 'kind': 'CORE', 'pins': {}}
            elif macro is None:
                continue
            elif key == 'SIZE':
                macro['width'] = round(float(words[1]) * microns)
                macro['height'] = round(float(words[3]) * microns)
            elif key == 'CLASS' and pin is None:
                macro['kind'] = words[2] if words[1] == 'CORE' and len(words) > 2 else words[1]
            elif key == 'PIN':
                pin = {'name': words[1], 'direction': 'INPUT', 'use': 'SIGNAL', 'rects': []}
            elif key == 'OBS':
                section = 'obs'
            elif section == 'obs':
                if key == 'END':
                    section = None
            elif pin is not None and key == 'DIRECTION':
                pin['direction'] = words[1]
            elif pin is not None and key == 'USE':
                pin['use'] = words[1]
            elif pin is not None and key == 'RECT':
                numbers = [float(word) for word in words[1:] if re.match(r'^-?[\d.]+$', word)][-4:]
                pin['rects'].append(tuple(round(value * microns) for value in numbers))
            elif key == 'END' and pin is not None and len(words) > 1 and words[1] == pin['name']:
                macro['pins'][pin['name']] = Pin(pin['direction'], pin['use'], pin['rects'])
                pin = None
            elif key == 'END' and len(words) > 1 and words[1] == macro['name']:
                masters[macro['name']] = Master(macro['width'], macro['height'], macro['kind'], macro['pins'])
                macro = None


for path in args.lef:
    read_lef(path)

if not complete or die is None or not nets:
    sys.exit(f'unit_picture: {args.def_file} has no die area or nets, or ends early')
if rows and site_height is None:
    sys.exit('unit_picture: no SITE in the LEF files')
missing = sorted({component.master for component in components.values()} - set(masters))
if missing:
    sys.exit(f'unit_picture: no LEF for {", ".join(missing[:5])}')

# CELL CLASSES


def hierarchy(name):
    return [part for part in re.split(r'[./]', name.replace('\\', '')) if part]


def unit_of(name):
    parts = hierarchy(name)[:-1]
    for part in parts:
        if part.startswith('u_'):
            return re.sub(r'\d+$', '', part[2:])
    return None


TOP_CLASS = f'{design} top module'
FLOW_CLASS = 'flow-added buffers'
CLOCK_CLASS = 'clock tree (enlarged)'
OPEN_CLASS = 'unassigned'

blocks = []
physical = set()
owner = {}
for component in components.values():
    master = masters[component.master]
    if master.kind in PHYSICAL_CLASSES:
        physical.add(component.name)
    elif master.kind in ('BLOCK', 'RING', 'COVER', 'PAD'):
        blocks.append(component)
        if unit_of(component.name):
            owner[component.name] = unit_of(component.name)
    elif unit_of(component.name):
        owner[component.name] = unit_of(component.name)
    elif SEQUENTIAL_MASTER.match(component.master):
        owner[component.name] = TOP_CLASS

# Pin directions come from the masters, and a net's driver is its one output pin.
net_driver = {}
net_loads = {}
for name, connections in nets:
    driver = None
    sinks = []
    for instance, pin_name in connections:
        if instance == 'PIN' or instance not in components or instance in physical:
            continue
        pin = masters[components[instance].master].pins.get(pin_name)
        if pin is None or pin.use in ('POWER', 'GROUND'):
            continue
        if pin.direction == 'OUTPUT' and driver is None:
            driver = instance
        else:
            sinks.append((instance, pin_name, pin))
    net_driver[name] = driver
    net_loads[name] = sinks

# The clock tree is every buffer and inverter found by walking back from a clock net or clock pin.
input_net = {}
for name, sinks in net_loads.items():
    for instance, pin_name, pin in sinks:
        input_net.setdefault(instance, name)

clock_cells = set()
pending = [name for name, sinks in net_loads.items() if name in clock_nets
           or any(pin.use == 'CLOCK' or pin_name.lower().endswith('clk') for instance, pin_name, pin in sinks)]
seen = set(pending)
while pending:
    driver = net_driver.get(pending.pop())
    if driver is None or driver in clock_cells or not BUFFER_MASTER.match(components[driver].master):
        continue
    clock_cells.add(driver)
    upstream = input_net.get(driver)
    if upstream is not None and upstream not in seen:
        seen.add(upstream)
        pending.append(upstream)

flow_cells = {name for name, component in components.items()
              if name not in physical and name not in owner and name not in clock_cells
              and BUFFER_MASTER.match(component.master) and not SYNTHESIS_NAME.match(name)
              and '.' not in name and '/' not in name}

# UNIT SEARCH
# A logic cell takes the unit of the nearest registers and macros along its nets, counted through
# the buffer trees that the flow added, with ties going to the unit that the cell drives.
root_of = {}


def root(name):
    path = []
    while name not in root_of:
        driver = net_driver.get(name)
        if driver in flow_cells and input_net.get(driver) in net_driver and input_net[driver] not in path:
            path.append(name)
            name = input_net[driver]
        else:
            root_of[name] = name
    for step in path:
        root_of[step] = root_of[name]
    return root_of[name]


fanin = collections.defaultdict(set)
fanout = collections.defaultdict(set)
tree_loads = collections.defaultdict(set)
for name, sinks in net_loads.items():
    top = root(name)
    for instance, pin_name, pin in sinks:
        if instance in flow_cells or instance in clock_cells or pin.use == 'CLOCK' or pin_name in ('SE', 'SI'):
            continue
        tree_loads[top].add(instance)

searchable = {name for name in components if name not in physical and name not in flow_cells
              and name not in clock_cells and (name in owner or masters[components[name].master].kind == 'CORE')}
for top, sinks in tree_loads.items():
    driver = net_driver.get(top)
    if driver not in searchable or len(sinks) > FANOUT_LIMIT:
        continue
    for instance in sinks:
        if instance in searchable and instance != driver:
            fanout[driver].add(instance)
            fanin[instance].add(driver)


def spacing(first, second):
    return abs(components[first].x - components[second].x) + abs(components[first].y - components[second].y)


# Equal votes go to the unit whose voting cell is placed nearest.
def choice(cell, voters):
    counter = collections.Counter()
    nearest = {}
    for neighbour, weight in voters:
        unit = label[neighbour]
        counter[unit] += weight
        nearest[unit] = min(nearest.get(unit, spacing(cell, neighbour)), spacing(cell, neighbour))
    return max(sorted(counter), key=lambda unit: (counter[unit], -nearest[unit]))


label = dict(owner)
frontier = sorted(owner)
while frontier:
    voters = collections.defaultdict(list)
    for cell in frontier:
        for neighbour in fanin[cell]:
            if neighbour not in label:
                voters[neighbour].append((cell, 1.01))
        for neighbour in fanout[cell]:
            if neighbour not in label:
                voters[neighbour].append((cell, 1.0))
    frontier = sorted(voters)
    for cell in frontier:
        label[cell] = choice(cell, voters[cell])

# Cells left over sit only on wide nets, so they take the commonest unit among those nets' cells.
wide = collections.defaultdict(set)
for top, sinks in tree_loads.items():
    driver = net_driver.get(top)
    if driver not in searchable or len(sinks) <= FANOUT_LIMIT:
        continue
    for instance in sinks:
        if instance in searchable and instance != driver:
            wide[driver].add(instance)
            wide[instance].add(driver)

changed = True
while changed:
    changed = False
    for cell in sorted(searchable - label.keys()):
        voters = [(neighbour, 1.0) for neighbour in fanin[cell] | fanout[cell] | wide[cell] if neighbour in label]
        if voters:
            label[cell] = choice(cell, voters)
            changed = True

cell_class = {}
for name in components:
    if name in physical or any(block.name == name for block in blocks):
        continue
    if name in clock_cells:
        cell_class[name] = CLOCK_CLASS
    elif name in flow_cells:
        cell_class[name] = FLOW_CLASS
    else:
        cell_class[name] = label.get(name, OPEN_CLASS)

# REPORT
counts = collections.Counter(cell_class.values())
total = sum(counts.values())
if total == 0:
    sys.exit(f'unit_picture: no standard cells in {args.def_file}')
special = [TOP_CLASS, FLOW_CLASS, CLOCK_CLASS, OPEN_CLASS]
units = sorted((name for name in counts if name not in special), key=lambda name: -counts[name])
order = units + [name for name in special if counts[name]]
mapped = sum(1 for name, value in cell_class.items() if value not in special and name not in owner)
print(f'{design}: {total} cells, {len(owner)} named by the RTL hierarchy, {mapped} placed in a unit by their nets')
for name in order:
    print(f'  {name:24s} {counts[name]:7d} {100.0 * counts[name] / total:6.1f}%')

# DRAWING
PALETTE = ['#1f77b4', '#ff7f0e', '#2ca02c', '#d62728', '#9467bd', '#8c564b', '#e377c2', '#17becf',
           '#bcbd22', '#393b79', '#ad494a', '#637939', '#7b4173', '#e7ba52', '#3182bd', '#31a354']
colour = {name: PALETTE[index % len(PALETTE)] for index, name in enumerate(units)}
colour.update({TOP_CLASS: '#6b6b6b', FLOW_CLASS: '#a8a8a8', CLOCK_CLASS: '#000000', OPEN_CLASS: '#ff00ff'})

ORIENTS = {'N': db.Trans.R0, 'S': db.Trans.R180, 'W': db.Trans.R90, 'E': db.Trans.R270,
           'FN': db.Trans.M90, 'FS': db.Trans.M0, 'FW': db.Trans.M45, 'FE': db.Trans.M135}


def placement(component):
    master = masters[component.master]
    rotation = db.Trans(ORIENTS[component.orient], 0, 0)
    shape = rotation * db.Box(0, 0, master.width, master.height)
    return db.Trans(component.x - shape.left, component.y - shape.bottom) * rotation


layout = db.Layout()
layout.dbu = 1.0 / microns
cell = layout.create_cell(design)
layer_numbers = {}


def shapes(key):
    if key not in layer_numbers:
        layer_numbers[key] = len(layer_numbers) + 1
    return cell.shapes(layout.layer(layer_numbers[key], 0))


def text(key, string, x, y, size, rotated=False):
    label_text = db.Text(string, db.Trans(db.Trans.R90 if rotated else db.Trans.R0, int(x), int(y)))
    label_text.size = int(size)
    shapes(key).insert(label_text)


def char_width(size):
    return 0.8 * size


# Outlines
core = db.Box()
for x, y, count, step in rows:
    core += db.Box(x, y, x + count * step, y + site_height)
shapes('die').insert(die)
if not core.empty():
    shapes('core').insert(core)

# Standard cells
# Clock buffers are drawn at least this size, since at their own size they vanish at the top.
marker = max(die.width(), die.height()) // 250
for name, value in cell_class.items():
    component = components[name]
    master = masters[component.master]
    box = db.Box(component.x, component.y, component.x + master.width, component.y + master.height)
    if value == CLOCK_CLASS:
        box = box.enlarged(max(0, (marker - box.width()) // 2), max(0, (marker - box.height()) // 2))
    shapes(value).insert(box)

# Macros and partitions, with the edges that carry their pins
text_size = max(die.height(), die.width()) / 70
for block in blocks:
    master = masters[block.master]
    transform = placement(block)
    outline = transform * db.Box(0, 0, master.width, master.height)
    shapes('block').insert(outline)
    bar = max(outline.width(), outline.height()) / 60
    spans = collections.defaultdict(list)
    for pin in master.pins.values():
        if pin.use in ('POWER', 'GROUND'):
            continue
        for rect in pin.rects:
            box = transform * db.Box(*rect)
            edges = {'W': box.left - outline.left, 'E': outline.right - box.right,
                     'S': box.bottom - outline.bottom, 'N': outline.top - box.top}
            side = min(edges, key=edges.get)
            spans[side].append(box)
    for side, boxes in spans.items():
        extent = db.Box()
        for box in boxes:
            extent += box
        if side == 'W':
            extent = db.Box(outline.left, extent.bottom, outline.left + bar, extent.top)
        elif side == 'E':
            extent = db.Box(outline.right - bar, extent.bottom, outline.right, extent.top)
        elif side == 'S':
            extent = db.Box(extent.left, outline.bottom, extent.right, outline.bottom + bar)
        else:
            extent = db.Box(extent.left, outline.top - bar, extent.right, outline.top)
        shapes('block pins').insert(extent)
    string = block.name.replace('\\', '')
    if len(hierarchy(block.name)) == 1:
        string = f'{string} ({block.master})'
    rotated = outline.height() > outline.width()
    length, across = (outline.height(), outline.width()) if rotated else (outline.width(), outline.height())
    size = min(text_size, 0.3 * across, 0.85 * length / (char_width(1) * len(string)))
    if rotated:
        text('labels', string, outline.center().x + size / 2, outline.center().y - char_width(size) * len(string) / 2,
             size, rotated=True)
    else:
        text('labels', string, outline.center().x - char_width(size) * len(string) / 2, outline.center().y - size / 2,
             size)

# Level pins
tick = max(die.width(), die.height()) / 400
for x, y in level_pins:
    shapes('level pins').insert(db.Box(x - tick, y - tick, x + tick, y + tick))

# Title and legend
title = f'{args.title}, die {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um'
text('labels', title, die.left, die.top + text_size * 0.8, text_size * 1.3)
legend_x = die.right + die.width() / 25
legend_step = max(die.height() / (len(order) + 8), text_size * 1.6)
legend_size = min(text_size, legend_step / 1.6)
y = die.top - legend_step
for name in order:
    shapes(name).insert(db.Box(int(legend_x), int(y), int(legend_x + legend_size * 1.4), int(y + legend_size)))
    share = 100.0 * counts[name] / total
    text('labels', f'{name}  {counts[name]}  ({share:.1f}%)', legend_x + legend_size * 2, y, legend_size)
    y -= legend_step
extras = [('block', 'macro or partition'), ('block pins', 'edge with the block pins'), ('level pins', 'level pins')]
for key, string in [(key, string) for key, string in extras if key in layer_numbers]:
    shapes(key).insert(db.Box(int(legend_x), int(y), int(legend_x + legend_size * 1.4), int(y + legend_size)))
    text('labels', string, legend_x + legend_size * 2, y, legend_size)
    y -= legend_step
notes = ['Logic cells take the unit of the nearest', 'registers on their nets. Buffers that the flow',
         'added for repair, hold and ports are grey.', 'Filler and tap cells are not drawn.'] + args.note
for string in notes:
    text('labels', string, legend_x, y, legend_size * 0.8)
    y -= legend_step * 0.7
legend_right = legend_x + char_width(legend_size) * max(len(name) + 16 for name in order + ['edge with the block pins'])
legend_right = max(legend_right, legend_x + char_width(legend_size * 0.8) * max(len(string) for string in notes))

# RENDERING
view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'true')
view.set_config('text-font', '2')
view.set_config('apply-text-trans', 'true')
view.set_config('text-color', '#000000')
view.set_config('default-text-size', str(text_size * layout.dbu))
view.show_layout(layout, False)
view.clear_layers()


def style(key, fill, frame, pattern=0, width=1, line=0):
    node = lay.LayerPropertiesNode()
    node.source = f'{layer_numbers[key]}/0@1'
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    node.line_style = line
    view.insert_layer(view.end_layers(), node)


HOLLOW = 1
if 'block' in layer_numbers:
    style('block', '#eeeeee', '#404040', width=2)
for name in order[::-1]:
    if name != CLOCK_CLASS:
        style(name, colour[name], colour[name])
if CLOCK_CLASS in layer_numbers:
    style(CLOCK_CLASS, colour[CLOCK_CLASS], colour[CLOCK_CLASS], width=3)
if 'block pins' in layer_numbers:
    style('block pins', '#b00000', '#b00000')
if 'level pins' in layer_numbers:
    style('level pins', '#7a1fa2', '#7a1fa2')
if 'core' in layer_numbers:
    style('core', '#2060c0', '#2060c0', pattern=HOLLOW, width=1, line=2)
style('die', '#000000', '#000000', pattern=HOLLOW, width=2)
style('labels', '#000000', '#000000')

view.max_hier()
extent = die.enlarged(int(die.width() / 40), int(die.height() / 40))
extent += db.Box(int(legend_x), int(y), int(legend_right), int(die.top + text_size * 3))
extent = extent.enlarged(int(text_size), int(text_size))
view.zoom_box(db.DBox.from_ibox(extent) * layout.dbu)
height = int(args.width * extent.height() / extent.width())
view.save_image_with_options(args.out, args.width, height, 1, 2, 0, db.DBox.from_ibox(extent) * layout.dbu, False)
print(f'Picture: {args.out}, {args.width} x {height} pixels')
