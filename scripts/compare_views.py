#!/usr/bin/env python3
"""Compare two Liberty timing views of one partition, arc by arc.

For every pin, timing arc (related pin and timing type) and table (cell_rise,
cell_fall, rise_constraint, fall_constraint), the first value of the table, at
the smallest transition and load, is compared. Prints the arcs that moved most
and the largest change of each table kind. Exits 1 if the two views do not
have the same pins and arcs, or if a view has no arc that it can read.

    python3 scripts/compare_views.py OLD.lib NEW.lib [--top N]
"""

import argparse
import re
import sys

TABLES = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')


def read_arcs(path):
    arcs = {}
    stack = []
    pin = None
    related = None
    kind = None
    table = None
    waiting_values = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        opened = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
        if opened:
            group, name = opened.group(1), opened.group(2).strip('"')
            stack.append(group)
            if group == 'pin':
                pin = name
            elif group == 'timing':
                related, kind = None, None
            elif group in TABLES:
                table = group
                waiting_values = False
            continue
        if text.startswith('related_pin'):
            related = text.split(':', 1)[1].strip(' ;"')
        elif text.startswith('timing_type'):
            kind = text.split(':', 1)[1].strip(' ;"')
        elif text.startswith('values') and table:
            waiting_values = True
            text = text[len('values'):]
        if waiting_values and table:
            first = re.search(r'"\s*([-0-9.eE+]+)', text)
            if first:
                if pin is None or kind is None:
                    sys.exit(f'compare_views: {path}:{number}: a table outside a named arc')
                arcs[(pin, related or '-', kind, table)] = float(first.group(1))
                waiting_values = False
        if text.endswith('}') or text == '}':
            closes = text.count('}') - text.count('{')
            for _ in range(max(closes, 0)):
                if not stack:
                    sys.exit(f'compare_views: {path}:{number}: unbalanced braces')
                group = stack.pop()
                if group in TABLES:
                    table = None
                elif group == 'pin':
                    pin = None
    if stack:
        sys.exit(f'compare_views: {path}: unbalanced braces at the end')
    if not arcs:
        sys.exit(f'compare_views: {path}: no timing arc read')
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--top', type=int, default=8)
    args = parser.parse_args()
    old = read_arcs(args.old)
    new = read_arcs(args.new)
    if set(old) != set(new):
        only_old = sorted(set(old) - set(new))[:5]
        only_new = sorted(set(new) - set(old))[:5]
        print(f'FAIL arcs differ: {len(set(old) - set(new))} only in {args.old} {only_old}, '
              f'{len(set(new) - set(old))} only in {args.new} {only_new}')
        sys.exit(1)
    changes = sorted(((new[key] - old[key], key) for key in old), key=lambda item: -abs(item[0]))
    print(f'arcs compared\t{len(old)}')
    for table in TABLES:
        moved = [delta for delta, key in changes if key[3] == table]
        if moved:
            largest = max(moved, key=abs)
            print(f'{table}\t{len(moved)} tables, largest change {largest:+.2f}')
    for delta, (pin, related, kind, table) in changes[:args.top]:
        print(f'{pin}\t{related}\t{kind}\t{table}\t{old[(pin, related, kind, table)]:.2f} -> '
              f'{new[(pin, related, kind, table)]:.2f}\t{delta:+.2f}')


if __name__ == '__main__':
    main()
