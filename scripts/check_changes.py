#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 8.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """{instance: (master, status, place)} of a DEF's COMPONENTS section."""
    text = path.read_text()
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"CHANGES FAIL: {path} has no COMPONENTS section")
    found = {}
    for name, master, rest in COMPONENT.findall(section[1]):
        place = PLACE.search(rest)
        found[name] = (master, place[1] if place else "UNPLACED", place.group(2, 3, 4) if place else None)
    if not found:
        sys.exit(f"CHANGES FAIL: no component read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of the closed layout's standard cells that an ECO changed.")
    parser.add_argument("--closed", type=Path, required=True, help="DEF of the closed routed layout")
    parser.add_argument("--eco", type=Path, required=True, help="DEF of the ECO's final layout")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    args = parser.parse_args()

    for path in (args.closed, args.eco):
        if not path.is_file():
            sys.exit(f"CHANGES FAIL: no {path}")
    closed, eco = components(args.closed), components(args.eco)
    failed = []

    # MACROS
    for name, (master, status, place) in sorted(closed.items()):
        if master not in args.macros:
            continue
        now = eco.get(name)
        if now != (master, status, place):
            failed.append(f"macro {name} was {status} {place}, is {now[1:] if now else 'gone'}")

    # STANDARD CELLS
    def cells(design):
        return {name: value for name, value in design.items() if value[0] not in args.macros and not PHYSICAL_ONLY.match(value[0])}

    before, after = cells(closed), cells(eco)
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    kept = before.keys() & after.keys()
    resized = {name for name in kept if before[name][0] != after[name][0]}
    moved = {name for name in kept if before[name][2] != after[name][2]}
    changed = len(added) + len(removed) + len(resized | moved)
    share = 100.0 * changed / len(before)

    rows = [("closed standard cells", len(before)), ("added", len(added)), ("removed", len(removed)),
            ("resized", len(resized)), ("moved", len(moved)), ("resized and moved", len(resized & moved)),
            ("changed", changed)]
    for label, count in rows:
        print(f"{label:24} {count:8,}")
    print(f"{'changed share':24} {share:8.2f}%  (limit: under {LIMIT_PCT:g}%)")
    if share >= LIMIT_PCT:
        failed.append(f"{share:.2f}% of the closed standard cells changed")
    for line in failed[:20]:
        print(f"FAIL {line}")
    if failed:
        print(f"CHANGES FAIL: {len(failed)} faults")
        return 1
    print("CHANGES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
