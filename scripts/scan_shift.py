#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r'^SDF[HL]x')
BUFFER = re.compile(r'^(BUF|HB|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')
PORT_BIT = re.compile(r'^(\w+)\[(\d+)\]$')


# NETLIST READING
def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return text.strip()


def split_nets(text):
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        return [net_name(part) for part in text[1:-1].split(',')]
    return [net_name(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.insts = []
        self.loads = {}

    def add_load(self, net, load):
        self.loads.setdefault(net, []).append(load)


def read_modules(path):
    with open(path) as handle:
        return read_modules_text(handle.read(), path)


def read_modules_text(text, path='netlist'):
    text = re.sub(r'//[^\n]*', '', text)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(';'):
            statement = ' '.join(statement.split())
            if not statement:
                continue
            words = statement.split(' ', 1)
            if words[0] in ('input', 'output', 'inout'):
                declared = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$', statement)
                direction, bus, high, low, name = declared.groups()
                width = abs(int(high) - int(low)) + 1 if bus else 0
                module.ports[net_name(name)] = (direction, width)
            elif words[0] == 'wire':
                continue
            elif words[0] == 'assign':
                lhs, rhs = statement[len('assign'):].split('=', 1)
                module.insts.append(('assign', None, {'A': [net_name(rhs)], 'Y': [net_name(lhs)]}))
            else:
                inst = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement)
                if not inst:
                    raise SystemExit(f"{path}: cannot read statement '{statement[:80]}'")
                master, name, body = inst.groups()
                pins = {}
                for pin, nets in re.findall(r'\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)', body):
                    pins[pin] = split_nets(nets)
                module.insts.append((master, net_name(name), pins))
        for index, (master, name, pins) in enumerate(module.insts):
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    module.add_load(net, (index, pin, bit))
        modules[module.name] = module
    return modules


# CHAIN TRACING
# A chain runs from scan_in[i] through SI and QN of each scan flop, or
# through a partition's own chain i, to scan_out[i]. Repair may put buffers
# and inverters on the way; each inverter counts as one inversion, and so
# does each scan flop, since SI reaches QN inverted.
class Tracer:
    def __init__(self, modules, blocks):
        self.modules = modules
        self.blocks = blocks

    def next_stops(self, module, net, inverted, depth=0):
        if depth > 64:
            raise RuntimeError(f"buffer loop at {net}")
        stops = []
        for index, pin, bit in module.loads.get(net, []):
            master, name, pins = module.insts[index]
            if master == 'assign' or BUFFER.match(master) or INVERTER.match(master):
                if pin not in ('A', 'I'):
                    continue
                flip = 1 if INVERTER.match(master) else 0
                for out_pin in ('Y', 'Z'):
                    if out_pin in pins:
                        stops += self.next_stops(module, pins[out_pin][0], inverted ^ flip, depth + 1)
            elif SCAN_FLOP.match(master) and pin == 'SI':
                stops.append(('flop', index, inverted))
            elif master in self.blocks and pin == 'scan_in':
                stops.append(('block', (index, bit), inverted))
        port = PORT_BIT.match(net)
        if port and port.group(1) == 'scan_out':
            stops.append(('out', int(port.group(2)), inverted))
        return stops

    def trace(self, module, chain):
        return self.walk(module, chain)[:3]

    def flops(self, module, chain):
        return self.walk(module, chain)[3]

    def walk(self, module, chain):
        net = f'scan_in[{chain}]'
        length = 0
        inverted = 0
        segments = []
        flops = []
        while True:
            stops = self.next_stops(module, net, 0)
            if len(stops) != 1:
                raise RuntimeError(f"chain {chain} of {module.name} has {len(stops)} loads after "
                                   f"{length} flops (net {net})")
            kind, what, flip = stops[0]
            inverted ^= flip
            if kind == 'out':
                if what != chain:
                    raise RuntimeError(f"chain {chain} of {module.name} ends at scan_out[{what}]")
                return length, inverted, segments, flops
            if kind == 'flop':
                flops.append(what)
                length += 1
                inverted ^= 1
                net = module.insts[what][2]['QN'][0]
            else:
                index, bit = what
                master, name, pins = module.insts[index]
                block_length, block_inverted = self.blocks[master][bit]
                length += block_length
                inverted ^= block_inverted
                segments.append(f'{name}:{bit}')
                net = list(reversed(pins['scan_out']))[bit]


def chains_of(modules, top, blocks):
    module = modules[top]
    count = module.ports['scan_in'][1]
    tracer = Tracer(modules, blocks)
    return [tracer.trace(module, chain) for chain in range(count)]


# CELL MODELS
# The kit ships RVT models only, and the LVT and SLVT cells are the same
# functions under other names, so a run-time copy is made for each. The
# models' path delays are all zero, and the clock tree then decides the
# order of events at an edge. The copy gives the flops' outputs 10 ps so
# that no flop can see its neighbour's new value at the same edge.
def write_cell_models(kit, out_dir):
    files = sorted(name for name in os.listdir(kit) if name.endswith('.v') and name != 'dff.v')
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for flavour in ('R', 'L', 'SL'):
        path = os.path.join(out_dir, f'asap7_cells_{flavour}.v')
        with open(path, 'w') as out:
            for name in files:
                with open(os.path.join(kit, name)) as handle:
                    text = handle.read()
                text = re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavour}', text)
                text = re.sub(r'\bbuf \((QN?), (int_fwire_IQN?)\);', r'buf #(0.01) (\1, \2);', text)
                out.write(text)
                out.write('\n')
        written.append(path)
    return written


# TESTBENCH SETTINGS
def write_chain_header(path, top, chains, pattern, clocks):
    lengths = ', '.join(str(length) for length, _, _ in chains)
    inverted = ', '.join(f"1'b{inv}" for _, inv, _ in chains)
    with open(path, 'w') as out:
        out.write(f'`define SCAN_DUT {top}\n')
        if 'mgmt_clk' in clocks:
            out.write('`define SCAN_MGMT_CLK\n')
        out.write(f'localparam int CHAINS = {len(chains)};\n')
        out.write(f'localparam int PATTERN = {pattern};\n')
        out.write(f'localparam int LENGTH [CHAINS] = \'{{{lengths}}};\n')
        out.write(f'localparam bit INVERTED [CHAINS] = \'{{{inverted}}};\n')


def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation of a level netlist')
    parser.add_argument('level')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--block', action='append', default=[], metavar='NAME=NETLIST')
    parser.add_argument('--models', action='append', default=[], help='macro models')
    parser.add_argument('--cells', required=True, help='folder of the kit cell models')
    parser.add_argument('--testbench', default='tests/scan/scan_tb.sv')
    parser.add_argument('--work', required=True)
    parser.add_argument('--sim', required=True, help='simulator command; {top} and {files} are filled in')
    parser.add_argument('--extra', type=int, default=32, help='pattern bits beyond the longest chain')
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    try:
        blocks = {}
        netlists = []
        for item in args.block:
            name, path = item.split('=', 1)
            block_modules = read_modules(path)
            blocks[name] = [(length, inv) for length, inv, _ in chains_of(block_modules, name, {})]
            netlists.append(path)
            for chain, (length, inv) in enumerate(blocks[name]):
                print(f'segment {name} chain {chain}: {length} flops, inverted {inv}')
        modules = read_modules(args.netlist)
        if args.level not in modules:
            raise RuntimeError(f'no module {args.level} in {args.netlist}')
        chains = chains_of(modules, args.level, blocks)
        netlists.append(args.netlist)
    except (RuntimeError, KeyError, OSError) as error:
        print(f'FAIL scan_trace {error}')
        return 1

    for chain, (length, inv, segments) in enumerate(chains):
        print(f'chain {chain}: {length} flops, inverted {inv}, segments {" ".join(segments) or "none"}')
    pattern = max(length for length, _, _ in chains) + args.extra

    clocks = [port for port in ('clk', 'mgmt_clk') if port in modules[args.level].ports]
    write_chain_header(os.path.join(args.work, 'chains.svh'), args.level, chains, pattern, clocks)
    cells = write_cell_models(args.cells, os.path.join(args.work, 'cells'))
    files = os.path.join(args.work, 'files.f')
    with open(files, 'w') as out:
        out.write(f'+incdir+{os.path.abspath(args.work)}\n')
        for path in cells + args.models + netlists + [args.testbench]:
            out.write(os.path.abspath(path) + '\n')

    command = [part.format(top='scan_tb', files=files) for part in shlex.split(args.sim)]
    log_path = os.path.join(args.work, 'sim.log')
    with open(log_path, 'w') as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    results = [line for line in lines if re.match(r'^(PASS|FAIL|MISMATCH) ', line)]
    for line in results:
        print(line)
    passed = sum(1 for line in results if line.startswith('PASS chain'))
    seconds = time.time() - started
    print(f'FIGURE scan_shift_seconds {seconds:.0f}')
    if status != 0 or passed != len(chains):
        if not results:
            print('\n'.join(lines[-20:]))
        print(f'FAIL scan_shift {args.level}: {passed} of {len(chains)} chains pass, simulator exit {status}')
        return 1
    print(f'PASS scan_shift {args.level}: {len(chains)} chains')
    return 0


if __name__ == '__main__':
    sys.exit(main())
