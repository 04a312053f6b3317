#!/usr/bin/env python3
"""Write copies of the SRAM macros' Liberty without their power groups."""
import argparse
import pathlib
import re
import sys

POWER_GROUP = re.compile(r'\b(internal_power|leakage_power)\s*\(')
LEAKAGE = re.compile(r'(cell_leakage_power\s*:\s*)[-0-9.eE+]+')


def group_end(text, start):
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError('unbalanced group')


def strip_power(text):
    kept = []
    position = 0
    for match in POWER_GROUP.finditer(text):
        if match.start() < position:
            continue
        kept.append(text[position:match.start()])
        position = group_end(text, match.start())
    kept.append(text[position:])
    return LEAKAGE.sub(r'\g<1>0', ''.join(kept))


def timing_groups(text):
    return len(re.findall(r'\btiming\s*\(', text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib-dir', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('macros', nargs='+')
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        source = (pathlib.Path(args.lib_dir) / f'{macro}.lib').read_text()
        view = strip_power(source)
        if timing_groups(view) != timing_groups(source) or POWER_GROUP.search(view):
            sys.exit(f'{macro}: timing changed or power left in the view')
        (out / f'{macro}.lib').write_text(view)
        print(f'{macro}: {timing_groups(view)} timing groups kept, power removed')


if __name__ == '__main__':
    main()
