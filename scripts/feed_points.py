#!/usr/bin/env python3
"""Print the [power] table of feed points on a layout's M9 straps."""
import argparse
import re
import sys


def m9_straps(path):
    text = open(path).read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    if not units:
        raise SystemExit('feed points: no UNITS in %s' % path)
    units = int(units.group(1))
    section = re.search(r'^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS', text, re.S | re.M)
    if not section:
        raise SystemExit('feed points: no SPECIALNETS in %s' % path)
    straps = {}
    for net in section.group(1).split(';'):
        head = re.match(r'\s*-\s+(\S+)', net)
        if not head:
            continue
        # ROUTED or NEW M9 WIDTH + SHAPE STRIPE ( x y ) ( * y2 )
        for match in re.finditer(r'(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)', net):
            x0, y0, x1, y1 = match.group(2, 3, 4, 5)
            x1 = x0 if x1 == '*' else x1
            y1 = y0 if y1 == '*' else y1
            if x0 != x1:
                raise SystemExit('feed points: M9 strap of %s is not vertical' % head.group(1))
            straps.setdefault(head.group(1), []).append(
                (int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--first', type=float, default=12.0, help='y of the first point on every strap (um)')
    parser.add_argument('--pitch', type=float, default=20.0, help='distance between points along a strap (um)')
    args = parser.parse_args()

    straps = m9_straps(args.def_file)
    for net in ('VDD', 'VSS'):
        if not straps.get(net):
            raise SystemExit('feed points: no M9 strap on %s' % net)
    print('# written by scripts/feed_points.py from %s' % args.def_file)
    print('[power]')
    for net in ('VDD', 'VSS'):
        print('sources.%s = [' % net)
        for x, bottom, top in sorted(straps[net]):
            points = []
            y = args.first
            while y <= top:
                if y >= bottom:
                    points.append('["M9", %.2f, %.1f]' % (x, y))
                y += args.pitch
            if not points:
                raise SystemExit('feed points: strap of %s at x %.2f um holds no point' % (net, x))
            print('  ' + ', '.join(points) + ',')
        print(']')
    return 0


if __name__ == '__main__':
    sys.exit(main())
