#!/usr/bin/env python3
import importlib.util
import os
import re
import subprocess
import sys

BUILD = os.environ.get('BUILD', 'build')
SOURCE = os.path.join(BUILD, 'scan', 'afd_fair', 'netlist.v')
WORK = os.path.join(BUILD, 'scan', 'cases')
LEVEL = 'afd_fair'

spec = importlib.util.spec_from_file_location('scan_shift', 'scripts/scan_shift.py')
scan_shift = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_shift)


def chain_flops(text, chain):
    modules = scan_shift.read_modules_text(text)
    module = modules[LEVEL]
    tracer = scan_shift.Tracer(modules, {})
    return [module.insts[index][1] for index in tracer.flops(module, chain)]


def statement(text, name):
    for written in ('\\' + name + ' ', name):
        found = re.search(r'\s' + re.escape(written) + r'\s*\(', text)
        if found:
            return found.start(), text.index(';', found.start())
    raise SystemExit(f"instance {name} not found")


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    edited, count = re.subn(r'\.' + pin + r'\([^()]*\)', f'.{pin}({net})', text[start:end])
    if count != 1:
        raise SystemExit(f"pin {pin} of {name} not found")
    return text[:start] + edited + text[end:]


# EDITS
def enable_low(text):
    return set_pin(text, chain_flops(text, 1)[100], 'SE', "1'b0")


def clock_stopped(text):
    return set_pin(text, chain_flops(text, 2)[400], 'CLK', "1'b0")


def chain_end_cut(text):
    # scan_out[0] no longer driven by the chain
    last = chain_flops(text, 0)[-1]
    return set_pin(text, last, 'QN', 'scan_cut_open')


CASES = {
    'fair_flop_enable_low': (enable_low, r'^FAIL chain 1:'),
    'fair_flop_clock_stopped': (clock_stopped, r'^FAIL chain 2:'),
    'fair_chain_end_cut': (chain_end_cut, r'^FAIL scan_trace chain 0'),
}


def run(name):
    edit, expected = CASES[name]
    with open(SOURCE) as handle:
        text = handle.read()
    folder = os.path.join(WORK, name)
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, 'netlist.v')
    with open(netlist, 'w') as out:
        out.write(edit(text))
    command = [sys.executable, 'scripts/scan_shift.py', LEVEL, '--netlist', netlist,
               '--models', 'tb/models/fakeregfile_64x64.sv', '--cells', os.environ['SCAN_CELLS'],
               '--work', os.path.join(folder, 'run'), '--sim', os.environ['SCAN_SIM']]
    result = subprocess.run(command, capture_output=True, text=True)
    seen = result.returncode != 0 and re.search(expected, result.stdout, re.M)
    print(f"{'PASS' if seen else 'FAIL'} {name}: exit {result.returncode}")
    if not seen:
        print(result.stdout[-2000:])
    return bool(seen)


def main():
    names = sys.argv[1:] or list(CASES)
    failed = [name for name in names if not run(name)]
    if failed:
        print(f"FAIL scan cases not seen: {' '.join(failed)}")
        return 1
    print(f"PASS {len(names)} scan cases seen")
    return 0


if __name__ == '__main__':
    sys.exit(main())
