#!/usr/bin/env python3
"""Distance from every placed logic cell to the nearest spare group."""
import argparse
import collections
import math
import re
import sys

SKIP = ('TAPCELL', 'FILLER', 'DECAP', 'fake')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--spares', required=True, help='spares.tsv of the spare cell stage')
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    with open(args.spares) as handle:
        for line in list(handle)[1:]:
            fields = line.rstrip('\n').split('\t')
            groups[fields[4]].append((float(fields[2]), float(fields[3])))
    if not groups:
        sys.exit('SPARE REACH FAIL: no spare in %s' % args.spares)
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cells in groups.values()]

    distances = []
    units = None
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)', line)
                if not match or match.group(1).startswith('spare_') or match.group(2).startswith(SKIP):
                    continue
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                distances.append(min(math.hypot(x - cx, y - cy) for cx, cy in centres))
    if units is None or not distances:
        sys.exit('SPARE REACH FAIL: no units or no placed cell in %s' % args.def_file)
    distances.sort()
    print('spare reach: %d groups, %d cells, nearest group centre at most %.1f um, median %.1f um, 95%% within %.1f um'
          % (len(centres), len(distances), distances[-1], distances[len(distances) // 2],
             distances[int(len(distances) * 0.95)]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
