#!/usr/bin/env python3
import argparse
import bisect
import json
import pathlib
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0

# The top keeps its cells 1 um off a partition and a partition starts its rows
# 1.08 um inside its outline, so within about 1 um of the line lie only the
# pins and the wires of both levels into them. A band of 2 um on each side
# holds those margins and the first rows of cells that the wires reach.
EDGE_UM = 2.0

ROTATED = {'E', 'W', 'FE', 'FW'}


def fail(message):
    sys.exit(f'drc_coverage: {message}')


def window_tiles(run, tiles, columns, rows):
    """The tile of the die that each window GDS of one run shows.

    A window GDS holds every shape that touches its tile, so long wires reach
    out of it. The tile is the one whose centre the most layers of about one
    tile's extent cover; each window of a run shows a tile of its own.
    """
    files = sorted(run.glob('drc/window*.gds'))
    if not files:
        fail(f'no window GDS in {run}/drc')
    tile_width = tiles[(0, 0)].width()
    tile_height = tiles[(0, 0)].height()
    scores = []
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        boxes = []
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() <= 1.6 * tile_width and box.height() <= 1.6 * tile_height:
                boxes.append(box)
        if not boxes:
            fail(f'no layer of {path} is the size of one tile')
        ranked = []
        for column in range(columns):
            for row in range(rows):
                centre = tiles[(column, row)].center()
                covered = sum(1 for box in boxes if box.contains(centre))
                if covered:
                    ranked.append((-covered, column, row))
        if not ranked:
            fail(f'no tile centre lies in the layers of {path}')
        scores.append((path, sorted(ranked)))
    found = set()
    for path, ranked in scores:
        free = [(column, row) for _, column, row in ranked if (column, row) not in found]
        if not free:
            fail(f'{path} shows no tile that the other windows of {run} leave')
        found.add(free[0])
    return found


def verdict(run):
    report = run / 'report.json'
    if not report.exists():
        fail(f'{report} is missing')
    drc = json.loads(report.read_text()).get('checks', {}).get('drc')
    if drc is None or 'status' not in drc:
        fail(f'no drc status in {report}')
    markers = drc.get('figures', {}).get('drc_violations', {}).get('value')
    return f"{drc['status']} ({markers} markers)"


# DEF AND LEF
def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and (words[-1] == ';' or words[0] == 'END'):
            yield words
            words = []


def read_def(def_file):
    """Units, die box, rows and placed components of a DEF, in its units."""
    layout = {'units': None, 'die': None, 'rows': [], 'components': [], 'complete': False}
    try:
        with open(def_file) as source:
            parse_def(iter(source), layout, def_file)
    except OSError as error:
        fail(f'cannot read {def_file}: {error.strerror}')
    except (UnicodeDecodeError, ValueError, IndexError):
        fail(f'cannot parse {def_file} as DEF')
    if layout['units'] is None or layout['die'] is None or not layout['components'] or not layout['complete']:
        fail(f'{def_file} has no units, die area or components, or ends early')
    return layout


def parse_def(lines, layout, def_file):
    for words in statements(lines):
        if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            layout['units'] = int(words[3])
        elif words[0] == 'DIEAREA':
            numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
            if len(numbers) != 4:
                fail(f'no rectangular DIEAREA in {def_file}')
            layout['die'] = kdb.Box(*numbers)
        elif words[0] == 'ROW':
            layout['rows'].append(words)
        elif words[0] == 'COMPONENTS':
            for item in statements(lines):
                if item[0] == 'END':
                    break
                status = next((word for word in ('PLACED', 'FIXED', 'COVER') if word in item), None)
                if status is None:
                    fail(f'component {item[1]} of {def_file} is not placed')
                at = item.index(status)
                if item[at + 1] != '(' or item[at + 4] != ')':
                    fail(f'unparsed placement of {item[1]} in {def_file}')
                layout['components'].append((item[1], item[2], int(item[at + 2]), int(item[at + 3]), item[at + 5]))
        elif words[:2] == ['END', 'DESIGN']:
            layout['complete'] = True


def read_lefs(paths, units):
    """Size and class of each macro, and the size of each site, in DEF units."""
    masters, sites = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f'cannot read {path}: {error.strerror}')
        for kind, name, body in re.findall(r'^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$', text, re.M | re.S):
            size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body, re.M)
            if size is None:
                continue
            width, height = (round(float(value) * units) for value in size.groups())
            if kind == 'SITE':
                sites[name] = (width, height)
                continue
            kind = re.search(r'^\s*CLASS\s+(\w+)', body, re.M)
            masters[name] = (width, height, kind.group(1) if kind else 'CORE')
    return masters, sites


def footprint(component, masters):
    _, master, x, y, orient = component
    width, height, _ = masters[master]
    if orient in ROTATED:
        width, height = height, width
    return kdb.Box(x, y, x + width, y + height)


def core_box(rows, sites, def_file):
    core = kdb.Box()
    for words in rows:
        if words[2] not in sites:
            fail(f'no LEF size for site {words[2]} of {def_file}')
        site_width, site_height = sites[words[2]]
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = (int(words[11]), int(words[12])) if words[10:11] == ['STEP'] else (0, 0)
        core += kdb.Box(x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height)
    if core.empty():
        fail(f'no ROW in {def_file}')
    return core


# REGIONS
def partition_regions(layout, masters, sites, def_file):
    die = kdb.Region(layout['die'])
    macros = kdb.Region()
    for component in layout['components']:
        if masters[component[1]][2] == 'BLOCK':
            macros.insert(footprint(component, masters))
    macros = (macros & die).merged()
    core = kdb.Region(core_box(layout['rows'], sites, def_file))
    return [('standard cells', True, (core & die) - macros),
            ('die margin', True, die - core - macros),
            ('macro interiors', False, macros)], []


def top_regions(layout, masters, partition_masters, def_file):
    die_box = layout['die']
    die = kdb.Region(die_box)
    partitions, macros = [], kdb.Region()
    for component in layout['components']:
        if component[1] in partition_masters:
            partitions.append(footprint(component, masters))
        elif masters[component[1]][2] == 'BLOCK':
            macros.insert(footprint(component, masters))

    # The partition rows are the outlines that two or more partitions share in y.
    spans = {}
    for box in partitions:
        spans.setdefault((box.bottom, box.top), []).append(box)
    grid_rows = sorted(span for span, boxes in spans.items() if len(boxes) >= 2)
    if len(grid_rows) != 2 or grid_rows[0][1] >= grid_rows[1][0]:
        fail(f'{def_file} has no two rows of partitions with a band between them: {grid_rows}')
    spine_band = kdb.Region(kdb.Box(die_box.left, grid_rows[0][1], die_box.right, grid_rows[1][0]))

    outlines = kdb.Region()
    edges = kdb.Region()
    width = round(EDGE_UM * layout['units'])
    for box in partitions:
        outlines.insert(box)
        edges += kdb.Region(box.enlarged(width, width)) - kdb.Region(box.enlarged(-width, -width))
    outlines = outlines.merged() & die
    edges = edges.merged() & die
    macros = (macros - outlines - edges).merged() & die
    taken = outlines + edges + macros

    rest = die - spine_band - taken
    south = kdb.Region(kdb.Box(die_box.left, die_box.bottom, die_box.right, grid_rows[0][1]))
    north = kdb.Region(kdb.Box(die_box.left, grid_rows[1][0], die_box.right, die_box.top))
    regions = [('spine', True, (spine_band & die) - taken),
               ('north channel', True, rest & north),
               ('south channel', True, rest & south),
               ('partition edges', True, edges),
               ('partition interiors', False, outlines - edges)]
    if not macros.is_empty():
        regions.append(('macro interiors', False, macros))
    notes = [f'partition edges: {EDGE_UM:.1f} um on each side of the outlines of {len(partitions)} partitions']
    return regions, notes


def check_regions(regions, die, units):
    square = float(units) ** 2
    for name, _, region in regions:
        if region.is_empty():
            fail(f'region {name} is empty')
    total = sum(region.area() for _, _, region in regions)
    if total != die.area():
        fail(f'the regions cover {total / square:.3f} um2 of a die of {die.area() / square:.3f} um2')


def region_coverage(regions, tiles, seen, units):
    square = float(units) ** 2
    seen_area = kdb.Region()
    for tile in seen:
        seen_area.insert(tiles[tile])
    seen_area.merge()
    print('region\town\tarea_um2\tseen_um2\tshare')
    own_area = own_seen = 0
    for name, own, region in regions:
        area = region.area()
        checked = (region & seen_area).area()
        if own:
            own_area += area
            own_seen += checked
        print(f'{name}\t{"yes" if own else "no"}\t{area / square:.1f}\t{checked / square:.1f}\t'
              f'{100.0 * checked / area:.1f} %')
    print(f'own in all\tyes\t{own_area / square:.1f}\t{own_seen / square:.1f}\t{100.0 * own_seen / own_area:.1f} %')


def cell_tiles(components, cells_file, tile_of):
    """The tile of each cell that a patch added, by its origin in the DEF.

    cells_file lists a patch's cells as 'added NAME MASTER' and 'removed
    NAME' (which have no place any more); every added cell must stand in the
    DEF."""
    added = set()
    with open(cells_file) as source:
        for line in source:
            words = line.split()
            if not ((words[:1] == ['added'] and len(words) == 3) or (words[:1] == ['removed'] and len(words) in (2, 3))):
                fail(f'unparsed line in {cells_file}: {line.rstrip()}')
            if words[0] == 'added':
                added.add(words[1])
    if not added:
        fail(f'no added cell in {cells_file}')
    tiles = {name: tile_of(x, y) for name, _, x, y, _ in components if name in added}
    missing = sorted(added - set(tiles))
    if missing:
        fail(f'{len(missing)} added cells are not placed in the DEF, {missing[0]} first')
    return tiles


def main():
    parser = argparse.ArgumentParser(description='Tabulate which 10 um windows of a die, and how much of each '
                                     'region of its floorplan, the sign-off DRC runs have checked.')
    parser.add_argument('--def', dest='def_file', required=True, help='the layout whose die the runs checked')
    parser.add_argument('--lef', action='append', default=[], help='technology, cell or macro LEF')
    parser.add_argument('--partition-lef', action='append', default=[], help="a hardened partition's LEF view")
    parser.add_argument('runs', nargs='+', help='--out folders of drc runs, each named after its seed')
    parser.add_argument('--cells', help="a patch's list of added and removed cells: counts the added ones in seen tiles")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    units = layout['units']
    masters, sites = read_lefs(args.lef + args.partition_lef, units)
    partition_masters, _ = read_lefs(args.partition_lef, units)
    missing = sorted({component[1] for component in layout['components']} - set(masters))
    if missing:
        fail(f'no LEF size for {", ".join(missing[:5])} ({len(missing)} masters in all) of {args.def_file}')
    if any(component[1] in partition_masters for component in layout['components']):
        regions, notes = top_regions(layout, masters, partition_masters, args.def_file)
    else:
        regions, notes = partition_regions(layout, masters, sites, args.def_file)
    check_regions(regions, layout['die'], units)

    # TILES
    die = layout['die']
    columns = int(-(-die.width() // round(WINDOW_UM * units)))
    rows = int(-(-die.height() // round(WINDOW_UM * units)))
    x_edges = [die.left + round(column * die.width() / columns) for column in range(columns + 1)]
    y_edges = [die.bottom + round(row * die.height() / rows) for row in range(rows + 1)]
    tiles = {(column, row): kdb.Box(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
             for column in range(columns) for row in range(rows)}
    tiles_um = {key: box.to_dtype(1.0 / units) for key, box in tiles.items()}
    tile_width, tile_height = die.width() / columns / units, die.height() / rows / units

    total = columns * rows
    seen = set()
    print('seed\twindows\tnew\tseen\tshare\tdrc')
    for name in args.runs:
        run = pathlib.Path(name)
        boxes = window_tiles(run, tiles_um, columns, rows)
        new = boxes - seen
        seen |= boxes
        print(f'{run.name}\t{len(boxes)}\t{len(new)}\t{len(seen)}\t{100.0 * len(seen) / total:.1f} %\t{verdict(run)}')

    print(f'die: {columns} x {rows} = {total} tiles of {tile_width:.3f} x {tile_height:.3f} um; seen {len(seen)}, '
          f'{100.0 * len(seen) / total:.1f} %')
    for note in notes:
        print(note)
    region_coverage(regions, tiles, seen, units)
    for column, row in sorted(set(tiles) - seen):
        box = tiles_um[(column, row)]
        print(f'not seen: x {box.left:.1f} to {box.right:.1f} um, y {box.bottom:.1f} to {box.top:.1f} um')
    if args.cells:
        def tile_of(x, y):
            return (bisect.bisect_right(x_edges, x, 1, columns) - 1, bisect.bisect_right(y_edges, y, 1, rows) - 1)
        cells = cell_tiles(layout['components'], args.cells, tile_of)
        patched = set(cells.values())
        checked = sum(1 for tile in cells.values() if tile in seen)
        print(f'patch: {len(cells)} added cells in {len(patched)} tiles; {len(patched & seen)} of those tiles seen, '
              f'holding {checked} of the cells ({100.0 * checked / len(cells):.1f} %)')


if __name__ == '__main__':
    main()
