#!/usr/bin/env python3
import os
import re
import subprocess
import sys

BUILD = os.environ.get('BUILD', 'build')
WORK = os.path.join(BUILD, 'scan', 'cases')


def replace_once(text, old, new):
    if old not in text:
        raise SystemExit(f"edit anchor not found: {old[:60]}")
    return text.replace(old, new, 1)


# EDITS
# Each edit changes one RTL file in a copy; rtl/ stays as it is.
def valid_without_reset(text):
    return replace_once(text, 'retime_valid <= 1\'b0;', 'retime_valid <= retime_valid;')


def drop_without_gate(text):
    text = replace_once(text, 'retime_drop <= out_drop;', 'retime_drop <= out_drop | out_handle[0];')
    return replace_once(text, 'vrd_drop <= retime_valid & retime_drop;', 'vrd_drop <= retime_drop;')


CASES = {
    'xprop_valid_without_reset': ('rtl/afd_top_verdict.sv', valid_without_reset, r'^UNKNOWN vrd0_valid '),
    'xprop_drop_from_idle_data': ('rtl/afd_top_verdict.sv', drop_without_gate, r'^UNKNOWN vrd0_drop '),
}


def run(name):
    source, edit, expected = CASES[name]
    folder = os.path.join(WORK, name)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(source))
    with open(source) as handle:
        text = handle.read()
    with open(copy, 'w') as out:
        out.write(edit(text))
    files = os.path.join(folder, 'files.f')
    with open(files, 'w') as out:
        out.write(f"-v {os.environ['XPROP_CELLS']}\n")
        for path in os.environ['XPROP_FILES'].split():
            out.write((copy if path == source else path) + '\n')
    command = [part.format(top='xprop_tb', files=files) for part in os.environ['SCAN_SIM'].split()]
    result = subprocess.run(command, capture_output=True, text=True)
    seen = result.returncode != 0 and re.search(expected, result.stdout, re.M)
    print(f"{'PASS' if seen else 'FAIL'} {name}: exit {result.returncode}")
    for line in result.stdout.splitlines():
        if line.startswith(('UNKNOWN', 'FAIL')):
            print('  ' + line)
    return bool(seen)


def main():
    names = sys.argv[1:] or list(CASES)
    failed = [name for name in names if not run(name)]
    if failed:
        print(f"FAIL xprop cases not seen: {' '.join(failed)}")
        return 1
    print(f"PASS {len(names)} xprop cases seen")
    return 0


if __name__ == '__main__':
    sys.exit(main())
