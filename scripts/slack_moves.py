#!/usr/bin/env python3
import argparse
import collections
import functools
import glob
import math
import os
import re
import sys

sys.path[:0] = [os.path.dirname(os.path.abspath(__file__))]
import check_layout_changes as layout_changes  # noqa: E402
import path_excerpt  # noqa: E402

THRESHOLD_PS = 2.0
NEAR_UM = 0.5
GRID_UM = 2.0
CONE_LIMIT = 20000
SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ICG)')
CLOCK_GATE = re.compile(r'^ICG')
CHECKS = {'max': 'setup', 'min': 'hold'}
REPORTS = {'max': 'setup.rpt', 'min': 'hold.rpt'}
LISTED = 8


class MoveError(Exception):
    pass


# SLACK TABLES
# A slack line is: slack, side, check role, port flag, slack in ns, endpoint,
# startpoint. An endpoint may have a line for each path group, so its worst
# line is kept. The table's other records (clocks, sinks, cells) are not read.
def slack_line(fields):
    if len(fields) != 7 or fields[1] not in CHECKS or fields[3] not in ('0', '1') or not fields[2]:
        return None
    if not fields[5] or not fields[6]:
        return None
    try:
        slack = float(fields[4])
    except ValueError:
        return None
    return None if math.isnan(slack) else (fields[1], fields[2], slack, fields[5], fields[6])


def read_table(path):
    table = {}
    worst = {}
    ended = False
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                if not line.strip():
                    continue
                fields = line.rstrip('\n').split('\t')
                if ended:
                    raise MoveError(f'{path} line {number} follows the end line')
                if fields[0] == 'end' and len(fields) == 1:
                    ended = True
                elif fields[0] == 'worst' and len(fields) == 3 and fields[1] in CHECKS:
                    try:
                        worst[fields[1]] = float(fields[2])
                    except ValueError:
                        raise MoveError(f'{path} line {number} is no worst slack line: {line.strip()}')
                elif fields[0] == 'slack':
                    parsed = slack_line(fields)
                    if parsed is None:
                        raise MoveError(f'{path} line {number} is no slack line: {line.strip()}')
                    side, role, slack, endpoint, startpoint = parsed
                    key = (side, role, endpoint)
                    if key not in table or slack < table[key][0]:
                        table[key] = (slack, startpoint)
    except (OSError, UnicodeDecodeError) as error:
        raise MoveError(f'cannot read {path} ({error})')
    if not ended:
        raise MoveError(f'{path} stops before its end line')
    if not table:
        raise MoveError(f'{path} holds no endpoint')
    for side in CHECKS:
        slacks = [slack for (key_side, _, _), (slack, _) in table.items() if key_side == side]
        if slacks and side not in worst:
            raise MoveError(f'{path} has no worst {side} line')
        if slacks and abs(min(slacks) - worst[side]) > 1e-6:
            raise MoveError(f'{path} gives a worst {side} slack of {worst[side]} ns, but its endpoints reach {min(slacks)} ns')
    return table


def places(run):
    found = sorted(os.path.relpath(os.path.dirname(path), os.path.join(run, 'timing'))
                   for path in glob.glob(os.path.join(run, 'timing', '*', '*', 'sta.tsv')))
    if not found:
        raise MoveError(f'{run} holds no timing/MODE/CORNER/sta.tsv')
    return found


# PATH REPORTS
# The reports hold the worst paths only. A path gives the cells and pins of
# its launch clock, its data and its capture clock.
def report_paths(run, place, side):
    path = os.path.join(run, 'timing', place, REPORTS[side])
    try:
        items = path_excerpt.read_paths(path)
    except path_excerpt.Failure as error:
        raise MoveError(str(error))
    found = {}
    for item in items:
        arrival = [line for line in item['lines'] if line['section'] == 'arrival' and 'pin' in line]
        required = [line for line in item['lines'] if line['section'] == 'required' and 'pin' in line]
        if not arrival:
            raise MoveError(f'{path}: the path to {item["Endpoint"]} lists no pin')
        start = item['Startpoint'].split()[0]
        launch_end = next((index for index, line in enumerate(arrival)
                           if path_excerpt.instance_of(line['pin']) == start and 'fanout' not in line), None)
        if launch_end is None:
            launch_end = next((index - 1 for index, line in enumerate(arrival) if line['pin'] == start), -1)
        endpoint = arrival[-1]['pin']
        if endpoint in found and found[endpoint]['slack'] <= item['slack']:
            continue
        found[endpoint] = {
            'slack': item['slack'],
            'clock': [line['pin'] for line in arrival[:launch_end + 1]] + [line['pin'] for line in required],
            'data': [line['pin'] for line in arrival[launch_end + 1:]],
        }
    return found


# CONNECTIVITY
class Connectivity:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.pin_net = {}
        self.net_pins = {}
        for net, (connections, _) in layout.nets.items():
            self.net_pins[net] = connections
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def master(self, instance):
        found = self.layout.components.get(instance)
        return found[0] if found else None

    def direction(self, instance, pin):
        if instance == 'PIN':
            return 'PORT'
        return self.library.pins.get(self.master(instance), {}).get(pin)

    def driver(self, net):
        for instance, pin in self.net_pins.get(net, ()):
            if instance == 'PIN' or self.direction(instance, pin) == 'OUTPUT':
                return instance, pin
        return None

    def stops(self, instance):
        master = self.master(instance) or ''
        return instance == 'PIN' or SEQUENTIAL.match(master) or master in self.library.blocks

    def pins_of(self, instance, direction):
        master = self.master(instance)
        return [pin for pin, found in self.library.pins.get(master, {}).items() if found == direction]

    @functools.lru_cache(maxsize=None)
    def fanin(self, instance, pin):
        """Cells and nets behind one input pin, back to registers, macros and ports."""
        cells, nets = set(), set()
        queue = [(instance, pin)]
        while queue and len(cells) < CONE_LIMIT:
            net = self.pin_net.get(queue.pop())
            if net is None or net in nets:
                continue
            nets.add(net)
            driver = self.driver(net)
            if driver is None or self.stops(driver[0]) or driver[0] in cells:
                continue
            cells.add(driver[0])
            queue += [(driver[0], input_pin) for input_pin in self.pins_of(driver[0], 'INPUT')]
        return cells, nets

    @functools.lru_cache(maxsize=None)
    def fanout(self, instance, pin):
        """Cells and nets ahead of a register's outputs or an input port, up to the next registers."""
        cells, nets = set(), set()
        outputs = self.pins_of(instance, 'OUTPUT')
        if instance == 'PIN' or pin in outputs:
            queue = [self.pin_net.get((instance, pin))]
        else:
            queue = [self.pin_net.get((instance, output)) for output in outputs]
        while queue and len(cells) < CONE_LIMIT:
            net = queue.pop()
            if net is None or net in nets:
                continue
            nets.add(net)
            for load, load_pin in self.net_pins.get(net, ()):
                if load == 'PIN' or load in cells or self.direction(load, load_pin) != 'INPUT' or self.stops(load):
                    continue
                cells.add(load)
                queue += [self.pin_net.get((load, output)) for output in self.pins_of(load, 'OUTPUT')]
        return cells, nets

    @functools.lru_cache(maxsize=None)
    def clock_path(self, instance):
        """Cells and nets of the clock tree from a register's clock pin back to its root."""
        cells, nets = set(), set()
        pins = [pin for pin in self.pins_of(instance, 'INPUT') if pin.upper() in ('CLK', 'CK') or 'clk' in pin.lower()]
        queue = [(instance, pin) for pin in pins]
        while queue and len(cells) < CONE_LIMIT:
            net = self.pin_net.get(queue.pop())
            if net is None or net in nets:
                continue
            nets.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == 'PIN' or driver[0] in cells:
                continue
            cells.add(driver[0])
            master = self.master(driver[0]) or ''
            inputs = ['CLK'] if CLOCK_GATE.match(master) else self.pins_of(driver[0], 'INPUT')
            if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master):
                continue
            queue += [(driver[0], pin) for pin in inputs]
        return cells, nets

    def nets_of_pins(self, pins):
        nets = set()
        for pin in pins:
            instance, _, name = pin.rpartition('/')
            net = self.pin_net.get((instance, name)) if instance else (name if name in self.net_pins else None)
            if net:
                nets.add(net)
        return nets


def split_pin(text):
    instance, _, pin = text.rpartition('/')
    return (instance, pin) if instance else ('PIN', text)


# NEIGHBOURHOOD
# Shapes that the change added or removed, by layer and grid square, so that a
# path's wires can be looked up against them.
class Neighbourhood:
    def __init__(self, changes, near):
        self.unit = changes.unit
        self.near = near * changes.unit
        self.square = GRID_UM * changes.unit
        self.index = collections.defaultdict(list)
        self.cache = {}
        for net, layer, box in changes.changed_shapes:
            if not layer.startswith('M'):
                continue
            for key in self.squares(layer, box, self.near):
                self.index[key].append((net, box))

    def squares(self, layer, box, margin):
        x1, y1 = int((box[0] - margin) // self.square), int((box[1] - margin) // self.square)
        x2, y2 = int((box[2] + margin) // self.square), int((box[3] + margin) // self.square)
        return [(layer, x, y) for x in range(x1, x2 + 1) for y in range(y1, y2 + 1)]

    def closest(self, layout, library, nets, scale):
        """The nearest changed shape within reach of the given nets' wires, on their own or an adjacent layer."""
        found = [self.closest_to(layout, library, net, scale) for net in sorted(nets)]
        found = [item for item in found if item is not None]
        return min(found) if found else None

    def closest_to(self, layout, library, net, scale):
        if net in self.cache:
            return self.cache[net]
        best = None
        wiring = layout.nets.get(net)
        for shape in layout_changes.shapes(layout, wiring[1], library, scale) if wiring and wiring[1] else ():
            if shape[0] == 'via' or not shape[1].startswith('M'):
                continue
            box = layout_changes.shape_box(shape)
            level = int(shape[1][1:]) if shape[1][1:].isdigit() else 0
            for layer in (f'M{level - 1}', shape[1], f'M{level + 1}'):
                for key in self.squares(layer, box, 0):
                    for other, other_box in self.index.get(key, ()):
                        gap = max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3],
                                  box[1] - other_box[3], 0)
                        if gap <= self.near and (best is None or gap < best[0]):
                            best = (gap, other, net, layer)
        self.cache[net] = best
        return best


# LAYOUT FACTS
class Facts:
    def __init__(self, start, final, changes, library, near):
        self.start, self.final, self.library = start, final, library
        self.scales = changes.scales
        self.cells = {}
        for kind in ('logic', 'tap'):
            for what in ('added', 'removed', 'resized', 'moved'):
                for name in changes.cells[kind][what]:
                    self.cells[name] = f'{self.cells[name]} and {what}' if name in self.cells else what
        self.nets = {}
        for what in ('new', 'removed', 'rerouted', 'reconnected'):
            for name in changes.nets[what]:
                self.nets[name] = f'{self.nets[name]} and {what}' if name in self.nets else what
        self.before = Connectivity(start, library)
        self.after = Connectivity(final, library)
        self.neighbourhood = Neighbourhood(changes, near)


def first_change(names, table, label):
    found = sorted(name for name in names if name in table)
    if not found:
        return None
    more = f' (and {len(found) - 1} more)' if len(found) > 1 else ''
    return f'{label} {found[0]} {table[found[0]]}{more}'


def path_parts(facts, connectivity, report, endpoint, startpoint):
    """Cells and nets of the data path and of the clock paths, from the report or else from the netlist."""
    if report is not None:
        data_cells = {path_excerpt.instance_of(pin) for pin in report['data'] if '/' in pin}
        clock_cells = {path_excerpt.instance_of(pin) for pin in report['clock'] if '/' in pin}
        return data_cells, connectivity.nets_of_pins(report['data']), clock_cells, connectivity.nets_of_pins(report['clock'])
    end_instance, end_pin = split_pin(endpoint)
    start_instance, start_pin = split_pin(startpoint)
    behind = connectivity.fanin(end_instance, end_pin)
    ahead = connectivity.fanout(start_instance, start_pin)
    clock_cells, clock_nets = set(), set()
    for instance in {end_instance, start_instance} - {'PIN'}:
        cells, nets = connectivity.clock_path(instance)
        clock_cells |= cells
        clock_nets |= nets
    return behind[0] & ahead[0], behind[1] & ahead[1], clock_cells, clock_nets


def cause(facts, endpoint, rows, reports):
    """The first explanation that holds, as category, text and where the path came from."""
    end_instance = split_pin(endpoint)[0]
    starts = {split_pin(row[1])[0] for row in rows} - {'PIN'}
    for names, label in (({end_instance}, 'endpoint'), (starts, 'startpoint')):
        found = first_change(names, facts.cells, label)
        if found:
            return label, found, '-'

    data_cells, data_nets, clock_cells, clock_nets = set(), set(), set(), set()
    sources = []
    for connectivity, row, report in ((facts.before, rows[0], reports[0]), (facts.after, rows[1], reports[1])):
        parts = path_parts(facts, connectivity, report, endpoint, row[1])
        data_cells |= parts[0]
        data_nets |= parts[1]
        clock_cells |= parts[2]
        clock_nets |= parts[3]
        sources.append('report' if report is not None else 'netlist')
    source = sources[0] if sources[0] == sources[1] else ', '.join(sources)
    for names, table, label in ((data_cells, facts.cells, 'path crosses cell'),
                                (data_nets, facts.nets, 'path net'),
                                (clock_cells, facts.cells, 'clock path crosses cell'),
                                (clock_nets, facts.nets, 'clock net')):
        found = first_change(names, table, label)
        if found:
            return label, found, source

    closest = facts.neighbourhood.closest(facts.final, facts.library, data_nets | clock_nets, facts.scales[1])
    label = 'parasitics of neighbouring reroute'
    if closest:
        gap, other, net, layer = closest
        change = facts.nets.get(other, 'changed')
        return label, f'{label}: {other} {change}, {gap / facts.neighbourhood.unit:.2f} um from {net} on {layer}', source
    return 'unexplained', 'unexplained', source


def ps(value):
    return f'{value * 1000:+.1f}'


def main():
    parser = argparse.ArgumentParser(description='Endpoints whose slack moved between two sign-off runs, and why.')
    parser.add_argument('--before', required=True, help='sign-off run folder of the layout the change started from')
    parser.add_argument('--after', required=True, help="sign-off run folder of the change's layout")
    parser.add_argument('--start-def', required=True, help='DEF of the layout the change started from')
    parser.add_argument('--final-def', required=True, help="DEF of the change's layout")
    parser.add_argument('--lef-dir', required=True, help='folder of the technology, cell and macro LEF files')
    parser.add_argument('--threshold-ps', type=float, default=THRESHOLD_PS, help='smallest slack move listed')
    parser.add_argument('--near-um', type=float, default=NEAR_UM, help='reach of a neighbouring reroute')
    parser.add_argument('--list', help='write every move as a tab-separated table')
    args = parser.parse_args()

    # READ BOTH RUNS AND LAYOUTS
    try:
        before_places, after_places = places(args.before), places(args.after)
        if before_places != after_places:
            raise MoveError(f'the runs time different modes and corners: {" ".join(before_places)} against '
                            f'{" ".join(after_places)}')
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, '*.lef')))
        if not lefs:
            raise MoveError(f'no LEF in {args.lef_dir}')
        for path in (args.start_def, args.final_def):
            if not os.path.isfile(path):
                raise MoveError(f'no {path}')
        library = layout_changes.read_library(lefs)
        start, final = layout_changes.read_def(args.start_def), layout_changes.read_def(args.final_def)
        facts = Facts(start, final, layout_changes.compare(start, final, library), library, args.near_um)

        rows = []
        summary = []
        causes = collections.Counter()
        endpoints = collections.defaultdict(list)
        compared = 0
        for place in before_places:
            mode, corner = place.split('/')
            tables = [read_table(os.path.join(run, 'timing', place, 'sta.tsv')) for run in (args.before, args.after)]
            reports = {side: [report_paths(run, place, side) for run in (args.before, args.after)] for side in CHECKS}
            groups = collections.defaultdict(lambda: collections.Counter())
            for key in sorted(tables[0].keys() | tables[1].keys()):
                side, role, endpoint = key
                group = groups[role]
                if key not in tables[0] or key not in tables[1]:
                    what = 'new' if key not in tables[0] else 'gone'
                    group[what] += 1
                    endpoints[(mode, corner, role, what)].append(endpoint)
                    continue
                before, after = tables[0][key], tables[1][key]
                compared += 1
                move = round((after[0] - before[0]) * 1000, 3)
                if abs(move) <= args.threshold_ps:
                    continue
                group['worse' if move < 0 else 'better'] += 1
                paths = [reports[side][0].get(endpoint), reports[side][1].get(endpoint)]
                category, text, source = cause(facts, endpoint, (before, after), paths)
                group['unexplained'] += category == 'unexplained'
                causes[category] += 1
                rows.append((mode, corner, role, endpoint, before[0], after[0], move, source, text))
            for role, group in sorted(groups.items()):
                summary.append((mode, corner, role, group))
    except (MoveError, layout_changes.LayoutError) as error:
        print(f'SLACK MOVES FAIL: {error}')
        return 1
    except (ValueError, IndexError) as error:
        print(f'SLACK MOVES FAIL: unparsed number or statement ({error})')
        return 1

    # TABLE
    heading = ('mode', 'corner', 'check', 'endpoint', 'before ps', 'after ps', 'move ps', 'paths from', 'cause')
    table = [heading] + [(mode, corner, role, endpoint, ps(before), ps(after), f'{move:+.1f}', source, text)
                         for mode, corner, role, endpoint, before, after, move, source, text in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(heading) - 1)]
    for row in table:
        print('  '.join(text.ljust(width) for text, width in zip(row, widths)) + '  ' + row[-1])
    if args.list:
        with open(args.list, 'w') as listing:
            listing.write('\n'.join('\t'.join(row) for row in table) + '\n')

    print()
    for mode, corner, role, group in summary:
        moved = group['worse'] + group['better']
        if moved or group['new'] or group['gone']:
            print(f'{mode} {corner} {role}: {moved} moved (worse {group["worse"]}, better {group["better"]}, '
                  f'unexplained {group["unexplained"]}); {group["new"]} new endpoints, {group["gone"]} gone')
        for what in ('new', 'gone'):
            if endpoints[(mode, corner, role, what)]:
                print(f'  {what}: {layout_changes.names(endpoints[(mode, corner, role, what)], 4)}')
    print('causes: ' + (', '.join(f'{name} {count}' for name, count in causes.most_common()) if causes else 'none'))
    unexplained = causes['unexplained']
    print(f'SLACK MOVES: {len(rows)} of {compared:,} endpoint checks moved more than {args.threshold_ps:g} ps '
          f'in {" ".join(before_places)}, {unexplained} unexplained')
    return 0


if __name__ == '__main__':
    sys.exit(main())
