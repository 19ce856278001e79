#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402
from check_floorplan import level_def  # noqa: E402

SLVT_MAX = 28.0
HOLD_MAX = 10.0
SLVT = re.compile(r'_SL$')
DELAY_CELL = re.compile(r'^(BUF|HB[1-4])')
INSTANCES = {'afd_port': 4, 'afd_fair': 1}


# Hold buffers are the buffer and delay cells whose instance name starts with
# the hold repair's prefix. With --before, every buffer or delay cell that is
# not in the database before hold repair counts as well, so that a change of
# the repair's naming cannot hide them.
def cell_figures(design, hold_prefix, before=None):
    total = 0
    slvt = 0
    area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, component in design.layout.components.items():
        if design.is_block(name) or design.is_physical(name):
            continue
        master = component['master']
        total += 1
        area += design.cell_area(name)
        if SLVT.search(master):
            slvt += 1
        if DELAY_CELL.match(master):
            fresh = before is not None and name not in before
            if name.startswith(hold_prefix) or fresh:
                hold_count += 1
                hold_area += design.cell_area(name)
    return {'cells': total, 'slvt': slvt, 'area': area, 'hold_area': hold_area, 'hold_count': hold_count}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level', choices=['afd_port', 'afd_fair', 'afd_top'])
    parser.add_argument('--def', dest='def_path')
    parser.add_argument('--build', default='build')
    parser.add_argument('--hold-prefix', default='hold')
    parser.add_argument('--before', help='DEF of the same level before hold repair')
    args = parser.parse_args()
    report = layout.Report()
    def_path = args.def_path or level_def(args.level, args.build)
    print(f"INFO def {def_path}")
    try:
        design = layout.Design(def_path, layout.kit_lefs(args.level, args.build), want_routes=False)
        if design.layout.design != args.level:
            raise layout.LayoutError(f"the DEF holds {design.layout.design}, not {args.level}")
        before = None
        if args.before:
            before = set(layout.read_def(args.before, want_routes=False).components)
        figures = cell_figures(design, args.hold_prefix, before)
        if figures['cells'] == 0:
            raise layout.LayoutError("no standard cells")

        # SLVT SHARE
        share = 100.0 * figures['slvt'] / figures['cells']
        report.figure(f'slvt_share_{args.level}', f"{share:.2f}")
        report.item(share <= SLVT_MAX, 'slvt_share', f"{share:.2f}%({figures['slvt']}/{figures['cells']})",
                    f"<={SLVT_MAX}%")

        # HOLD BUFFERS
        hold = 100.0 * figures['hold_area'] / figures['area']
        report.figure(f'hold_buffer_area_{args.level}', f"{hold:.2f}")
        report.item(hold < HOLD_MAX, 'hold_buffer_area',
                    f"{hold:.2f}%({figures['hold_count']}_cells,{figures['hold_area']:.1f}um2)",
                    f"<{HOLD_MAX}%")

        # OUTLINE FIGURES
        if args.level == 'afd_top':
            for name, gap in layout.partition_gaps(design).items():
                report.figure(f'channel_{name}_um', f"{gap:.3f}")

            # flat figures with every partition copy
            flat = dict(figures)
            for block, copies in INSTANCES.items():
                block_design = layout.Design(level_def(block, args.build), layout.kit_lefs(block, args.build),
                                             want_routes=False)
                block_figures = cell_figures(block_design, args.hold_prefix)
                for key in flat:
                    flat[key] += copies * block_figures[key]
            share = 100.0 * flat['slvt'] / flat['cells']
            report.figure('slvt_share_flat', f"{share:.2f}")
            report.item(share <= SLVT_MAX, 'slvt_share_flat', f"{share:.2f}%({flat['slvt']}/{flat['cells']})",
                        f"<={SLVT_MAX}%")
            hold = 100.0 * flat['hold_area'] / flat['area']
            report.figure('hold_buffer_area_flat', f"{hold:.2f}")
            report.item(hold < HOLD_MAX, 'hold_buffer_area_flat', f"{hold:.2f}%", f"<{HOLD_MAX}%")
        else:
            cells, macros, core_area, percent = layout.utilization(design)
            report.figure(f'utilization_{args.level}', f"{percent:.2f}")
            report.figure(f'aspect_ratio_{args.level}', f"{layout.aspect(design):.4f}")
    except (layout.LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        report.item(False, 'check_targets', 'cannot_run', str(error).replace(' ', '_'))
    sys.exit(report.finish())


if __name__ == '__main__':
    main()
