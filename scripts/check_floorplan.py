#!/usr/bin/env python3
import argparse
import contextlib
import glob
import io
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

# TARGETS
# Utilization may sit 1 point either side of 54 %: rounding the outline to the
# M5 pitch, the mirror-safe height and whole rows moves it by up to 0.3 point,
# and the cells that placement repair, the clock tree and hold repair add may
# differ by a few percent from the growth that the outline allows for.
UTILIZATION = (53.0, 55.0)
# A placed layout has not yet gained the clock tree and the hold buffers, which
# added about 3% to the routed utilization of both partitions (runs 014, 016).
UTILIZATION_PLACED = (51.0, 55.0)
ASPECT = {'afd_port': 1.5, 'afd_fair': 2.0}
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX = 12.0
CHAINS = {'afd_port': 4, 'afd_fair': 4, 'afd_top': 16}
TOP_CHAIN_MAX = 3000
CLOCK_CENTRE_TOLERANCE = 0.01          # of the edge length
TOP_LAYER = {'afd_port': 'M6', 'afd_fair': 'M6', 'afd_top': 'M7'}
SUPPLY_NETS = ('VDD', 'VSS')

SYNC_FIRST = re.compile(r'(^|\.)u_\w*sync\.first(\\?\[\d+\\?\])?\$')
RESET_SYNC = re.compile(r'(reset_sync|rst_sync)')
FLOP = re.compile(r'^(SDF[HL]|DFF|ASYNC_DFF)')
SCAN_FLOP = re.compile(r'^SDF[HL]x')


def on_grid(value, pitch, offset=0):
    return (value - offset) % pitch == 0


class Checker:
    def __init__(self, level, design, settings, flow_dir, build_dir, report):
        self.level = level
        self.design = design
        self.settings = settings
        self.flow_dir = flow_dir
        self.build_dir = build_dir
        self.report = report
        self.dbu = design.layout.dbu
        self.m5_pitch = self.to_dbu(layout.tcl_float(settings, 'm5_pitch'))
        self.m6_pitch = self.to_dbu(layout.tcl_float(settings, 'm6_pitch'))

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def fmt(self, dbu_value):
        return f"{dbu_value / self.dbu:.3f}"

    def flow_text(self, *names):
        text = ''
        for name in names:
            path = os.path.join(self.flow_dir, name)
            if not os.path.isfile(path):
                raise layout.LayoutError(f"{path} not found")
            with open(path) as handle:
                text += handle.read()
        return text

    # OUTLINE
    def outline(self):
        design = self.design
        lx, ly, ux, uy = design.layout.die
        width, height = ux - lx, uy - ly
        aspect = width / height
        target = ASPECT[self.level]
        error = abs(aspect / target - 1.0)
        self.report.item(error <= ASPECT_TOLERANCE, 'aspect_ratio', f"{aspect:.4f}",
                         f"{target}+-{ASPECT_TOLERANCE * 100:.0f}%")
        self.report.item(on_grid(width, self.m5_pitch), 'grid_width', self.fmt(width),
                         f"multiple_of_{self.fmt(self.m5_pitch)}")
        mirror = (height - self.m6_pitch // 2) % self.m6_pitch == 0
        self.report.item(mirror, 'grid_height', self.fmt(height),
                         f"{self.fmt(self.m6_pitch // 2)}_mod_{self.fmt(self.m6_pitch)}")

        cells, macros, core_area, utilization = layout.utilization(design)
        routed = any(net['wires'] for net in design.layout.nets.values())
        band = UTILIZATION if routed else UTILIZATION_PLACED
        name = 'utilization' if routed else 'utilization_placed'
        self.report.item(band[0] <= utilization <= band[1], name,
                         f"{utilization:.2f}%", f"{band[0]}-{band[1]}%", key=f"utilization_{self.level}")
        self.areas = (cells, macros, core_area)

        # the flow's own outline settings: a core sized from the netlist at 54 % and the level's aspect ratio,
        # or a die kept at the level's aspect ratio
        text = self.flow_text(f"{self.level}/floorplan.tcl")
        sized = re.search(r'partition_outline\s+([\d.]+)\s+([\d.]+)', text)
        kept = re.search(r'released_outline\s+([\d.]+)\s+([\d.]+)', text)
        if sized:
            wanted, ratio = float(sized.group(1)), float(sized.group(2))
            ok = abs(wanted - 0.54) < 1e-9 and abs(ratio - target) < 1e-9
            self.report.item(ok, 'outline_settings', f"sized_{wanted}/{ratio}", f"0.54/{target}")
        elif kept:
            die_w, die_h = float(kept.group(1)), float(kept.group(2))
            ok = abs(die_w / die_h - target) <= ASPECT_TOLERANCE * target
            self.report.item(ok, 'outline_settings', f"kept_{die_w}x{die_h}", f"aspect_{target}")
        else:
            self.report.item(False, 'outline_settings', 'missing', 'partition_outline_or_released_outline')

    # MACROS
    def macro_list(self, master):
        return sorted((n for n, c in self.design.layout.components.items() if c['master'] == master),
                      key=lambda n: self.design.layout.components[n]['x'])

    def keepouts(self):
        design = self.design
        halo = self.flow_halo()
        blocks = [n for n in design.layout.components if design.is_block(n)]
        intruders = 0
        example = '-'
        boxes = []
        for name in blocks:
            component = design.layout.components[name]
            if component['status'] not in ('FIXED', 'PLACED', 'COVER'):
                self.report.item(False, 'macro_placed', name, 'FIXED')
                continue
            lx, ly, ux, uy = design.bbox(name)
            boxes.append((lx - halo, ly - halo, ux + halo, uy + halo))
        for name, component in design.layout.components.items():
            if design.is_block(name):
                continue
            if component['x'] is None:
                intruders += 1
                example = name + '(unplaced)'
                continue
            lx, ly, ux, uy = design.bbox(name)
            for box in boxes:
                if lx < box[2] - 1e-6 and ux > box[0] + 1e-6 and ly < box[3] - 1e-6 and uy > box[1] + 1e-6:
                    intruders += 1
                    example = name
                    break
        name = 'keepout_partitions' if self.level == 'afd_top' else 'keepout_macro_halo'
        self.report.item(intruders == 0 and boxes, name, f"{intruders}_cells({example})",
                         f"0_within_{halo:.1f}um")

    def flow_halo(self):
        if self.level == 'afd_top':
            text = self.flow_text('afd_top/floorplan.tcl')
        else:
            text = self.flow_text('common/outline.tcl')
        match = re.search(r'-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)', text)
        if not match:
            raise layout.LayoutError("no tapcell halo in the flow")
        return min(float(match.group(1)), float(match.group(2)))

    def port_macros(self):
        design = self.design
        rams = self.macro_list('fakeram_256x64')
        self.report.item(len(rams) == 4, 'macro_count', len(rams), 4)
        if len(rams) != 4:
            return
        orients = [design.layout.components[n]['orient'] for n in rams]
        self.report.item(orients == ['FN', 'N', 'FN', 'N'], 'macro_orientation', ','.join(orients),
                         'FN,N,FN,N(west_to_east)')
        core = design.core()
        gaps = [core[3] - design.bbox(n)[3] for n in rams]
        worst = max(gaps)
        self.report.item(min(gaps) >= -1e-6 and worst < 0.27, 'macro_north_edge', f"{worst:.3f}um",
                         '<0.27um_below_core_top')
        self.macro_grid(rams)

    def fair_macros(self):
        design = self.design
        files = self.macro_list('fakeregfile_64x64')
        self.report.item(len(files) == 1, 'macro_count', len(files), 1)
        if len(files) != 1:
            return
        orient = design.layout.components[files[0]]['orient']
        self.report.item(orient == 'FN', 'macro_orientation', orient, 'FN(pins_east)')
        core = design.core()
        lx, ly, ux, uy = design.bbox(files[0])
        corner = max(lx - core[0], ly - core[1])
        self.report.item(corner < 1.0, 'macro_south_west', f"{corner:.3f}um", '<1.0um_from_core_corner')
        self.macro_grid(files)

    # Macro pins are horizontal M4 bars on the 0.048 um grid from the macro's
    # origin, so only the y origin decides whether they meet the M4 tracks.
    def macro_grid(self, names):
        tracks = self.track_offsets('M4', 'Y')
        off = [n for n in names if not on_grid(self.design.layout.components[n]['y'], self.m5_pitch)]
        self.report.item(bool(tracks) and not off, 'macro_grid', f"{len(off)}_off",
                         f"y_origins_on_{self.fmt(self.m5_pitch)}")

    # PINS
    def pin_sides(self):
        design = self.design
        lx, ly, ux, uy = design.layout.die
        pins = {}
        for name, pin in design.layout.pins.items():
            if pin['use'] in ('POWER', 'GROUND') or name in SUPPLY_NETS:
                continue
            if not pin['ports']:
                self.report.item(False, 'pin_placed', name, 'placed')
                continue
            sides = set()
            layers = set()
            for layer, rect in pin['ports']:
                layers.add(layer)
                if rect[1] == ly:
                    sides.add('south')
                elif rect[3] == uy:
                    sides.add('north')
                elif rect[0] == lx:
                    sides.add('west')
                elif rect[2] == ux:
                    sides.add('east')
                else:
                    sides.add('inside')
            rect = pin['ports'][0][1]
            pins[name] = {'sides': sides, 'layers': layers, 'x': (rect[0] + rect[2]) // 2,
                          'y': (rect[1] + rect[3]) // 2}
        self.pins = pins
        if not pins:
            self.report.item(False, 'pin_sides', 'no_signal_pins', '-')
            return
        return pins

    def side_rule(self, name, pins, side, layers):
        wrong = [p for p, info in pins.items() if info['sides'] != {side}]
        self.report.item(not wrong, f'pin_side_{name}', f"{len(pins) - len(wrong)}/{len(pins)}"
                         + (f"({wrong[0]})" if wrong else ''), side)
        wrong = [p for p, info in pins.items() if not info['layers'] <= set(layers)]
        self.report.item(not wrong, f'pin_layer_{name}', f"{len(pins) - len(wrong)}/{len(pins)}"
                         + (f"({wrong[0]})" if wrong else ''), '/'.join(layers))

    def select(self, pattern):
        return {p: i for p, i in self.pins.items() if re.match(pattern, p)}

    def order(self, name, west, east):
        if not west or not east:
            self.report.item(False, f'pin_order_{name}', 'empty_group', '-')
            return
        west_end = max(i['x'] for i in west.values())
        east_start = min(i['x'] for i in east.values())
        self.report.item(west_end < east_start, f'pin_order_{name}',
                         f"{self.fmt(west_end)}<{self.fmt(east_start)}", 'west_group_ends_first')

    def clock_centre(self):
        lx, ly, ux, uy = self.design.layout.die
        clock = self.pins.get('clk')
        if clock is None:
            self.report.item(False, 'pin_clk_centre', 'missing', '-')
            return
        offset = abs(clock['x'] - (lx + ux) / 2)
        limit = CLOCK_CENTRE_TOLERANCE * (ux - lx)
        self.report.item(offset <= limit, 'pin_clk_centre', f"{offset / self.dbu:.3f}um",
                         f"<={limit / self.dbu:.3f}um")

    def pin_grid(self):
        tracks = self.track_offsets('M5', 'X')
        if not tracks:
            self.report.item(False, 'pin_grid', 'no_M5_tracks', '-')
            return
        off = [p for p, info in self.pins.items() if 'M5' in info['layers']
               and not any(on_grid(info['x'], step, start) for start, step in tracks)]
        self.report.item(not off, 'pin_grid', f"{len(off)}_off" + (f"({off[0]})" if off else ''),
                         'M5_track_x')

    def track_offsets(self, layer, axis):
        return [(start, step) for a, start, count, step, layers in self.design.layout.tracks
                if a == axis and layer in layers]

    def port_pins(self):
        pins = self.pin_sides()
        if not pins:
            return
        self.side_rule('all', pins, 'south', ['M5'])
        self.order('in_before_fs_cfg', self.select(r'in_'), self.select(r'(fs_|cfg_)'))
        self.order('fs_cfg_before_out', self.select(r'(fs_|cfg_)'), self.select(r'out_'))
        self.clock_centre()
        self.pin_grid()

    def fair_pins(self):
        pins = self.pin_sides()
        if not pins:
            return
        self.side_rule('dep', self.select(r'dep'), 'north', ['M5'])
        self.side_rule('other', {p: i for p, i in pins.items() if not p.startswith('dep')}, 'south', ['M5'])
        self.order('fs_before_cfg', self.select(r'fs_'), self.select(r'cfg_'))
        self.clock_centre()
        self.pin_grid()

    def top_pins(self):
        pins = self.pin_sides()
        if not pins:
            return
        groups = [('dsc', r'dsc', 'west', ['M4', 'M6']), ('vrd', r'vrd', 'east', ['M4', 'M6']),
                  ('dep', r'dep', 'north', ['M5', 'M7']),
                  ('south', r'(reg_|clk$|mgmt_clk$|rst_n$|mgmt_rst_n$|scan_)', 'south', ['M5', 'M7'])]
        covered = set()
        for name, pattern, side, layers in groups:
            group = self.select(pattern)
            covered |= set(group)
            if not group:
                self.report.item(False, f'pin_side_{name}', 'no_pins', side)
                continue
            self.side_rule(name, group, side, layers)
        stray = sorted(set(pins) - covered)
        self.report.item(not stray, 'pin_groups', f"{len(stray)}_unassigned" + (f"({stray[0]})" if stray else ''), 0)

        # bands: spine on the west and east edges, channels on the north and south edges
        boxes = self.partition_boxes()
        if boxes is None:
            return
        south_top = max(boxes['u_port2'][3], boxes['u_port3'][3])
        north_bottom = min(boxes['u_port0'][1], boxes['u_port1'][1])
        channel = (boxes['u_port0'][2], boxes['u_port1'][0])
        outside = [p for p, i in {**self.select('dsc'), **self.select('vrd')}.items()
                   if not south_top < i['y'] < north_bottom]
        self.report.item(not outside, 'pin_band_spine', f"{len(outside)}_outside",
                         f"{self.fmt(south_top)}-{self.fmt(north_bottom)}")
        outside = [p for p, i in pins.items() if ('north' in i['sides'] or 'south' in i['sides'])
                   and not channel[0] < i['x'] < channel[1]]
        self.report.item(not outside, 'pin_band_channel', f"{len(outside)}_outside",
                         f"{self.fmt(channel[0])}-{self.fmt(channel[1])}")

    # TOP FLOORPLAN
    def partition_boxes(self):
        components = self.design.layout.components
        names = ['u_port0', 'u_port1', 'u_port2', 'u_port3', 'u_fair']
        missing = [n for n in names if n not in components or components[n]['x'] is None]
        if missing:
            self.report.item(False, 'partitions', f"missing_{missing[0]}", ','.join(names))
            return None
        boxes = {}
        for name in names:
            component = components[name]
            master = self.design.lef.macros[component['master']]
            width, height = self.to_dbu(master['width']), self.to_dbu(master['height'])
            boxes[name] = (component['x'], component['y'], component['x'] + width, component['y'] + height)
        return boxes

    def top_floorplan(self):
        components = self.design.layout.components
        boxes = self.partition_boxes()
        if boxes is None:
            return
        wanted = {'u_port0': 'N', 'u_port1': 'N', 'u_port2': 'FS', 'u_port3': 'FS', 'u_fair': 'N'}
        got = {n: components[n]['orient'] for n in wanted}
        self.report.item(got == wanted, 'partition_orientation',
                         ','.join(f"{n}:{o}" for n, o in got.items()), 'north_R0(N),south_MX(FS),fair_R0')
        masters = {n: components[n]['master'] for n in wanted}
        self.report.item(all(masters[f'u_port{i}'] == 'afd_port' for i in range(4))
                         and masters['u_fair'] == 'afd_fair', 'partition_masters',
                         ','.join(masters.values()), 'afd_port,afd_fair')

        # the partitions' views against their own layouts
        stale = []
        for block in ('afd_port', 'afd_fair'):
            with open(level_def(block, self.build_dir)) as handle:
                match = re.search(r'DIEAREA \( 0 0 \) \( (\d+) (\d+) \)', handle.read(200000))
            master = self.design.lef.macros[block]
            if not match or (int(match.group(1)), int(match.group(2))) != \
                    (self.to_dbu(master['width']), self.to_dbu(master['height'])):
                stale.append(block)
        self.report.item(not stale, 'partition_views_current', f"{len(stale)}_stale"
                         + (f"({','.join(stale)})" if stale else ''), 'view_size=layout_die')

        # grid
        off = []
        for name, box in boxes.items():
            if not on_grid(box[2] - box[0], self.m5_pitch):
                off.append(f"{name}.width")
            if not on_grid(box[0], self.m5_pitch):
                off.append(f"{name}.x")
            if got[name] == 'FS':
                if (box[3] - self.m6_pitch // 2) % self.m6_pitch:
                    off.append(f"{name}.y+height")
            elif not on_grid(box[1], self.m6_pitch):
                off.append(f"{name}.y")
        self.report.item(not off, 'grid_partitions', f"{len(off)}_off" + (f"({off[0]})" if off else ''),
                         'width,x%0.048;R0_y%0.064;MX_y+h=0.032%0.064')
        port_width = boxes['u_port0'][2] - boxes['u_port0'][0]
        east_x = port_width + self.to_dbu(CHANNEL_MAX)
        self.report.item(boxes['u_port1'][0] == east_x and boxes['u_port3'][0] == east_x,
                         'grid_east_column', f"{self.fmt(boxes['u_port1'][0])}/{self.fmt(boxes['u_port3'][0])}",
                         self.fmt(east_x))

        # channels
        channels = {
            'north_columns': boxes['u_port1'][0] - boxes['u_port0'][2],
            'south_columns': boxes['u_port3'][0] - boxes['u_port2'][2],
            'spine_south': boxes['u_fair'][1] - max(boxes['u_port2'][3], boxes['u_port3'][3]),
            'spine_north': min(boxes['u_port0'][1], boxes['u_port1'][1]) - boxes['u_fair'][3],
        }
        for name, gap in channels.items():
            self.report.item(0 < gap <= self.to_dbu(CHANNEL_MAX), f'channel_{name}', f"{self.fmt(gap)}um",
                             f"0<x<={CHANNEL_MAX}um")
        self.channels = {n: g / self.dbu for n, g in channels.items()}

        # reserved M6 tracks of each copy on this level's M6 grid
        tracks = self.track_offsets('M6', 'Y')
        height = (boxes['u_port0'][3] - boxes['u_port0'][1]) / self.dbu
        count = int(self.settings.eval(f'm6_track_count {height}'))
        off = 0
        total = 0
        for name in ('u_port0', 'u_port1', 'u_port2', 'u_port3'):
            for index in range(count):
                if self.settings.eval(f'm6_track_reserved {index}') != '1':
                    continue
                local = self.to_dbu(float(self.settings.eval(f'm6_track_y {index}')))
                box = boxes[name]
                y = box[3] - local if got[name] == 'FS' else box[1] + local
                total += 1
                if not any(on_grid(y, step, start) for start, step in tracks):
                    off += 1
        self.report.item(total > 0 and off == 0, 'm6_reserved_on_top_grid', f"{off}/{total}_off", 0)

    # ROUTING LAYERS
    def routing(self):
        top = TOP_LAYER[self.level]
        order = self.design.lef.layers
        limit = order.index(top)
        text = ''
        for path in sorted(glob.glob(os.path.join(self.flow_dir, self.level, '*.tcl'))):
            with open(path) as handle:
                text += handle.read()
        settings = re.findall(r'set_routing_layers\s+(.*)', text)
        if not settings:
            self.report.item(False, 'routing_layer_settings', 'none', f"<={top}")
        for line in settings:
            highest = [m for m in re.findall(r'M\d+', line)]
            worst = max(highest, key=order.index) if highest else 'none'
            self.report.item(highest and order.index(worst) <= limit, 'routing_layer_settings',
                             worst, f"<={top}")

        # routed wires, once there are any
        wires = 0
        above = 0
        example = '-'
        for name, net in self.design.layout.nets.items():
            if net['use'] in ('POWER', 'GROUND'):
                continue
            for layer, points in net['wires']:
                wires += 1
                layers = [layer]
                if layer.startswith('VIA:'):
                    via = layer[4:]
                    layers = self.design.layout.vias.get(via) or self.design.lef.vias.get(via)
                    if layers is None:
                        raise layout.LayoutError(f"via {via} of net {name} is not defined")
                for used in layers:
                    if used in order and order.index(used) > limit:
                        above += 1
                        example = f"{name}:{used}"
        if wires:
            self.report.item(above == 0, 'routing_layers_used', f"{above}_above({example})", f"<={top}")
        else:
            print(f"INFO routing_layers_used no_routed_wires placed_database")

        if self.level != 'afd_top':
            self.reserved_tracks()

    def reserved_tracks(self):
        design = self.design
        lx, ly, ux, uy = design.layout.die
        height = (uy - ly) / self.dbu
        count = int(self.settings.eval(f'm6_track_count {height}'))
        wanted = set()
        reserved = set()
        for index in range(count):
            y = self.to_dbu(float(self.settings.eval(f'm6_track_y {index}')))
            if self.settings.eval(f'm6_track_reserved {index}') == '1':
                reserved.add(y)
            else:
                wanted.add(y)
        present = set()
        for axis, start, number, step, layers in design.layout.tracks:
            if axis == 'Y' and 'M6' in layers:
                present.update(start + i * step for i in range(number))
        present = {y for y in present if ly <= y <= uy}
        taken = present & reserved
        missing = wanted - present
        self.report.item(bool(present) and not taken and not missing, 'm6_tracks_reserved',
                         f"{len(taken)}_reserved_as_tracks,{len(missing)}_free_missing",
                         f"{len(reserved)}_reserved_left_free")

        # routed M6 wires off the reserved tracks
        half = self.to_dbu(0.016)
        on = 0
        example = '-'
        for name, net in design.layout.nets.items():
            if net['use'] in ('POWER', 'GROUND'):
                continue
            for layer, points in net['wires']:
                if layer != 'M6':
                    continue
                for y in {p[1] for p in points}:
                    if any(abs(y - r) < half for r in reserved):
                        on += 1
                        example = name
        if any(net['wires'] for net in design.layout.nets.values()):
            self.report.item(on == 0, 'm6_reserved_unused', f"{on}_wires({example})", 0)

    # SCAN
    def trace_clock(self, net, seen=None):
        design = self.design
        seen = seen or set()
        while net is not None:
            if net in seen:
                return 'loop'
            seen.add(net)
            drivers = design.driver(net)
            if len(drivers) != 1:
                return f'undriven:{net}' if not drivers else f'multiple:{net}'
            driver = drivers[0]
            if driver[0] == 'port':
                return driver[1]
            inst, pin = driver[1], driver[2]
            master = design.layout.components[inst]['master']
            if layout.PASS_THROUGH.match(master):
                net = design.net_of(inst, 'A')
            elif master.startswith('ICG'):
                net = design.net_of(inst, 'CLK')
            elif design.is_block(inst):
                return f'{inst}/{pin}'
            else:
                return f'logic:{inst}'
        return 'unconnected'

    def clock_domain(self, inst):
        return self.trace_clock(self.design.net_of(inst, 'CLK'))

    def chains(self):
        design = self.design
        components = design.layout.components
        flops = {n for n, c in components.items() if FLOP.match(c['master'])}
        scan = {n for n in flops if SCAN_FLOP.match(components[n]['master'])}
        plain = flops - scan
        resets = {n for n in flops if RESET_SYNC.search(n)}
        segments = {}
        segment_length = {}
        if self.level == 'afd_top':
            for block in ('afd_port', 'afd_fair'):
                lengths = partition_chain_lengths(block, self.build_dir, self.flow_dir)
                segment_length[block] = lengths
        expected = CHAINS[self.level]
        scan_in = [p for p in design.layout.pins if re.fullmatch(r'scan_in\[\d+\]', p)]
        self.chain_domains = {}
        self.report.item(len(scan_in) == expected and expected > 0, 'scan_ports', len(scan_in), expected)

        # scan enable on every scan flop
        loose = [n for n in scan if self.trace_clock(design.net_of(n, 'SE')) != 'scan_en']
        self.report.item(scan and not loose, 'scan_enable', f"{len(scan) - len(loose)}/{len(scan)}"
                         + (f"({loose[0]})" if loose else ''), 'all_from_scan_en')

        plain_left = sorted(plain - resets)
        self.report.item(not plain_left, 'scan_flops', f"{len(plain_left)}_plain"
                         + (f"({plain_left[0]})" if plain_left else ''), '0_besides_reset_synchronizers')

        on_chain = {}
        lengths = []
        problems = []
        segment_use = {}
        domain_problems = []
        sync_ends = []
        for index in range(expected):
            out_name = f'scan_out[{index}]'
            if out_name not in design.layout.pins:
                problems.append(f'{out_name}_missing')
                lengths.append(0)
                continue
            net = design.layout.pins[out_name]['net']
            elements = []
            seen = set()
            start = None
            while True:
                if net is None or net in seen:
                    problems.append(f'chain{index}_broken')
                    break
                seen.add(net)
                drivers = design.driver(net)
                if len(drivers) != 1:
                    problems.append(f'chain{index}_net_{net}_has_{len(drivers)}_drivers')
                    break
                driver = drivers[0]
                if driver[0] == 'port':
                    start = driver[1]
                    break
                inst, pin = driver[1], driver[2]
                master = components[inst]['master']
                if SCAN_FLOP.match(master):
                    elements.append(('flop', inst))
                    net = design.net_of(inst, 'SI')
                elif layout.PASS_THROUGH.match(master):
                    net = design.net_of(inst, 'A')
                elif master in ('afd_port', 'afd_fair') and re.fullmatch(r'scan_out\[\d+\]', pin):
                    elements.append(('segment', inst, pin))
                    net = design.net_of(inst, 'scan_in' + pin[8:])
                else:
                    problems.append(f'chain{index}_ends_on_{master}')
                    break
            if start is not None and start != f'scan_in[{index}]':
                problems.append(f'chain{index}_starts_at_{start}')
            elif start is None and not problems:
                problems.append(f'chain{index}_no_start')
            length = 0
            domains = set()
            for element in elements:
                if element[0] == 'flop':
                    on_chain[element[1]] = on_chain.get(element[1], 0) + 1
                    length += 1
                    domains.add(self.clock_domain(element[1]))
                else:
                    inst, pin = element[1], element[2]
                    key = (inst, pin)
                    segment_use[key] = segment_use.get(key, 0) + 1
                    block = components[inst]['master']
                    chain = int(pin[9:-1])
                    block_lengths = segment_length.get(block, [])
                    length += block_lengths[chain] if chain < len(block_lengths) else 0
                    domains.add(self.trace_clock(design.net_of(inst, 'clk')))
            lengths.append(length)
            if len(domains) > 1:
                domain_problems.append(f"chain{index}:{'+'.join(sorted(domains))}")
            elif domains and not (next(iter(domains)) in ('clk', 'mgmt_clk')):
                domain_problems.append(f"chain{index}:{next(iter(domains))}")
            if elements and elements[0][0] == 'flop' and SYNC_FIRST.search(elements[0][1]):
                sync_ends.append(f"chain{index}")
            self.chain_domains[index] = domains

        self.report.item(not problems, 'scan_chains_connected', f"{expected - len({p.split('_')[0] for p in problems})}/{expected}"
                         + (f"({problems[0]})" if problems else ''), 'scan_in[i]_to_scan_out[i]')
        missing = sorted(scan - set(on_chain))
        twice = sorted(n for n, c in on_chain.items() if c > 1)
        self.report.item(scan and not missing and not twice, 'scan_every_flop_once',
                         f"{len(scan) - len(missing)}/{len(scan)}_on,{len(twice)}_twice", 'all_once')
        resets_on = sorted(set(on_chain) & resets)
        self.report.item(not resets_on, 'scan_reset_synchronizers_off', f"{len(resets_on)}_on_chains", 0)
        if self.level == 'afd_top':
            blocks = [(n, c['master']) for n, c in components.items() if c['master'] in ('afd_port', 'afd_fair')]
            wanted = {(n, f'scan_out[{i}]') for n, m in blocks for i in range(CHAINS[m])}
            unused = sorted(wanted - set(segment_use))
            reused = sorted(k for k, c in segment_use.items() if c > 1)
            self.report.item(not unused and not reused, 'scan_partition_segments',
                             f"{len(wanted) - len(unused)}/{len(wanted)}_used,{len(reused)}_twice", 'all_once')
            longest = max(lengths) if lengths else 0
            self.report.item(0 < longest <= TOP_CHAIN_MAX, 'scan_chain_length', longest, f"<={TOP_CHAIN_MAX}")
            mgmt = [i for i, d in self.chain_domains.items() if d == {'mgmt_clk'}]
            self.report.item(len(mgmt) >= 1, 'scan_management_chain', len(mgmt), '>=1')
        else:
            print(f"INFO scan_chain_lengths {','.join(str(n) for n in lengths)}")
        traced = sum(1 for i in self.chain_domains.values() if i)
        self.report.item(traced == expected and not domain_problems, 'scan_clock_domains',
                         f"{traced}/{expected}_traced,{len(domain_problems)}_mixed"
                         + (f"({domain_problems[0]})" if domain_problems else ''), 'one_domain_a_chain')
        self.report.item(traced == expected and not sync_ends, 'scan_sync_first_stage_not_last',
                         f"{len(sync_ends)}/{traced}_chains", 0)
        self.chain_lengths = lengths


def partition_chain_lengths(block, build_dir, flow_dir):
    path = level_def(block, build_dir)
    design = layout.Design(path, layout.kit_lefs(block, build_dir))
    settings = layout.flow_tcl(flow_dir)
    report = layout.Report()
    checker = Checker(block, design, settings, flow_dir, build_dir, report)
    with contextlib.redirect_stdout(io.StringIO()):
        checker.chains()
    return checker.chain_lengths


def level_def(level, build_dir):
    for stage in ('final', 'route', 'place'):
        path = os.path.join(build_dir, level, f'{stage}.def')
        if os.path.isfile(path):
            return path
    return os.path.join(build_dir, level, 'place.def')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level', choices=['afd_port', 'afd_fair', 'afd_top'])
    parser.add_argument('--def', dest='def_path')
    parser.add_argument('--build', default='build')
    parser.add_argument('--flow', default='flow')
    parser.add_argument('--lef', action='append', default=None)
    args = parser.parse_args()
    report = layout.Report()
    def_path = args.def_path or level_def(args.level, args.build)
    print(f"INFO def {def_path}")
    try:
        lefs = args.lef or layout.kit_lefs(args.level, args.build)
        design = layout.Design(def_path, lefs)
        if design.layout.design != args.level:
            raise layout.LayoutError(f"the DEF holds {design.layout.design}, not {args.level}")
        settings = layout.flow_tcl(args.flow)
        checker = Checker(args.level, design, settings, args.flow, args.build, report)
        if args.level == 'afd_top':
            checker.top_floorplan()
            checker.keepouts()
            checker.top_pins()
        else:
            checker.outline()
            if args.level == 'afd_port':
                checker.port_macros()
                checker.port_pins()
            else:
                checker.fair_macros()
                checker.fair_pins()
            checker.keepouts()
        checker.chains()
        checker.routing()
    except (layout.LayoutError, layout.tkinter.TclError, OSError, ValueError, KeyError, IndexError) as error:
        report.item(False, 'check_floorplan', 'cannot_run', str(error).replace(' ', '_'))
    sys.exit(report.finish())


if __name__ == '__main__':
    main()
