#!/usr/bin/env python3
"""Report the targets that sign-off does not measure, on a placed or routed DEF and its netlist."""
import argparse
import collections
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(ROOT, 'flow'), os.path.join(ROOT, 'scripts')]
import cell_report  # noqa: E402
import check_floorplan  # noqa: E402
import scan_shift  # noqa: E402

# TARGETS
PLANNED_CELLS = 50000
# Die width over height, unless --aspect gives the range.
ASPECT_RANGE = (1.485, 1.515)
STARTING_UTILIZATION = 52.0
SLVT_MAX = 35.0
LOOP_CYCLES = 8
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
LOOP_RTL = 'rtl/ssbd_combiner_rotate.sv'


class Table:
    def __init__(self):
        self.rows = []
        self.failed = []

    def add(self, target, limit, measured, status):
        self.rows.append((target, limit, measured, status))
        if status.startswith('FAIL'):
            self.failed.append(target)

    def show(self):
        widths = [max(len(row[column]) for row in self.rows + [HEADING]) for column in range(4)]
        for row in [HEADING] + self.rows:
            print('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())


HEADING = ('target', 'limit', 'measured', 'status')


# PLACED CELLS
def placed_cells(design, macros):
    kinds = collections.Counter()
    for component in design['components'].values():
        master = component['master']
        if master in macros:
            kinds['macros'] += 1
        elif PHYSICAL_ONLY.match(master):
            kinds['physical'] += 1
        elif component['location'] is None:
            kinds['unplaced'] += 1
        else:
            kinds['cells'] += 1
    return kinds


# THRESHOLD VOLTAGE
# The cell report reads synthesis' netlist, which puts each instance's name
# on a line of its own; layout stages write instances on one line, so the
# netlist is read with the scan trace's parser and counted by the report's Vt tags.
def threshold_mix(path, macros):
    netlist = scan_shift.Netlist(open(path).read())
    counts = collections.Counter()
    for master in netlist.masters.values():
        if master in macros or PHYSICAL_ONLY.match(master):
            continue
        match = cell_report.VT.search(master)
        counts[match.group(1) if match else 'other'] += 1
    return counts


def plan_status(ratio):
    if ratio > 1.1:
        return 'over plan'
    if ratio < 0.9:
        return 'under plan'
    return 'near plan'


# LOOP BOUND
def loop_assertion_message():
    text = open(LOOP_RTL).read()
    match = re.search(r'\$error\("([^"]*within %d cycles[^"]*)"\)' % LOOP_CYCLES, text)
    return match.group(1) if match else None


def bench_evidence(bench):
    """The bench's model must hold the loop assertion, and its runs must have passed."""
    message = loop_assertion_message()
    if message is None:
        return None, f'no {LOOP_CYCLES}-cycle assertion in {LOOP_RTL}'
    sources = sorted(glob.glob(os.path.join(bench, '*', '*.cpp')))
    if not sources:
        return None, f'no bench build in {bench}'
    builds = sorted({os.path.dirname(path) for path in sources if message in open(path, errors='replace').read()})
    if not builds:
        return False, 'the bench was built without assertions'
    stale = [build for build in builds if os.path.getmtime(LOOP_RTL) > os.path.getmtime(build)]
    if stale:
        return False, f'{", ".join(stale)} is older than {LOOP_RTL}'
    runs = passed = fired = 0
    for build in builds:
        for log in glob.glob(build + '.*.log'):
            if log.endswith('.build.log'):
                continue
            lines = [line.strip() for line in open(log, errors='replace') if line.strip() and not line.startswith('- ')]
            runs += 1
            passed += bool(lines) and lines[-1] == 'BENCH PASS'
            fired += any(message in line for line in lines)
    if runs == 0:
        return None, f'the bench in {", ".join(builds)} has no runs'
    names = ', '.join(os.path.basename(build) for build in builds)
    text = f'assertion built into {names}, fired in {fired} of {runs} runs, {passed} runs pass'
    return fired == 0 and passed > 0, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    parser.add_argument('--netlist', required=True, help='netlist written from the same stage')
    parser.add_argument('--settings', default='flow/settings.mk')
    parser.add_argument('--bench', default='build/sim', help='folder of the top-level bench builds and logs')
    parser.add_argument('--aspect', nargs=2, type=float, default=ASPECT_RANGE, metavar=('MIN', 'MAX'),
                        help='range of the die width over its height')
    args = parser.parse_args()

    for path in (args.def_file, args.netlist, args.settings):
        if not os.path.exists(path):
            sys.exit(f'TARGETS FAIL: no {path}')
    settings = check_floorplan.read_settings(args.settings)
    macros = set(settings.get('MACROS', '').split())
    design = check_floorplan.read_def(args.def_file)
    table = Table()

    # SIZE
    kinds = placed_cells(design, macros)
    table.add('placed standard cells', f'about {PLANNED_CELLS:,}',
              f'{kinds["cells"]:,}, {kinds["cells"] / PLANNED_CELLS:.2f} of the plan',
              plan_status(kinds['cells'] / PLANNED_CELLS))
    if kinds['unplaced']:
        table.add('unplaced cells', 'none', f'{kinds["unplaced"]:,}', 'FAIL')

    # OUTLINE
    dbu = design['dbu']
    x0, y0, x1, y1 = design['die']
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = width / height
    low, high = args.aspect
    table.add('die aspect ratio', f'width over height {low} to {high}',
              f'{width:.2f} x {height:.2f} um, {aspect:.3f}', 'pass' if low <= aspect <= high else 'FAIL')
    stated = float(settings.get('CORE_UTILIZATION', 'nan'))
    table.add('starting utilization', f'{STARTING_UTILIZATION:.0f} %', f'{stated:.0f} % in the settings',
              'stated' if stated == STARTING_UTILIZATION else 'differs')

    # THRESHOLD VOLTAGE
    try:
        by_vt = threshold_mix(args.netlist, macros)
    except scan_shift.NetlistError as error:
        sys.exit(f'TARGETS FAIL: {error}')
    cells = sum(by_vt.values())
    placed = kinds['cells'] + kinds['unplaced']
    if cells != placed:
        table.add('netlist and DEF', 'one stage', f'{cells:,} cells in the netlist, {placed:,} in the DEF', 'FAIL')
    if cells == 0:
        table.add('SLVT share', f'at most {SLVT_MAX:.0f} %', f'no cells in {args.netlist}', 'FAIL')
    else:
        share = 100.0 * by_vt['SL'] / cells
        table.add('SLVT share', f'at most {SLVT_MAX:.0f} %', f'{share:.1f} % of {cells:,} netlist cells',
                  'pass' if share <= SLVT_MAX else 'FAIL')

    # COMBINER LOOP
    verdict, text = bench_evidence(args.bench)
    table.add('combiner loop', f'{LOOP_CYCLES} cycles, by assertion', text,
              'pass' if verdict else 'FAIL' + ('' if verdict is False else ', not run'))

    table.show()
    if table.failed:
        sys.exit(f'TARGETS FAIL: {", ".join(table.failed)}')
    print('TARGETS PASS')


if __name__ == '__main__':
    main()
