#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(ROOT, 'scripts')]
import check_floorplan  # noqa: E402
import hold_buffers  # noqa: E402
import scan_shift  # noqa: E402

LEF_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
LAYOUT_OPTIONS = ('run', 'def', 'floorplan', 'hold')
MODES = ('func', 'shift')
CORNERS = ('SS', 'TT', 'FF')
SIGNAL_LAYERS = ('M2', 'M3', 'M4', 'M5', 'M6', 'M7')
NOT_SIGNAL = {'CLOCK', 'POWER', 'GROUND'}
SEGMENT_STARTS = {'ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD'}

NEAR_SHARE = 0.05  # of the functional clk period
FLAVOURS = (('R', 'RVT'), ('L', 'LVT'), ('SL', 'SLVT'))
FLAVOUR = re.compile(r'_ASAP7_75t_(R|L|SL)$')
PHYSICAL_ONLY = re.compile(r'^(FILLER|DECAP|TAPCELL)')
MACRO_PREFIX = 'fake'
SECOND_INSTANCE = re.compile(r'\)\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(')
DRIVE = re.compile(r'.*x(\d+|\d*p\d+)[A-Za-z]*')
DRIVE_GROUPS = (
    (1.0, 'x1 or less'),
    (2.0, 'x2'),            # and x1p5
    (3.0, 'x3'),            # and x2p67
    (4.0, 'x4'),
    (7.0, 'x5 to x6'),      # and x5p33, x6p67
    (math.inf, 'x8 or more'),
)
NO_DRIVE = 'other'
POWER_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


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


# CELLS BY FLAVOUR AND DRIVE
def drive_group(base):
    match = DRIVE.fullmatch(base)
    if not match:
        return NO_DRIVE
    whole, _, fraction = match.group(1).partition('p')
    drive = int(whole or 0) + (float('0.' + fraction) if fraction else 0.0)
    return next(label for limit, label in DRIVE_GROUPS if drive <= limit)


def netlist_cells(path):
    try:
        with open(path) as netlist_file:
            netlist = scan_shift.Netlist(netlist_file.read())
    except (OSError, UnicodeDecodeError, scan_shift.NetlistError) as error:
        raise CompareError(f'cannot read {path} ({error})')

    # The netlist parser takes two instances without a semicolon between them
    # for one, so such a statement is looked for here.
    for name, (start, end) in netlist.spans.items():
        if SECOND_INSTANCE.search(netlist.text, start, end):
            raise CompareError(f'{path}: the statement of {name} runs on into another instance')

    flavours = collections.Counter()
    drives = collections.Counter()
    macros = 0
    for name, master in netlist.masters.items():
        if master.startswith(MACRO_PREFIX):
            macros += 1
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        match = FLAVOUR.search(master)
        if not match:
            raise CompareError(f'{path}: {master} of {name} is neither an R, L or SL cell of ASAP7 nor a macro')
        flavours[match.group(1)] += 1
        drives[drive_group(master[:match.start()])] += 1

    cells = sum(flavours.values())
    if not cells:
        raise CompareError(f'{path} holds no standard cell')
    return cells, macros, flavours, drives


# SETUP ENDPOINTS NEAR THE PERIOD
def clock_period(figures):
    period = figures.get('period_clk_ns')
    if period is None:
        period = figures.get('period_ns')
    if period is None:
        raise CompareError(f'{figures.path} has neither period_clk_ns nor period_ns')
    if period <= 0:
        raise CompareError(f'{figures.path} gives a clk period of {period} ns')
    return period


def slack_line(fields):
    if len(fields) != 7 or fields[1] not in ('max', 'min') or fields[3] not in ('0', '1'):
        return None
    if not fields[2] or not fields[5]:
        return None
    try:
        slack = float(fields[4])
    except ValueError:
        return None
    if math.isnan(slack):
        return None
    return fields[1], fields[2], slack, fields[5]


# Each line is side, check role, top-level port flag, slack, endpoint and
# startpoint. Output ports have their own role (output setup) and must be
# counted, since cand_credit is often the worst endpoint. An endpoint may have
# a line for each path group, so it is counted once with its worst slack.
def setup_slacks(path):
    slacks = {}
    worst = None
    worst_line = None
    lines = 0
    ended = False
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                if not line.strip():
                    continue
                lines += 1
                fields = line.rstrip('\n').split('\t')
                if ended:
                    raise CompareError(f'{path} line {number} follows the end line')
                if fields[0] == 'end':
                    ended = True
                elif fields[0] == 'worst' and len(fields) > 1 and fields[1] == 'max':
                    try:
                        worst_line = float(fields[2])
                    except (IndexError, ValueError):
                        raise CompareError(f'{path} line {number} is no worst slack line: {line.strip()}')
                elif fields[0] == 'slack':
                    parsed = slack_line(fields)
                    if parsed is None:
                        raise CompareError(f'{path} line {number} is no slack line: {line.strip()}')
                    side, role, slack, endpoint = parsed
                    if side != 'max':
                        continue
                    worst = slack if worst is None else min(worst, slack)
                    if role.endswith('setup'):
                        slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
    except (OSError, UnicodeDecodeError) as error:
        raise CompareError(f'cannot read {path} ({error})')

    if not lines:
        raise CompareError(f'{path} is empty')
    if not ended:
        raise CompareError(f'{path} stops before its end line')
    if not slacks:
        raise CompareError(f'{path} has no setup endpoint')
    if worst_line is None:
        raise CompareError(f'{path} has no worst max line')
    if abs(worst - worst_line) > 1e-6:
        raise CompareError(f'{path} gives a worst max slack of {worst_line} ns, but its endpoints reach {worst} ns')
    return slacks


# Shift runs at a 10 ns tester clock, so both modes are held to 5% of the
# functional period to keep their rows comparable.
def near_setup_counts(run, period):
    limit = NEAR_SHARE * period
    counts = {}
    for mode in MODES:
        for corner in CORNERS:
            slacks = setup_slacks(os.path.join(run, 'timing', mode, corner, 'sta.tsv'))
            counts[mode, corner] = sum(1 for slack in slacks.values() if slack <= limit)
    return counts


# LOGIC LEAKAGE
def logic_leakage(run):
    path = os.path.join(run, 'power', 'instances.tsv')
    leakage = 0.0
    instances = 0
    try:
        with open(path) as table:
            header = table.readline()
            if not header:
                raise CompareError(f'{path} is empty')
            if header.rstrip('\n').split('\t') != POWER_COLUMNS:
                raise CompareError(f'{path} line 1 is not the header {" ".join(POWER_COLUMNS)}: {header.strip()}')
            for number, line in enumerate(table, 2):
                if not line.strip():
                    continue
                fields = line.rstrip('\n').split('\t')
                try:
                    if len(fields) != len(POWER_COLUMNS) or not fields[0] or not fields[1]:
                        raise ValueError
                    values = [float(text) for text in fields[2:]]
                    if not all(math.isfinite(value) for value in values):
                        raise ValueError
                except ValueError:
                    raise CompareError(f'{path} line {number} is no instance line: {line.strip()}')
                instances += 1
                if not fields[1].startswith(MACRO_PREFIX):
                    leakage += values[2]
    except (OSError, UnicodeDecodeError) as error:
        raise CompareError(f'cannot read {path} ({error})')
    if not instances:
        raise CompareError(f'{path} lists no instance')
    return 1000.0 * leakage


# ROWS
# Each row is a label, the value of each layout, and the number of decimals;
# a signed row shows its values with a sign as well.
def layout_rows(figures, utilization, holds, hold_total, period, near, leakage, cells):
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
    if cells is not None:
        groups += netlist_rows(*cells)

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
                       for mode in MODES for corner in CORNERS])

    near_rows = [('func clk period (ns)', period, 3)]
    near_rows += [(f'setup endpoints within {100 * NEAR_SHARE:g}% of func clk period, {mode} {corner}',
                   near[mode, corner], 0) for mode in MODES for corner in CORNERS]
    groups.append(near_rows)

    power = figures['power_mw']
    macro_power = figures['macro_power_mw']
    groups.append([
        ('power (mW)', power, 3),
        ('macro power (mW)', macro_power, 3),
        ('logic power (mW)', power - macro_power, 3),
        ('clock power (mW)', figures['clock_power_mw'], 3),
        ('sequential power (mW)', figures['sequential_power_mw'], 3),
        ('combinational power (mW)', figures['combinational_power_mw'], 3),
        ('logic leakage, instances (mW)', leakage, 4),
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


def netlist_rows(cells, macros, flavours, drives):
    def share(count):
        return 100.0 * count / cells

    groups = []
    counts = [('netlist cells', cells, 0), ('netlist macros', macros, 0)]
    counts += [(f'{name} cells', flavours[suffix], 0) for suffix, name in FLAVOURS]
    groups.append(counts + [(f'{name} share (%)', share(flavours[suffix]), 2) for suffix, name in FLAVOURS])

    labels = [label for _, label in DRIVE_GROUPS] + [NO_DRIVE]
    groups.append([(f'drive {label} cells', drives[label], 0) for label in labels])
    groups.append([(f'drive {label} share (%)', share(drives[label]), 2) for label in labels])
    return groups


# Rounding first keeps a tiny negative difference from showing as -0.00.
def number(value, decimals, signed=False):
    value = round(value, decimals) + 0.0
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
    parser.add_argument('--netlist', action=LayoutOption, help='final netlist, for cells by flavour and drive')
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
    with_netlist = [layout['name'] for layout in args.layouts if 'netlist' in layout]
    if len(with_netlist) == 1:
        sys.exit(f'COMPARE FAIL: only {with_netlist[0]} has a --netlist')

    # READ BOTH LAYOUTS
    # Everything is read before the first line is printed, so a failure
    # leaves no partial table behind.
    results = []
    try:
        for layout in args.layouts:
            figures = Figures(*read_figures(layout['run']))
            period = clock_period(figures)
            cells = netlist_cells(layout['netlist']) if with_netlist else None
            near = near_setup_counts(layout['run'], period)
            leakage = logic_leakage(layout['run'])
            utilization = start_utilization(layout['floorplan'], args.lef_dir)
            holds, hold_total = hold_counts(layout['hold'])
            groups = layout_rows(figures, utilization, holds, hold_total, period, near, leakage, cells)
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
