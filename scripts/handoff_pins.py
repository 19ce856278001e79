#!/usr/bin/env python3
import argparse
import re
import sys

DIE = re.compile(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', re.M)
UNITS = re.compile(r'^UNITS DISTANCE MICRONS (\d+) ;', re.M)
PIN = re.compile(r'^    - (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)')
LAYER = re.compile(r'^\s+\+ LAYER (\S+) ')
PLACED = re.compile(r'^\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;')


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    die = DIE.search(text)
    units = UNITS.search(text)
    start = text.find('\nPINS ')
    end = text.find('\nEND PINS', start)
    if not die or not units or start < 0 or end < 0:
        fail(f"{path} has no DIEAREA, UNITS or PINS section")
    scale = float(units.group(1))
    width = int(die.group(3)) / scale
    height = int(die.group(4)) / scale

    pins = []
    current = None
    for line in text[start:end].splitlines()[2:]:
        match = PIN.match(line)
        if match:
            current = {'name': match.group(1), 'direction': match.group(2), 'use': match.group(3),
                       'layers': []}
            pins.append(current)
            continue
        if current is None:
            fail(f"unparsed line in the PINS section: {line}")
        match = LAYER.match(line)
        if match:
            current['layers'].append(match.group(1))
            continue
        match = PLACED.match(line)
        if match:
            current['x'] = int(match.group(1)) / scale
            current['y'] = int(match.group(2)) / scale
            continue
        if line.strip() not in ('+ PORT', ';'):
            fail(f"unparsed line in the PINS section: {line}")
    return width, height, pins


# An edge pin stands within 1 um of its edge.
def edge(pin, width, height):
    sides = [('west', pin['x']), ('east', width - pin['x']), ('south', pin['y']), ('north', height - pin['y'])]
    side, distance = min(sides, key=lambda item: item[1])
    if distance > 1.0:
        fail(f"{pin['name']} at ({pin['x']}, {pin['y']}) is on no edge")
    return side


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    width, height, pins = read_pins(args.def_file)
    signals = [pin for pin in pins if pin['use'] not in ('POWER', 'GROUND')]
    if not signals:
        fail(f"no signal pins in {args.def_file}")
    for pin in signals:
        if 'x' not in pin:
            fail(f"{pin['name']} is not placed")
        pin['edge'] = edge(pin, width, height)

    # pins in order along each edge, west to east or south to north
    along = {'west': 'y', 'east': 'y', 'south': 'x', 'north': 'x'}
    signals.sort(key=lambda pin: (pin['edge'], pin[along[pin['edge']]]))
    with open(args.out, 'w') as handle:
        handle.write('pin\tdirection\tedge\tlayer\tx_um\ty_um\n')
        for pin in signals:
            handle.write(f"{pin['name']}\t{pin['direction'].lower()}\t{pin['edge']}\t{','.join(pin['layers'])}\t"
                         f"{pin['x']:.3f}\t{pin['y']:.3f}\n")

    # summary by bus and edge
    groups = {}
    for pin in signals:
        bus = re.sub(r'\[\d+\]$', '', pin['name'])
        key = (pin['edge'], bus)
        group = groups.setdefault(key, {'count': 0, 'low': None, 'high': None, 'layers': set()})
        position = pin[along[pin['edge']]]
        group['count'] += 1
        group['low'] = position if group['low'] is None else min(group['low'], position)
        group['high'] = position if group['high'] is None else max(group['high'], position)
        group['layers'].update(pin['layers'])
    print(f"die {width:.3f} x {height:.3f} um, {len(signals)} signal pins")
    for (side, bus), group in sorted(groups.items(), key=lambda item: (item[0][0], item[1]['low'])):
        print(f"{side:6} {bus:16} {group['count']:4}  {along[side]} {group['low']:8.3f} to {group['high']:8.3f}  "
              f"{','.join(sorted(group['layers']))}")


if __name__ == '__main__':
    main()
