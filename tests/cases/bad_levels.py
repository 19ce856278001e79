#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

BUILD = os.environ.get('BUILD', 'build')
WORK = os.path.join(BUILD, 'levels', 'cases')
STA = os.environ.get('LEVELS_STA', 'sta -no_init -exit').split()


# EDITS
def faster_verdict(folder):
    """The port view's clock-to-output arcs of out_valid made 40 ps faster."""
    views = os.path.join(folder, 'views')
    os.makedirs(views, exist_ok=True)
    for level in ('afd_port', 'afd_fair'):
        shutil.copy(os.path.join(BUILD, level, 'views', f'{level}_SS.lib'), views)
    path = os.path.join(views, 'afd_port_SS.lib')
    with open(path) as handle:
        text = handle.read()
    start = text.index('    pin("out_valid") {')
    end = text.index('\n    pin(', start + 1)
    block = text[start:end]

    def shift(match):
        numbers = re.sub(r'-?\d+(\.\d+)?', lambda number: f'{float(number.group(0)) - 40:.2f}', match.group(2))
        return match.group(1) + numbers

    edited, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*values)(\(.*?\));', lambda m: shift(m) + ';', block,
                            flags=re.S)
    if count < 2:
        raise SystemExit('edit anchor not found: out_valid delay tables')
    with open(path, 'w') as out:
        out.write(text[:start] + edited + text[end:])
    return {'LEVELS_VIEWS': views}


def tight_descriptor(folder):
    return {'LEVELS_BUDGETS_afd_port': 'tests/cases/levels_tight_port.ports.sdc', 'LEVELS_MODES': 'func'}


def edited_ports(folder, level, anchor, replacement):
    with open(os.path.join('constraints', f'{level}.ports.sdc')) as handle:
        text = handle.read()
    if anchor not in text:
        raise SystemExit(f'edit anchor not found: {anchor}')
    path = os.path.join(folder, f'{level}.ports.sdc')
    with open(path, 'w') as out:
        out.write(text.replace(anchor, replacement))
    return path


def fair_scan_input_tight(folder):
    """afd_fair's late scan input budget cut from 0.58 to 0.50 of the period, which the top's scan wires exceed."""
    path = edited_ports(folder, 'afd_fair', 'set scan_input_late [expr {0.58 * $period}]',
                        'set scan_input_late [expr {0.50 * $period}]')
    return {'LEVELS_BUDGETS_afd_fair': path, 'LEVELS_MODES': 'func'}


def port_scan_input_shift(folder):
    """afd_port's late scan input budget cut to 0.40 of the period, under the top's 4 ns shift input delay."""
    path = edited_ports(folder, 'afd_port', 'set_input_delay {*}$core_edge -max $input_late [get_ports {scan_in*}]',
                        'set_input_delay {*}$core_edge -max [expr {0.40 * $period}] [get_ports {scan_in*}]')
    return {'LEVELS_BUDGETS_afd_port': path, 'LEVELS_MODES': 'shift'}


CASES = {
    'levels_view_fast_verdict': ('scripts/levels_views.tcl', faster_verdict,
                                 r'^FAIL u_port\d/out_valid setup at SS: .* view optimistic'),
    'levels_budget_tight_descriptor': ('scripts/levels_budgets.tcl', tight_descriptor,
                                       r'^FAIL u_port\d/in_\S+ input max at func SS: '),
    'levels_budget_fair_scan_input': ('scripts/levels_budgets.tcl', fair_scan_input_tight,
                                      r'^FAIL u_fair/scan_in\[\d\] input max at func SS: '),
    'levels_budget_port_scan_input_shift': ('scripts/levels_budgets.tcl', port_scan_input_shift,
                                            r'^FAIL u_port\d/scan_in\[\d\] input max at shift SS: '),
}


def run(name):
    script, edit, expected = CASES[name]
    folder = os.path.join(WORK, name)
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, LEVELS_CORNERS='SS', LEVELS_REPORTS=os.path.join(folder, 'reports'))
    environment.update(edit(folder))
    result = subprocess.run(STA + [script], capture_output=True, text=True, env=environment)
    with open(os.path.join(folder, 'run.log'), 'w') as log:
        log.write(result.stdout + result.stderr)
    seen = result.returncode != 0 and re.search(expected, result.stdout, re.M)
    print(f"{'PASS' if seen else 'FAIL'} {name}: exit {result.returncode}")
    for line in result.stdout.splitlines()[:8]:
        if line.startswith('FAIL'):
            print('  ' + line)
    return bool(seen)


def main():
    names = sys.argv[1:] or list(CASES)
    failed = [name for name in names if not run(name)]
    if failed:
        print(f"FAIL levels cases not seen: {' '.join(failed)}")
        return 1
    print(f"PASS {len(names)} levels cases seen")
    return 0


if __name__ == '__main__':
    sys.exit(main())
