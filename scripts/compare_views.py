#!/usr/bin/env python3

import argparse
import re
import sys

TABLES = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')

# Attributes that set apart timing groups of one arc. The views give each
# clock-to-output arc a late group and an early one, told apart by an
# sdf_cond, and a library may use min_delay_flag or when for the same.
CONDITIONS = ('min_delay_flag', 'when', 'sdf_cond', 'mode')


def condition_name(attributes):
    named = [f'{name}={attributes[name]}' for name in CONDITIONS if name in attributes]
    return ' '.join(named) or '-'


def read_arcs(path):
    arcs = {}
    stack = []
    pin = None
    timing = None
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
                timing = {'line': number, 'attributes': {}, 'tables': {}}
            elif group in TABLES:
                table = group
                waiting_values = False
            continue
        attribute = re.match(r'(\w+)\s*:\s*(.*?)\s*;', text)
        if attribute and timing is not None and stack[-1] == 'timing':
            timing['attributes'][attribute.group(1)] = attribute.group(2).strip('"')
        mode = re.match(r'mode\s*\(([^)]*)\)\s*;', text)
        if mode and timing is not None and stack[-1] == 'timing':
            timing['attributes']['mode'] = mode.group(1).replace('"', '').replace(' ', '')
        if text.startswith('values') and table:
            waiting_values = True
            text = text[len('values'):]
        if waiting_values and table:
            first = re.search(r'"\s*([-0-9.eE+]+)', text)
            if first:
                if pin is None or timing is None:
                    sys.exit(f'compare_views: {path}:{number}: a table outside a named arc')
                timing['tables'][table] = float(first.group(1))
                waiting_values = False
        if text.endswith('}') or text == '}':
            closes = text.count('}') - text.count('{')
            for _ in range(max(closes, 0)):
                if not stack:
                    sys.exit(f'compare_views: {path}:{number}: unbalanced braces')
                group = stack.pop()
                if group in TABLES:
                    table = None
                elif group == 'timing':
                    add_group(arcs, path, pin, timing)
                    timing = None
                elif group == 'pin':
                    pin = None
    if stack:
        sys.exit(f'compare_views: {path}: unbalanced braces at the end')
    if not arcs:
        sys.exit(f'compare_views: {path}: no timing arc read')
    return arcs


# A second group under a key already taken would hide the first, so it stops the comparison.
def add_group(arcs, path, pin, timing):
    attributes = timing['attributes']
    if 'timing_type' not in attributes:
        sys.exit(f'compare_views: {path}:{timing["line"]}: a timing group without a timing type')
    arc = (pin, attributes.get('related_pin', '-'), attributes['timing_type'], condition_name(attributes))
    for table, value in timing['tables'].items():
        key = arc + (table,)
        if key in arcs:
            sys.exit(f'compare_views: {path}:{timing["line"]}: a second timing group for {" ".join(key)}')
        arcs[key] = value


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
    conditions = sorted({key[3] for key in old})
    for table in TABLES:
        for condition in conditions:
            moved = [delta for delta, key in changes if key[4] == table and key[3] == condition]
            if moved:
                largest = max(moved, key=abs)
                print(f'{table}\t{condition}\t{len(moved)} tables, largest change {largest:+.2f}')
    for delta, key in changes[:args.top]:
        print('\t'.join(key) + f'\t{old[key]:.2f} -> {new[key]:.2f}\t{delta:+.2f}')


if __name__ == '__main__':
    main()
