#!/usr/bin/env python3
"""Summary of a congestion map written by flow/congestion_map.tcl.

Reads the global router's final congestion table from the session's log and
the heat maps by direction (one row a gcell: x0,y0,x1,y1,value in percent),
and prints, for each direction, the gcells outside the macros and their
keep-outs with the mean, the 99th percentile, the maximum and the counts at
90% and at 100% or more. It is a report and gives no verdict; it exits 1 if
an input is missing, a row does not parse or the log has no final table.
"""
import argparse
import csv
import re
import sys
from pathlib import Path


def fail(message):
    print(f"congestion summary: {message}", file=sys.stderr)
    sys.exit(1)


def read_layers(log):
    lines = log.read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if "Final congestion report" in line)
    except StopIteration:
        fail(f"{log}: no final congestion report")
    rows = []
    pattern = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")
    for line in lines[start + 1:]:
        line = line.strip()
        if not line or line.startswith("Layer") or set(line) <= {"-"}:
            if rows and rows[-1][0] == "Total":
                break
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{log}: unparsed line in the congestion report: {line}")
        rows.append(match.groups())
        if match.group(1) == "Total":
            break
    if not rows or rows[-1][0] != "Total":
        fail(f"{log}: the congestion report has no total")
    wire = re.search(r"Total wirelength: (\d+) um", "\n".join(lines[start:]))
    if not wire:
        fail(f"{log}: no total wire length")
    return rows, int(wire.group(1))


def read_boxes(path):
    boxes = []
    with path.open() as handle:
        for row in csv.DictReader(handle):
            try:
                boxes.append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unparsed row {row}")
    if not boxes:
        fail(f"{path}: no macro")
    return boxes


def read_map(path, boxes):
    values = []
    total = 0
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 5:
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            try:
                x0, y0, x1, y1, value = (float(field) for field in row)
            except ValueError:
                fail(f"{path}: unparsed row {row}")
            total += 1
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in boxes):
                continue
            values.append(value)
    if not values:
        fail(f"{path}: no gcell outside the macros")
    return total, sorted(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dir", type=Path, help="the folder the congestion session wrote")
    parser.add_argument("--log", type=Path, required=True)
    args = parser.parse_args()

    for name in ("horizontal.csv", "vertical.csv", "macros.csv"):
        if not (args.dir / name).is_file():
            fail(f"missing {args.dir / name}")
    if not args.log.is_file():
        fail(f"missing {args.log}")

    layers, wire = read_layers(args.log)
    print("Global route (OpenROAD's router, same placement, layers and adjustment)")
    print(f"{'layer':<6} {'resource':>9} {'demand':>8} {'usage':>7} {'overflow':>8}")
    for name, resource, demand, usage, _, _, overflow in layers:
        print(f"{name:<6} {int(resource):>9} {int(demand):>8} {float(usage):>6.2f}% {int(overflow):>8}")
    print(f"wire length {wire} um")

    boxes = read_boxes(args.dir / "macros.csv")
    print()
    print("Heat map by direction, gcells outside the macros and their keep-outs")
    print(f"{'direction':<11} {'gcells':>7} {'outside':>7} {'mean':>6} {'p99':>6} {'max':>6} {'>=90%':>6} {'>=100%':>6}")
    for direction in ("horizontal", "vertical"):
        total, values = read_map(args.dir / f"{direction}.csv", boxes)
        count = len(values)
        mean = sum(values) / count
        p99 = values[min(count - 1, int(count * 0.99))]
        print(f"{direction:<11} {total:>7} {count:>7} {mean:>5.1f}% {p99:>5.1f}% {values[-1]:>5.1f}% "
              f"{sum(v >= 90 for v in values):>6} {sum(v >= 100 for v in values):>6}")


if __name__ == "__main__":
    main()
