#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

BUILD = os.environ.get('BUILD', 'build')
WORK = os.path.join(BUILD, 'checks', 'cases')
FLOORPLAN = [sys.executable, 'scripts/check_floorplan.py']
TARGETS = [sys.executable, 'scripts/check_targets.py']


def source(level):
    with open(os.path.join(BUILD, level, 'place.def')) as handle:
        return handle.read()


def component_line(text, name_pattern):
    match = re.search(r'^    - (' + name_pattern + r') (\S+) .*$', text, re.M)
    if not match:
        raise SystemExit(f"no component matching {name_pattern}")
    return match


def replace_once(text, old, new):
    if old not in text:
        raise SystemExit(f"edit anchor not found: {old[:60]}")
    return text.replace(old, new, 1)


# EDITS
def flip_ram(text):
    line = component_line(text, r'u_table\.g_way\\\[1\\\]\.u_sram\.u_macro').group(0)
    return replace_once(text, line, line.replace(') N ;', ') FN ;'))


def pin_to_north(text):
    return re.sub(r'(- in_valid \+ NET in_valid .*?\+ PLACED \( \d+ )42( \) )N', r'\g<1>80502\2S', text,
                  count=1, flags=re.S)


def out_pin_west(text):
    return re.sub(r'(- out_drop \+ NET out_drop .*?\+ PLACED \( )\d+( 42 \) N)', r'\g<1>5004\2', text,
                  count=1, flags=re.S)


def cell_in_halo(text):
    # a logic cell moved right beside the west SRAM's south edge
    ram = component_line(text, r'u_table\.g_way\\\[0\\\]\.u_sram\.u_macro').group(0)
    ram_x, ram_y = (int(value) for value in re.search(r'\( (-?\d+) (-?\d+) \)', ram).groups())
    match = component_line(text, r'_\d+_')
    line = match.group(0)
    moved = re.sub(r'\( -?\d+ -?\d+ \) (N|FS)', f'( {ram_x + 3918} {ram_y - 1470} ) N', line)
    return replace_once(text, line, moved)


def fewer_rows(text):
    # the top fifth of the rows, which lifts utilization by a quarter
    rows = re.findall(r'^ROW \S+ \S+ \d+ (\d+) .*$', text, re.M)
    top = max(int(y) for y in rows)
    bottom = min(int(y) for y in rows)
    cut = top - (top - bottom) // 5
    for row in re.findall(r'^ROW \S+ \S+ \d+ (?:\d+) .*$', text, re.M):
        if int(row.split()[4]) > cut:
            text = text.replace(row + '\n', '', 1)
    return text


def wider_die(text):
    return re.sub(r'DIEAREA \( 0 0 \) \( (\d+) (\d+) \)', lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 2304} {m.group(2)} )",
                  text, count=1)


def break_chain(text):
    match = re.search(r'\( (\S+) SI \)', text[text.index('\nNETS '):])
    return replace_once(text, match.group(0) + ' ', '')


def cross_domain(text):
    # one scan flop clocked from a data input
    match = re.search(r'^    - (\S+) SDFHx\S+ ', text, re.M)
    flop = match.group(1)
    text = replace_once(text, f'( {flop} CLK ) ', '')
    return replace_once(text, '- in_valid ( PIN in_valid )', f'- in_valid ( PIN in_valid ) ( {flop} CLK )')


def sync_at_end(text):
    # the flop that drives scan_out[0], through its output buffer, renamed as
    # a synchronizer's first stage
    nets = text[text.index('\nNETS '):]
    line = re.search(r'^    - \S+ \( PIN scan_out\[0\] \).*$', nets, re.M).group(0)
    for _ in range(4):
        flop = re.search(r'\( (\S+) QN \)', line)
        if flop:
            break
        buffer = re.search(r'\( (\S+) Y \)', line).group(1)
        # a long net goes on over several lines
        line = re.search(r'^    - [^;]*?\( ' + re.escape(buffer) + r' A \)[^;]*;', nets, re.M).group(0)
    flop = flop.group(1)
    return text.replace(f' {flop} ', ' u_request_sync.first$_DFF_P_ ')


def reserved_track(text):
    # M6 track 2 (y = 0.144) is a reserved one
    return re.sub(r'(DIEAREA [^;]*;\n)', r'\1TRACKS Y 144 DO 15 STEP 5376 LAYER M6 ;\n', text, count=1)


def route_in_valid(text, route):
    start = text.index('    - in_valid ( PIN in_valid )')
    end = text.index(';', start)
    return text[:start] + text[start:end] + f'+ ROUTED {route} ' + text[end:]


def more_slvt(text):
    names = re.findall(r'^    - \S+ (\S+_ASAP7_75t_[RL]) \+', text, re.M)
    count = 0
    lines = text.split('\n')
    for index, line in enumerate(lines):
        if count > 0.35 * len(names):
            break
        match = re.match(r'^(    - \S+ \S+_ASAP7_75t_)([RL])( \+.*)$', line)
        if match and not line.split()[2].startswith(('TAPCELL', 'SDF', 'DFF', 'ICG')):
            lines[index] = match.group(1) + 'SL' + match.group(3)
            count += 1
    return '\n'.join(lines)


def hold_buffers(text):
    added = ''.join(f'    - hold{n} BUFx2_ASAP7_75t_R + PLACED ( {1080 + 54 * (n % 1000)} {1080 + 270 * (n // 1000)} ) N ;\n'
                    for n in range(6000))
    return replace_once(text, '\nEND COMPONENTS', '\n' + added.rstrip('\n') + '\nEND COMPONENTS')


def truncated(text):
    return text[:len(text) // 2]


def unknown_statement(text):
    return replace_once(text, '\nCOMPONENTS ', '\nFOREIGNTHING 1 ;\nCOMPONENTS ')


def no_nets(text):
    start = text.index('\nNETS ')
    end = text.index('END NETS') + len('END NETS')
    return text[:start] + text[end:]


def move_east_column(text):
    for name in ('u_port1', 'u_port3'):
        text = re.sub(r'(- ' + name + r' afd_port \+ FIXED \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 1008),
                      text, count=1)
    return text


def south_port_r0(text):
    return re.sub(r'(- u_port2 afd_port \+ FIXED \( \d+ \d+ \) )FS', r'\1N', text, count=1)


def top_cell_over_fair(text):
    line = component_line(text, r'u_crossing_core\.u_request_sync\.first\$_DFF_P_').group(0)
    moved = re.sub(r'\( -?\d+ -?\d+ \) (N|FS)', '( 100008 100980 ) N', line)
    return replace_once(text, line, moved)


def dsc_pin_east(text):
    return re.sub(r'(- dsc0_valid \+ NET dsc0_valid .*?\+ PLACED \( )\d+( \d+ \) )(\w+)',
                  lambda m: m.group(1) + '253596' + m.group(2) + m.group(3), text, count=1, flags=re.S)


def flow_copy(name, edit_file, old, new):
    target = os.path.join(WORK, name)
    if os.path.isdir(target):
        shutil.rmtree(target)
    shutil.copytree('flow', target)
    path = os.path.join(target, edit_file)
    with open(path) as handle:
        text = handle.read()
    with open(path, 'w') as handle:
        handle.write(replace_once(text, old, new))
    return target


# CASES
# name, level, checker, edit, item expected to fail, extra arguments
CASES = [
    ('port_ram_orientation', 'afd_port', FLOORPLAN, flip_ram, 'macro_orientation', []),
    ('port_pin_north', 'afd_port', FLOORPLAN, pin_to_north, 'pin_side_all', []),
    ('port_out_pin_west', 'afd_port', FLOORPLAN, out_pin_west, 'pin_order_fs_cfg_before_out', []),
    ('port_cell_in_halo', 'afd_port', FLOORPLAN, cell_in_halo, 'keepout_macro_halo', []),
    ('port_rows_removed', 'afd_port', FLOORPLAN, fewer_rows, 'utilization_placed', []),
    ('port_die_wider', 'afd_port', FLOORPLAN, wider_die, 'aspect_ratio', []),
    ('port_chain_broken', 'afd_port', FLOORPLAN, break_chain, 'scan_chains_connected', []),
    ('port_chain_cross_domain', 'afd_port', FLOORPLAN, cross_domain, 'scan_clock_domains', []),
    ('port_chain_ends_on_sync', 'afd_port', FLOORPLAN, sync_at_end, 'scan_sync_first_stage_not_last', []),
    ('port_reserved_m6_track', 'afd_port', FLOORPLAN, reserved_track, 'm6_tracks_reserved', []),
    ('port_wire_on_m7', 'afd_port', FLOORPLAN,
     lambda t: route_in_valid(t, 'M7 ( 1000 1040 ) ( 9000 * )'), 'routing_layers_used', []),
    ('port_wire_on_reserved_m6', 'afd_port', FLOORPLAN,
     lambda t: route_in_valid(t, 'M6 ( 1000 144 ) ( 9000 * )'), 'm6_reserved_unused', []),
    ('port_flow_routes_m7', 'afd_port', FLOORPLAN, None, 'routing_layer_settings',
     ['--flow', ('flow_routes_m7', 'afd_port/place.tcl', '-signal M2-M6', '-signal M2-M7')]),
    ('port_flow_outline', 'afd_port', FLOORPLAN, None, 'outline_settings',
     ['--flow', ('flow_outline', 'afd_port/floorplan.tcl', 'partition_outline 0.54 1.5', 'partition_outline 0.58 1.5')]),
    ('port_def_truncated', 'afd_port', FLOORPLAN, truncated, 'check_floorplan', []),
    ('port_def_unknown_statement', 'afd_port', FLOORPLAN, unknown_statement, 'check_floorplan', []),
    ('port_def_no_nets', 'afd_port', FLOORPLAN, no_nets, 'check_floorplan', []),
    ('port_def_missing', 'afd_port', FLOORPLAN, 'missing', 'check_floorplan', []),
    ('top_east_column_moved', 'afd_top', FLOORPLAN, move_east_column, 'channel_north_columns', []),
    ('top_south_port_r0', 'afd_top', FLOORPLAN, south_port_r0, 'partition_orientation', []),
    ('top_cell_over_fair', 'afd_top', FLOORPLAN, top_cell_over_fair, 'keepout_partitions', []),
    ('top_dsc_pin_east', 'afd_top', FLOORPLAN, dsc_pin_east, 'pin_side_dsc', []),
    ('port_slvt_share', 'afd_port', TARGETS, more_slvt, 'slvt_share', []),
    ('port_hold_buffers', 'afd_port', TARGETS, hold_buffers, 'hold_buffer_area', []),
    ('port_targets_def_missing', 'afd_port', TARGETS, 'missing', 'check_targets', []),
    ('port_pending_other_item', 'afd_port', FLOORPLAN, pin_to_north, 'pin_side_all',
     [('pending', 'utilization_afd_port set ages at the released outline\n')]),
    ('port_pending_without_reason', 'afd_port', FLOORPLAN, None, 'pending_list',
     [('pending', 'utilization_afd_port\n')]),
]


def main():
    wanted = sys.argv[1:]
    os.makedirs(WORK, exist_ok=True)
    missed = 0
    texts = {}
    for name, level, checker, edit, item, extra in CASES:
        if wanted and name not in wanted:
            continue
        # Cases read no pending list unless they bring their own, so that a
        # listed item cannot hide the fault that a case plants.
        arguments = []
        environment = dict(os.environ, CHECK_PENDING='')
        for value in extra:
            if isinstance(value, tuple) and value[0] == 'pending':
                pending = os.path.join(WORK, f'{name}.pending')
                with open(pending, 'w') as handle:
                    handle.write(value[1])
                environment['CHECK_PENDING'] = pending
            else:
                arguments.append(flow_copy(*value) if isinstance(value, tuple) else value)
        path = os.path.join(WORK, f'{name}.def')
        if edit == 'missing':
            if os.path.exists(path):
                os.remove(path)
        else:
            if level not in texts:
                texts[level] = source(level)
            text = edit(texts[level]) if edit else texts[level]
            if text == texts[level] and edit:
                raise SystemExit(f"{name}: the edit changed nothing")
            with open(path, 'w') as handle:
                handle.write(text)
        run = subprocess.run(checker + [level, '--def', path, '--build', BUILD] + arguments,
                             capture_output=True, text=True, env=environment)
        failures = [line for line in run.stdout.splitlines() if line.startswith(f'FAIL {item} ')]
        seen = run.returncode != 0 and failures
        missed += 0 if seen else 1
        print(f"{'SEEN' if seen else 'MISSED'} {name}: {failures[0] if failures else 'no FAIL ' + item}", flush=True)
    sys.exit(1 if missed else 0)


if __name__ == '__main__':
    main()
