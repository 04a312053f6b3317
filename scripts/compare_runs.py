#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(ROOT, 'scripts')]
import check_floorplan  # noqa: E402
import hold_buffers  # noqa: E402

LEF_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
LAYOUT_OPTIONS = ('run', 'def', 'floorplan', 'hold')
CORNERS = ('SS', 'TT', 'FF')
SIGNAL_LAYERS = ('M2', 'M3', 'M4', 'M5', 'M6', 'M7')
NOT_SIGNAL = {'CLOCK', 'POWER', 'GROUND'}
SEGMENT_STARTS = {'ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD'}


class CompareError(Exception):
    pass


# LAYOUT OPTIONS
# Each --name opens a layout, and the options after it belong to that layout.
class LayoutOption(argparse.Action):
    def __call__(self, parser, namespace, value, option_string=None):
        layouts = namespace.layouts
        if self.dest == 'name':
            layouts.append({'name': value})
            return
        if not layouts:
            parser.error(f'{option_string} comes before any --name')
        if self.dest in layouts[-1]:
            parser.error(f'{option_string} given twice for {layouts[-1]["name"]}')
        layouts[-1][self.dest] = value


# REPORT FIGURES
def read_figures(run):
    path = os.path.join(run, 'report.json')
    try:
        with open(path) as report:
            figures = json.load(report).get('figures')
    except (OSError, ValueError) as error:
        raise CompareError(f'cannot read {path} ({error})')
    if not isinstance(figures, dict):
        raise CompareError(f'{path} has no figures table')
    return path, figures


class Figures:
    def __init__(self, path, figures):
        self.path = path
        self.figures = figures

    def __getitem__(self, key):
        value = self.figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise CompareError(f'{self.path} has no figure {key}')
        return value

    def get(self, key):
        return self[key] if key in self.figures else None


# STARTING UTILIZATION
def start_utilization(path, lef_dir):
    lefs = sorted(glob.glob(os.path.join(lef_dir, '*.lef')))
    if not lefs:
        raise CompareError(f'no LEF in {lef_dir}')
    try:
        masters = check_floorplan.read_lef(lefs)
        design = check_floorplan.read_def(path)
    except (OSError, UnicodeDecodeError) as error:
        raise CompareError(f'cannot read {path} ({error})')
    if 'dbu' not in design or not design['rows'] or not design['components']:
        raise CompareError(f'{path} has no units, rows or components')
    missing = sorted({c['master'] for c in design['components'].values()} - set(masters))
    if missing:
        raise CompareError(f'{path} places {missing[0]}, which no LEF in {lef_dir} holds')
    return check_floorplan.utilization(design, masters)


# ROUTED NET LENGTHS
# The DEF is read one line at a time, because a routed one runs to 100 MB.
# A patch (RECT) and a via add no length; VIRTUAL starts a new run of points.
def net_lengths(path):
    lengths = {}
    dbu = None
    section = False
    seen = False
    name = None
    use = 'SIGNAL'
    length = 0
    in_route = False
    previous = None
    try:
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if not section:
                    if words[0] == 'UNITS' and len(words) > 3:
                        dbu = int(words[3])
                    elif words[0] == 'NETS':
                        section = seen = True
                    continue
                if words[0] == 'END' and len(words) > 1 and words[1] == 'NETS':
                    section = False
                    break

                index = 0
                while index < len(words):
                    word = words[index]
                    if word == '-' and name is None:
                        name = words[index + 1].replace('\\', '')
                        use = 'SIGNAL'
                        length = 0
                        in_route = False
                        previous = None
                        index += 2
                        continue
                    if word == '+':
                        keyword = words[index + 1]
                        if keyword == 'USE':
                            use = words[index + 2]
                        in_route = keyword in SEGMENT_STARTS
                        previous = None
                        index += 3 if in_route else 2
                        continue
                    if word in SEGMENT_STARTS and in_route:
                        previous = None
                        index += 2
                        continue
                    if word == '(' and in_route:
                        close = words.index(')', index)
                        before = words[index - 1]
                        if before != 'RECT':
                            x, y = words[index + 1], words[index + 2]
                            x = previous[0] if x == '*' else int(x)
                            y = previous[1] if y == '*' else int(y)
                            if previous is not None and before != 'VIRTUAL':
                                length += abs(x - previous[0]) + abs(y - previous[1])
                            previous = (x, y)
                        index = close + 1
                        continue
                    if word.endswith(';'):
                        if name is not None and use not in NOT_SIGNAL:
                            lengths[name] = length
                        name = None
                    index += 1
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise CompareError(f'cannot read {path} ({error})')
    if not seen:
        raise CompareError(f'{path} has no NETS section')
    if section:
        raise CompareError(f'{path} ends inside its NETS section')
    if dbu is None:
        raise CompareError(f'{path} has no UNITS line')
    return {net: value / dbu for net, value in lengths.items()}


# HOLD BUFFERS
def hold_counts(path):
    classes = [name.replace(' ', '_') for name in hold_buffers.CLASSES]
    counts = collections.Counter()
    try:
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) < 4 or words[2] not in classes:
                    raise CompareError(f'{path} line {number} is no hold buffer line: {line.strip()}')
                counts[words[2]] += 1
    except (OSError, UnicodeDecodeError) as error:
        raise CompareError(f'cannot read {path} ({error})')
    return [(name.replace('_', ' '), counts[name]) for name in classes], sum(counts.values())


# ROWS
# Each row is a label, the value of each layout, and the number of decimals;
# a signed row shows its values with a sign as well.
def layout_rows(figures, utilization, holds, hold_total):
    def ps(key):
        return 1000.0 * figures[key]

    width = figures['die_width_um']
    height = figures['die_height_um']
    aspect = figures.get('die_aspect')
    groups = []

    groups.append([
        ('placed cells', figures['placed_cells'], 0),
        ('synthesized cells', figures['synth_cells'], 0),
        ('cell area (um2)', figures['cell_area_um2'], 2),
        ('die width (um)', width, 3),
        ('die height (um)', height, 3),
        ('die area (um2)', figures['die_area_um2'], 1),
        ('width over height', width / height if aspect is None else aspect, 3),
        ('utilization at start (%)', utilization, 2),
        ('utilization routed (%)', figures['utilisation_pct'], 2),
    ])

    wires = [('wire length (um)', figures['wire_length_um'], 1)]
    wires += [(f'wire {layer} (um)', figures[f'wire_length_{layer}_um'], 1) for layer in SIGNAL_LAYERS]
    wires.append(('vias', figures['vias'], 0))
    groups.append(wires)

    clock = [(f'clk insertion {corner} (ps)', ps(f'clock_arrival_clk_func_{corner}_ns'), 1) for corner in CORNERS]
    clock += [
        ('clock latency (ps)', ps('clock_latency_ns'), 1),
        ('clock skew (ps)', ps('clock_skew_ns'), 1),
        ('port skew (ps)', ps('port_skew_ns'), 1),
        ('clock slew (ps)', figures['clock_slew_ps'], 1),
    ]
    groups.append(clock)

    for check in ('setup', 'hold'):
        groups.append([(f'{check} {mode} {corner} (ps)', ps(f'{check}_slack_{mode}_{corner}_ns'), 1, 'signed')
                       for mode in ('func', 'shift') for corner in CORNERS])

    power = figures['power_mw']
    macro_power = figures['macro_power_mw']
    groups.append([
        ('power (mW)', power, 3),
        ('macro power (mW)', macro_power, 3),
        ('logic power (mW)', power - macro_power, 3),
        ('clock power (mW)', figures['clock_power_mw'], 3),
        ('sequential power (mW)', figures['sequential_power_mw'], 3),
        ('combinational power (mW)', figures['combinational_power_mw'], 3),
        ('internal power (mW)', figures['internal_power_mw'], 3),
        ('switching power (mW)', figures['switching_power_mw'], 3),
        ('leakage power (mW)', figures['leakage_power_mw'], 3),
    ])

    groups.append([
        ('IR drop (%)', figures['ir_drop_pct'], 3),
        ('IR drop (mV)', figures['ir_drop_mv'], 2),
    ])

    buffers = [('hold buffers', hold_total, 0)]
    buffers += [(f'hold buffers, {name}', count, 0) for name, count in holds]
    groups.append(buffers)
    return groups


def number(value, decimals, signed=False):
    return f'{value:{"+" if signed else ""},.{decimals}f}'


# TABLES
# A simple table ignores blank lines between rows, so they separate the groups.
def table(heading, groups):
    rows = [heading] + [row for group in groups for row in group]
    widths = [max(len(row[column]) for row in rows) for column in range(len(heading))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    for index, group in enumerate(groups):
        if index:
            lines.append('')
        for row in group:
            lines.append('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description='Compare two routed layouts for a run record.')
    parser.add_argument('--name', action=LayoutOption, required=True, help='starts a layout')
    parser.add_argument('--run', action=LayoutOption, help='sign-off run folder holding report.json')
    parser.add_argument('--def', action=LayoutOption, help='final routed DEF')
    parser.add_argument('--floorplan', action=LayoutOption, help='DEF written at the floorplan')
    parser.add_argument('--hold', action=LayoutOption, help='hold buffer list of scripts/hold_buffers.py')
    parser.add_argument('--lef-dir', default=LEF_DIR, help='folder of the cell and macro LEF files')
    parser.add_argument('--nets', type=int, default=5, help='longest signal nets listed per layout')
    parser.set_defaults(layouts=[])
    args = parser.parse_args()

    if len(args.layouts) != 2:
        sys.exit(f'COMPARE FAIL: two layouts needed, {len(args.layouts)} given')
    for layout in args.layouts:
        missing = [f'--{option}' for option in LAYOUT_OPTIONS if option not in layout]
        if missing:
            sys.exit(f'COMPARE FAIL: {layout["name"]} has no {", ".join(missing)}')

    # READ BOTH LAYOUTS
    # Everything is read before the first line is printed, so a failure
    # leaves no partial table behind.
    results = []
    try:
        for layout in args.layouts:
            figures = Figures(*read_figures(layout['run']))
            utilization = start_utilization(layout['floorplan'], args.lef_dir)
            holds, hold_total = hold_counts(layout['hold'])
            groups = layout_rows(figures, utilization, holds, hold_total)
            lengths = net_lengths(layout['def'])
            if not lengths:
                raise CompareError(f'{layout["def"]} has no signal net')
            longest = sorted(lengths.items(), key=lambda item: (-item[1], item[0]))[:args.nets]
            results.append((layout['name'], groups, longest))
    except CompareError as error:
        sys.exit(f'COMPARE FAIL: {error}')

    # MAIN TABLE
    (name_a, groups_a, _), (name_b, groups_b, _) = results
    groups = []
    for group_a, group_b in zip(groups_a, groups_b):
        rows = []
        for row_a, row_b in zip(group_a, group_b):
            label, value_a, decimals = row_a[:3]
            value_b = row_b[1]
            signed = len(row_a) > 3
            rows.append((label, number(value_a, decimals, signed), number(value_b, decimals, signed),
                         number(value_b - value_a, decimals, True)))
        groups.append(rows)
    lines = table(('figure', name_a, name_b, f'{name_b} - {name_a}'), groups)

    # LONGEST NETS
    for name, _, longest in results:
        lines += ['', f'Longest signal nets of {name}:', '']
        lines += table(('net', 'length (um)'), [[(net, number(length, 1)) for net, length in longest]])
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
