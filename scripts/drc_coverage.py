#!/usr/bin/env python3
"""Tabulate which 10 um windows of a die the sign-off DRC runs have checked."""

import argparse
import json
import pathlib
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def window_tiles(run, tile_width, tile_height, columns, rows):
    """The tile of the die that each window GDS of one run shows.

    A window GDS holds every shape that touches its tile, so long wires reach
    out of it. The tile is the one whose centre the most layers of about one
    tile's extent cover; each window of a run shows a tile of its own.
    """
    files = sorted(run.glob('drc/window*.gds'))
    if not files:
        sys.exit(f'drc_coverage: no window GDS in {run}/drc')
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
            sys.exit(f'drc_coverage: no layer of {path} is the size of one tile')
        ranked = []
        for column in range(columns):
            for row in range(rows):
                x, y = (column + 0.5) * tile_width, (row + 0.5) * tile_height
                covered = sum(1 for box in boxes if box.left <= x <= box.right and box.bottom <= y <= box.top)
                if covered:
                    ranked.append((-covered, column, row))
        if not ranked:
            sys.exit(f'drc_coverage: no tile centre lies in the layers of {path}')
        scores.append((path, sorted(ranked)))
    found = set()
    for path, ranked in scores:
        free = [(column, row) for _, column, row in ranked if (column, row) not in found]
        if not free:
            sys.exit(f'drc_coverage: {path} shows no tile that the other windows of {run} leave')
        found.add(free[0])
    return found


def verdict(run):
    report = run / 'report.json'
    if not report.exists():
        sys.exit(f'drc_coverage: {report} is missing')
    drc = json.loads(report.read_text()).get('checks', {}).get('drc')
    if drc is None or 'status' not in drc:
        sys.exit(f'drc_coverage: no drc status in {report}')
    markers = drc.get('figures', {}).get('drc_violations', {}).get('value')
    return f"{drc['status']} ({markers} markers)"


def die_size(def_file):
    units = die = None
    with open(def_file) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                die = numbers
                break
    if units is None or die is None or len(die) != 4:
        sys.exit(f'drc_coverage: no rectangular DIEAREA in {def_file}')
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units


def cell_tiles(def_file, cells_file, tile_width, tile_height):
    """The tile of each cell that a patch added, by its origin in the DEF.

    cells_file lists a patch's cells as 'added NAME MASTER' and 'removed
    NAME' (which have no place any more); every added cell must stand in the
    DEF."""
    added = set()
    with open(cells_file) as source:
        for line in source:
            words = line.split()
            if not ((words[:1] == ['added'] and len(words) == 3) or (words[:1] == ['removed'] and len(words) in (2, 3))):
                sys.exit(f'drc_coverage: unparsed line in {cells_file}: {line.rstrip()}')
            if words[0] == 'added':
                added.add(words[1])
    if not added:
        sys.exit(f'drc_coverage: no added cell in {cells_file}')
    units = None
    tiles = {}
    with open(def_file) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            match = re.match(r'\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match and match.group(1) in added:
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                tiles[match.group(1)] = (int(x // tile_width), int(y // tile_height))
    missing = sorted(added - set(tiles))
    if missing:
        sys.exit(f'drc_coverage: {len(missing)} added cells are not placed in {def_file}, {missing[0]} first')
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='the layout whose die the runs checked')
    parser.add_argument('runs', nargs='+', help='--out folders of drc runs, each named after its seed')
    parser.add_argument('--cells', help="a patch's list of added and removed cells: counts the added ones in seen tiles")
    args = parser.parse_args()
    args.width, args.height = die_size(args.def_file)

    columns = int(-(-args.width // WINDOW_UM))
    rows = int(-(-args.height // WINDOW_UM))
    tile_width, tile_height = args.width / columns, args.height / rows
    total = columns * rows
    seen = set()
    print('seed\twindows\tnew\tseen\tshare\tdrc')
    for name in args.runs:
        run = pathlib.Path(name)
        boxes = window_tiles(run, tile_width, tile_height, columns, rows)
        new = boxes - seen
        seen |= boxes
        print(f'{run.name}\t{len(boxes)}\t{len(new)}\t{len(seen)}\t{100.0 * len(seen) / total:.1f} %\t{verdict(run)}')

    print(f'die: {columns} x {rows} = {total} tiles of {tile_width:.3f} x {tile_height:.3f} um; seen {len(seen)}, '
          f'{100.0 * len(seen) / total:.1f} %')
    missing = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in seen)
    for column, row in missing:
        print(f'not seen: x {column * tile_width:.1f} to {(column + 1) * tile_width:.1f} um, '
              f'y {row * tile_height:.1f} to {(row + 1) * tile_height:.1f} um')
    if args.cells:
        tiles = cell_tiles(args.def_file, args.cells, tile_width, tile_height)
        patched = set(tiles.values())
        checked = sum(1 for tile in tiles.values() if tile in seen)
        print(f'patch: {len(tiles)} added cells in {len(patched)} tiles; {len(patched & seen)} of those tiles seen, '
              f'holding {checked} of the cells ({100.0 * checked / len(tiles):.1f} %)')
    outside = sorted(seen - {(c, r) for c in range(columns) for r in range(rows)})
    if outside:
        sys.exit(f'drc_coverage: windows outside the die: {outside}')


if __name__ == '__main__':
    main()
