#!/usr/bin/env python3
"""Count a flat netlist's cells by unit and by threshold voltage."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
UNITS = ['u_capture', 'u_fft', 'u_chest', 'u_combiner', 'u_sss', 'u_dmrs', 'u_ctrl']
VT = re.compile(r'_ASAP7_75t_(SL|L|R|SRAM)$')


def count(netlist, macros):
    by_unit = collections.Counter()
    by_vt = collections.Counter()
    flops = 0
    for line in open(netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name = match.group(1), match.group(2).lstrip('\\')
        if cell in macros:
            by_unit['macros'] += 1
            continue
        unit = name.split('.')[0] if name.split('.')[0] in UNITS else 'top'
        by_unit[unit] += 1
        vt = VT.search(cell)
        by_vt[vt.group(1) if vt else 'other'] += 1
        if cell.startswith(('DFF', 'SDF')):
            flops += 1
    return by_unit, by_vt, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--macros', nargs='*', default=[])
    parser.add_argument('--slvt-max', type=float, default=35.0)
    args = parser.parse_args()

    by_unit, by_vt, flops = count(args.netlist, set(args.macros))
    cells = sum(by_vt.values())
    print(f'{"unit":12} {"cells":>8}')
    for unit in UNITS + ['top']:
        print(f'{unit:12} {by_unit[unit]:8d}')
    print(f'{"all":12} {cells:8d}')
    print(f'{"macros":12} {by_unit["macros"]:8d}')
    print(f'{"flip-flops":12} {flops:8d}')
    for vt in ('R', 'L', 'SL'):
        print(f'{vt + "VT":12} {by_vt[vt]:8d} {100.0 * by_vt[vt] / max(cells, 1):6.1f} %')
    slvt = 100.0 * by_vt['SL'] / max(cells, 1)
    if slvt > args.slvt_max:
        sys.exit(f'SLVT share {slvt:.1f} % is over {args.slvt_max} %')


if __name__ == '__main__':
    main()
