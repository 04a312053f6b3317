#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import glob
import os
import re
import sys

# TARGETS
# Die width over height: the base's 1.5:1 within 1%, unless --aspect gives
# the range.
ASPECT_RANGE = (1.485, 1.515)
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 70.0
MACRO_ORIENTATIONS = {'N', 'FN'}
CHANNEL_MIN = 8.0
PIN_SIDES = [
    (re.compile(r'^(smp_|fe_)'), 'west'),
    (re.compile(r'^(cand_|clk$|rst_n$)'), 'north'),
    (re.compile(r'^res_'), 'east'),
    (re.compile(r'^scan_'), 'south'),
]
SIGNAL_LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
SUPPLY_LAYERS = {'M1', 'M2', 'M5', 'M6', 'M8', 'M9'}
SUPPLY_PIN_LAYER = 'M9'
SCAN_CELL = re.compile(r'^SDFH')
THROUGH_CELL = re.compile(r'^(BUF|HB|INV|CKINV)')
CLOCK_GATE = re.compile(r'^ICG')
FIRST_STAGE = re.compile(r'sync[^.]*\.stage1')
SLVT_MAX = 35.0
VT = re.compile(r'_ASAP7_75t_(SL|L|R)$')


class Failures:
    def __init__(self):
        self.items = []

    def check(self, passed, text):
        print(('pass  ' if passed else 'FAIL  ') + text)
        if not passed:
            self.items.append(text)


# SETTINGS
# A settings file may include another first, whose values it overrides.
def read_settings(path):
    settings = {}
    for line in open(path):
        include = re.match(r'^include\s+(\S+)\s*$', line)
        if include:
            settings.update(read_settings(include.group(1)))
            continue
        match = re.match(r'^([A-Z0-9_]+)\s*=\s*(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# LEF
def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'size': (0.0, 0.0), 'pins': {}, 'block': False}
            elif name is None:
                continue
            elif words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'CLASS' and words[1] == 'BLOCK':
                masters[name]['block'] = True
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None:
                masters[name]['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(';'):
            yield ' '.join(text).split()
            text = []


def read_def(path):
    design = {'rows': [], 'components': {}, 'pins': {}, 'nets': {}, 'special': collections.Counter(),
              'via_pads': collections.Counter(),
              'supply_pins': set()}
    section = None
    lines = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == 'UNITS':
                design['dbu'] = int(words[3])
            elif words[0] == 'DIEAREA':
                design['die'] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == 'ROW':
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design['rows'].append((x, y, x + count * step, words[2]))
            elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                section = words[0]
                lines = []
        elif words[0] == 'END' and len(words) > 1 and words[1] == section:
            parse_section(design, section, lines)
            section = None
        else:
            lines.append(line)
    return design


def parse_section(design, section, lines):
    for words in statements(lines):
        if words[0] != '-':
            continue
        name = words[1].replace('\\', '')
        if section == 'COMPONENTS':
            entry = {'master': words[2], 'status': None, 'location': None, 'orient': None}
            for status in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                if status in words:
                    at = words.index(status)
                    entry['status'] = status
                    entry['location'] = (int(words[at + 2]), int(words[at + 3]))
                    entry['orient'] = words[at + 5]
            design['components'][name] = entry
        elif section == 'PINS':
            entry = {'layers': set(), 'location': None, 'use': 'SIGNAL', 'rects': []}
            for index, word in enumerate(words):
                if word == 'LAYER':
                    entry['layers'].add(words[index + 1])
                    entry['rects'].append([int(words[index + k]) for k in (3, 4, 7, 8)])
                elif word in ('PLACED', 'FIXED'):
                    entry['location'] = (int(words[index + 2]), int(words[index + 3]))
                elif word == 'USE':
                    entry['use'] = words[index + 1]
            design['pins'][name] = entry
        elif section == 'NETS':
            connections = []
            index = 2
            while index < len(words) and words[index] == '(':
                connections.append((words[index + 1].replace('\\', ''), words[index + 2]))
                index += 4
            design['nets'][name] = connections
        elif section == 'SPECIALNETS':
            index = 2
            while index < len(words) and words[index] == '(':
                design['supply_pins'].add((words[index + 1].replace('\\', ''), words[index + 2], name))
                index += 4
            # A segment with two points or more is a wire; one point and a via name is a via.
            # Fill patches under 1 um are the M7 pads of the M6 to M8 via stacks, not straps.
            starts = [index for index, word in enumerate(words) if word in ('ROUTED', 'NEW', 'FIXED', 'COVER')]
            for begin, end in zip(starts, starts[1:] + [len(words)]):
                segment = words[begin:end]
                if len(segment) > 1 and segment.count('(') >= 2:
                    if 'DRCFILL' in segment and fill_length(segment) < design['dbu']:
                        design['via_pads'][(name, segment[1])] += 1
                        continue
                    design['special'][(name, segment[1])] += 1


def fill_length(segment):
    points = []
    index = 0
    while index < len(segment):
        if segment[index] == '(':
            x, y = segment[index + 1], segment[index + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
            index += 3
        index += 1
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(max(xs) - min(xs), max(ys) - min(ys))


# GEOMETRY
def component_box(component, masters, dbu):
    width, height = masters[component['master']]['size']
    x, y = component['location']
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design):
    xs = [row[0] for row in design['rows']] + [row[2] for row in design['rows']]
    ys = [row[1] for row in design['rows']]
    return (min(xs), min(ys), max(xs), max(ys) + 270)


def utilization(design, masters):
    dbu = design['dbu']
    core = core_box(design)
    area = 0.0
    for component in design['components'].values():
        width, height = masters[component['master']]['size']
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    return 100.0 * area / core_area


# CHECKS
def check_outline(failures, design, settings, aspect_range, die_max):
    dbu = design['dbu']
    x0, y0, x1, y1 = design['die']
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = width / height
    low, high = aspect_range
    target = float(settings.get('ASPECT_RATIO', 0))
    failures.check(low <= target <= high, f'settings aspect ratio {target} ({low} to {high})')
    failures.check(low <= aspect <= high,
                   f'outline {width:.3f} x {height:.3f} um, width over height {aspect:.3f} ({low} to {high})')
    if die_max is not None:
        failures.check(width * height <= die_max, f'die {width * height:,.0f} um2 (at most {die_max:,.0f} um2)')
    core_width = settings.get('CORE_WIDTH', '')
    core_height = settings.get('CORE_HEIGHT', '')
    if core_width and core_height:
        margin = 2 * float(settings.get('CORE_MARGIN', 0))
        fixed = (float(core_width) + margin, float(core_height) + margin)
        failures.check(abs(width - fixed[0]) < 0.001 and abs(height - fixed[1]) < 0.001,
                       f'die {fixed[0]:.3f} x {fixed[1]:.3f} um, as the settings fix it')
    else:
        failures.check(False, 'settings fix the outline (CORE_WIDTH, CORE_HEIGHT)')


def check_utilization(failures, start, placed, settings, masters):
    target = float(settings.get('CORE_UTILIZATION', 0))
    failures.check(target == 52, f'settings starting utilization {target:.0f} % (target 52 %)')
    if start is not None:
        value = utilization(start, masters)
        failures.check(abs(value - 52) <= UTILIZATION_TOLERANCE, f'starting utilization {value:.1f} %')
    value = utilization(placed, masters)
    failures.check(value <= PLACED_UTILIZATION_MAX, f'placed utilization {value:.1f} % (at most {PLACED_UTILIZATION_MAX:.0f} %)')


def check_threshold_mix(failures, design):
    counts = collections.Counter()
    for component in design['components'].values():
        match = VT.search(component['master'])
        if match and not component['master'].startswith('TAPCELL'):
            counts[match.group(1)] += 1
    total = max(sum(counts.values()), 1)
    share = 100.0 * counts['SL'] / total
    failures.check(share <= SLVT_MAX, f'SLVT {share:.1f} % of {total} placed cells (at most {SLVT_MAX:.0f} %), '
                   f'LVT {100.0 * counts["L"] / total:.1f} %, RVT {100.0 * counts["R"] / total:.1f} %')


def check_macros(failures, design, settings, masters):
    dbu = design['dbu']
    halo = round(float(settings.get('MACRO_HALO', 0)) * dbu)
    failures.check(halo > 0, f'settings macro halo {halo / dbu:.2f} um')
    macros = {name: c for name, c in design['components'].items() if masters[c['master']]['block']}
    failures.check(len(macros) == 19, f'{len(macros)} macros (19 planned)')
    bad = [f'{name} {c["orient"]}' for name, c in macros.items() if c['orient'] not in MACRO_ORIENTATIONS]
    failures.check(not bad, 'macro orientations R0 or MY' + (f': {bad[:4]}' if bad else ''))
    unfixed = [name for name, c in macros.items() if c['status'] not in ('FIXED', 'FIRM')]
    failures.check(not unfixed, 'macros fixed' + (f': {unfixed[:4]}' if unfixed else ''))
    core = core_box(design)
    outside = []
    keepouts = []
    for name, component in macros.items():
        box = component_box(component, masters, dbu)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(name)
        keepouts.append((name, (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)))
    failures.check(not outside, 'macros inside the core' + (f': {outside[:4]}' if outside else ''))

    # The pins are on the macro's left edge, which MY turns to the east.
    boxes = {name: component_box(c, masters, dbu) for name, c in macros.items()}
    channel = round(CHANNEL_MIN * dbu)
    blocked = []
    for name, component in macros.items():
        box = boxes[name]
        if component['orient'] == 'FN':
            front = (box[2], box[1], box[2] + channel, box[3])
        else:
            front = (box[0] - channel, box[1], box[0], box[3])
        if front[0] < core[0] or front[2] > core[2]:
            blocked.append(f'{name} faces the core edge')
        blocked += [f'{name} faces {other}' for other, other_box in boxes.items()
                    if other != name and overlaps(front, other_box)]
    failures.check(not blocked, f'every macro pin edge faces a channel of {CHANNEL_MIN:.0f} um or more'
                   + (f': {blocked[:3]}' if blocked else ''))

    rows_in = [name for name, keepout in keepouts
               for row in design['rows'] if overlaps(keepout, (row[0], row[1], row[2], row[1] + 270))]
    failures.check(not rows_in, 'no row inside a macro keep-out' + (f': {sorted(set(rows_in))[:4]}' if rows_in else ''))
    cells_in = []
    grid = collections.defaultdict(list)
    for name, keepout in keepouts:
        for gx in range(keepout[0] // 20000, keepout[2] // 20000 + 1):
            for gy in range(keepout[1] // 20000, keepout[3] // 20000 + 1):
                grid[(gx, gy)].append((name, keepout))
    for name, component in design['components'].items():
        if name in macros or component['location'] is None:
            continue
        box = component_box(component, masters, dbu)
        for macro, keepout in grid.get((box[0] // 20000, box[1] // 20000), []):
            if overlaps(box, keepout):
                cells_in.append(f'{name} at {macro}')
    failures.check(not cells_in, 'no cell inside a macro keep-out' + (f': {cells_in[:4]}' if cells_in else ''))


def pin_side(pin, die):
    x, y = pin['location']
    rects = pin['rects'] or [[0, 0, 0, 0]]
    x0 = x + min(rect[0] for rect in rects)
    y0 = y + min(rect[1] for rect in rects)
    x1 = x + max(rect[2] for rect in rects)
    y1 = y + max(rect[3] for rect in rects)
    if x0 <= die[0]:
        return 'west'
    if x1 >= die[2]:
        return 'east'
    if y0 <= die[1]:
        return 'south'
    if y1 >= die[3]:
        return 'north'
    return 'inside'


def check_pins(failures, design, settings):
    misplaced = []
    layers = []
    unplaced = []
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['location'] is None:
            unplaced.append(name)
            continue
        expected = next((side for pattern, side in PIN_SIDES if pattern.search(name)), None)
        side = pin_side(pin, design['die'])
        if expected is None or side != expected:
            misplaced.append(f'{name} {side} (expected {expected})')
        if not pin['layers'] <= set(SIGNAL_LAYERS):
            layers.append(f'{name} {sorted(pin["layers"])}')
    failures.check(not unplaced, 'every signal pin placed' + (f': {unplaced[:4]}' if unplaced else ''))
    failures.check(not misplaced, 'pin sides: smp_, fe_ west; cand_, clk, rst_n north; res_ east; scan_ south'
                   + (f': {misplaced[:4]}' if misplaced else ''))
    failures.check(not layers, 'signal pins on M2 to M7' + (f': {layers[:4]}' if layers else ''))
    supply = {name: pin for name, pin in design['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    uses = {pin['use'] for pin in supply.values()}
    failures.check(uses == {'POWER', 'GROUND'}, f'supply pins for power and ground ({", ".join(sorted(supply))})')
    wrong = [name for name, pin in supply.items() if pin['layers'] != {SUPPLY_PIN_LAYER}]
    failures.check(not wrong, f'supply pins on {SUPPLY_PIN_LAYER} only' + (f': {wrong}' if wrong else ''))


# Each edge must hold its pins in the order of the file (edge, order, pin),
# counted south to north on the west and east edges and west to east on the
# north and south edges.
def check_pin_order(failures, design, path):
    listed = collections.defaultdict(list)
    with open(path) as handle:
        rows = [line.rstrip('\n').split(',') for line in handle if line.strip() and not line.startswith('#')]
    if not rows or rows[0][:3] != ['edge', 'order', 'pin']:
        failures.check(False, f'pin order file {path} starts with edge,order,pin')
        return
    for fields in rows[1:]:
        listed[fields[0]].append((int(fields[1]), fields[2]))
    placed = collections.defaultdict(list)
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND') or pin['location'] is None:
            continue
        side = pin_side(pin, design['die'])
        x, y = pin['location']
        placed[side].append((y if side in ('west', 'east') else x, name))
    wrong = []
    for edge in ('west', 'north', 'east', 'south'):
        want = [name for _, name in sorted(listed[edge])]
        have = [name for _, name in sorted(placed[edge])]
        if want != have:
            first = next((i for i, pair in enumerate(zip(want, have)) if pair[0] != pair[1]), min(len(want), len(have)))
            wrong.append(f'{edge} differs at position {first + 1} ({len(want)} listed, {len(have)} placed)')
    failures.check(not wrong, f'pin order on each edge as in {os.path.basename(path)}' + (f': {wrong}' if wrong else ''))


def check_layers(failures, design, settings, masters):
    low = settings.get('MIN_ROUTING_LAYER')
    high = settings.get('MAX_ROUTING_LAYER')
    failures.check(low == 'M2' and high == 'M7', f'settings signal routing layers {low} to {high} (M2 to M7)')
    layers = {layer for (net, layer) in design['special']}
    failures.check('M7' not in layers, 'no supply wire on M7')
    missing = SUPPLY_LAYERS - layers
    failures.check(not missing, 'supply wires on M1, M2, M5, M6, M8 and M9' + (f': {sorted(missing)} missing' if missing else ''))
    open_pins = []
    for name, component in design['components'].items():
        for pin in ('VDD', 'VSS'):
            listed = (name, pin, pin) in design['supply_pins'] or ('*', pin, pin) in design['supply_pins']
            if pin in masters[component['master']]['pins'] and not listed:
                open_pins.append(f'{name}/{pin}')
    failures.check(not open_pins, 'every supply pin on VDD or VSS' + (f': {len(open_pins)} open, {open_pins[:3]}' if open_pins else ''))
    extra = layers - SUPPLY_LAYERS - {'M3', 'M4'}
    failures.check(not extra, 'no supply wire beyond the grid layers' + (f': {sorted(extra)}' if extra else ''))


# SCAN
class Netlist:
    def __init__(self, design, masters):
        self.components = design['components']
        self.masters = masters
        self.net_of = {}
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        self.ports = collections.defaultdict(list)
        for net, connections in design['nets'].items():
            for inst, pin in connections:
                if inst == 'PIN':
                    self.ports[net].append(pin)
                    self.net_of[('PIN', pin)] = net
                    continue
                self.net_of[(inst, pin)] = net
                master = self.components[inst]['master']
                if masters[master]['pins'].get(pin) == 'OUTPUT':
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst]['master']

    def clock_root(self, inst):
        net = self.net_of.get((inst, 'CLK'))
        for _ in range(64):
            if net is None:
                return None
            if self.ports.get(net):
                return self.ports[net][0]
            driver = self.driver.get(net)
            if driver is None:
                return None
            master = self.master(driver[0])
            if CLOCK_GATE.match(master):
                net = self.net_of.get((driver[0], 'CLK'))
            elif THROUGH_CELL.match(master):
                net = self.net_of.get((driver[0], 'A'))
            else:
                return None
        return None

    def reach(self, net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        scan_inputs = []
        ports = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            ports.extend(self.ports.get(current, []))
            for inst, pin in self.sinks[current]:
                master = self.master(inst)
                if SCAN_CELL.match(master) and pin == 'SI':
                    scan_inputs.append(inst)
                elif THROUGH_CELL.match(master) and pin == 'A':
                    queue.append(self.net_of.get((inst, 'Y')))
        return scan_inputs, ports


def check_scan(failures, design, settings, masters):
    netlist = Netlist(design, masters)
    flops = [name for name, c in design['components'].items() if SCAN_CELL.match(c['master'])]
    plain = [name for name, c in design['components'].items()
             if re.match(r'^(DFF|DHL|DLL|ASYNC)', c['master'])]
    failures.check(not plain, f'{len(flops)} scan flip-flops, no plain ones' + (f': {plain[:4]}' if plain else ''))
    expected = 1 + int(settings.get('SCAN_CHAINS_CORE', 0))
    failures.check(expected == 8, f'settings: {expected} chains (8 planned)')

    stitched = set()
    chains = []
    for index in range(expected):
        port = f'scan_in[{index}]'
        net = netlist.net_of.get(('PIN', port))
        chain = []
        end = None
        problem = None
        while net is not None:
            scan_inputs, ports = netlist.reach(net)
            if len(scan_inputs) > 1:
                problem = f'a fork into {len(scan_inputs)} scan inputs'
                break
            if not scan_inputs:
                end = ports
                break
            flop = scan_inputs[0]
            if flop in stitched:
                problem = f'{flop} twice'
                break
            stitched.add(flop)
            chain.append(flop)
            net = netlist.net_of.get((flop, 'QN'))
        domains = {netlist.clock_root(flop) for flop in chain}
        last = chain[-1] if chain else None
        chains.append(chain)
        text = f'chain {index}: {len(chain)} flip-flops on {sorted(d or "?" for d in domains)}'
        failures.check(problem is None and chain and end is not None and f'scan_out[{index}]' in end,
                       text + f', {port} to scan_out[{index}]' + (f' ({problem})' if problem else ''))
        want = 'fe_clk' if index == 0 else 'clk'
        failures.check(domains == {want}, f'chain {index} in one domain, {want}')
        failures.check(last is not None and not FIRST_STAGE.search(last),
                       f'chain {index} ends on {last}, not on a synchronizer first stage')
    left = sorted(set(flops) - stitched)
    failures.check(not left, 'every scan flip-flop on a chain' + (f': {len(left)} left, {left[:3]}' if left else ''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef-dir', required=True)
    parser.add_argument('--floorplan', help='DEF written at the floorplan, for the starting utilization')
    parser.add_argument('--placed', required=True)
    parser.add_argument('--aspect', nargs=2, type=float, default=ASPECT_RANGE, metavar=('MIN', 'MAX'),
                        help='range of the die width over its height')
    parser.add_argument('--die-max', type=float, help='largest die area (um2)')
    parser.add_argument('--pin-order', help='pin order file that every edge must keep')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, '*.lef'))))
    placed = read_def(args.placed)
    start = read_def(args.floorplan) if args.floorplan else None

    failures = Failures()
    check_outline(failures, placed, settings, args.aspect, args.die_max)
    check_utilization(failures, start, placed, settings, masters)
    check_threshold_mix(failures, placed)
    check_macros(failures, placed, settings, masters)
    check_pins(failures, placed, settings)
    if args.pin_order:
        check_pin_order(failures, placed, args.pin_order)
    check_layers(failures, placed, settings, masters)
    check_scan(failures, placed, settings, masters)
    print(f'{len(failures.items)} failed')
    sys.exit(1 if failures.items else 0)


if __name__ == '__main__':
    main()
