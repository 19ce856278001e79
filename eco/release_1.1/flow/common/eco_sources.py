#!/usr/bin/env python3
"""Copy the released sources, apply the ECO patches and point the design files at the copy."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--copy', action='append', required=True)
    parser.add_argument('--patch', action='append', default=[])
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for item in args.copy:
        source = pathlib.Path(item)
        if source.is_dir():
            shutil.copytree(source, out / source)
        else:
            (out / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, out / source)

    # PATCHES
    # Each must apply exactly: no fuzz, no offset guesswork, no rejects.
    for patch in args.patch:
        result = subprocess.run(['patch', '-p1', '--batch', '--forward', '--fuzz=0', '-d', str(out), '-i',
                                 str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end='')
        if result.returncode != 0 or 'offset' in result.stdout:
            print(result.stderr, end='', file=sys.stderr)
            sys.exit(f'eco_sources: {patch} does not apply exactly')

    # DESIGN FILES
    # Signoff reads paths from the project's root, so every source path in a
    # design file is moved under the copy.
    for design in [out / 'design.json'] + sorted((out / 'designs').glob('*.json')):
        data = json.loads(design.read_text())
        moved = lambda path: str(out / path)
        data['files'] = [moved(path) for path in data['files']]
        data['inc'] = [moved(path) for path in data.get('inc', [])]
        if data.get('model'):
            data['model'] = moved(data['model'])
        bench = data.get('bench')
        if bench:
            bench['files'] = [moved(path) for path in bench['files']]
            bench['inc'] = [moved(path) for path in bench.get('inc', [])]
        design.write_text(json.dumps(data, indent=2) + '\n')
    print(f'eco_sources: {len(args.patch)} patches applied in {out}')


if __name__ == '__main__':
    main()
