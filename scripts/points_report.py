#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

UNITS = ["u_capture", "u_fft", "u_chest", "u_combiner", "u_sss", "u_dmrs", "u_ctrl"]
LINE = re.compile(r"^(undecided registers|only in the RTL:|only in the final netlist:)\s+(\S+)$")


def family(name):
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def unit_of(name, units):
    for unit in units:
        if name.startswith(unit + "."):
            return unit
    return "top level"


def main():
    parser = argparse.ArgumentParser(description="Compare points of the rtl check that rest on random runs")
    parser.add_argument("points", help="points.txt of the rtl check")
    parser.add_argument("--report", help="report.json of the same run, to reconcile the count")
    parser.add_argument("--units", default=" ".join(UNITS))
    arguments = parser.parse_args()
    units = arguments.units.split()

    kinds = Counter()
    families = defaultdict(Counter)
    others = defaultdict(Counter)
    try:
        with open(arguments.points) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                match = LINE.match(line.strip())
                if not match:
                    print(f"points report: {arguments.points}:{number}: unparsed line: {line.strip()}", file=sys.stderr)
                    return 1
                kind, name = match.groups()
                kinds[kind] += 1
                if kind == "undecided registers":
                    families[unit_of(name, units)][family(name)] += 1
                else:
                    others[kind.rstrip(":")][family(name)] += 1
    except OSError as error:
        print(f"points report: {error}", file=sys.stderr)
        return 1
    undecided = kinds["undecided registers"]
    if not sum(kinds.values()):
        print(f"points report: {arguments.points} is empty", file=sys.stderr)
        return 1

    print(f"{sum(kinds.values())} lines: " + ", ".join(f"{count} {kind.rstrip(':')}" for kind, count in kinds.items()))
    if arguments.report:
        try:
            with open(arguments.report) as handle:
                check = json.load(handle)["checks"]["rtl"]
        except (OSError, KeyError, ValueError) as error:
            print(f"points report: no rtl check in {arguments.report}: {error}", file=sys.stderr)
            return 1
        notes = " ".join(check.get("notes", []))
        stated = re.search(r"(\d+) of (\d+) compare points rest on", notes)
        registers = next((item["text"] for item in check.get("items", []) if item.get("name") == "registers"), "")
        if not stated:
            print(f"points report: {arguments.report} states no count of compare points on random runs", file=sys.stderr)
            return 1
        print(f"the rtl check states {stated.group(1)} of {stated.group(2)} compare points on random runs; "
              f"registers: {registers}")
        if int(stated.group(1)) != undecided:
            print(f"points report: {undecided} undecided registers listed, {stated.group(1)} stated", file=sys.stderr)
            return 1

    print()
    print(f"{'unit':<12} {'undecided':>9} {'families':>8}")
    for unit in units + ["top level"]:
        if families[unit]:
            print(f"{unit:<12} {sum(families[unit].values()):>9} {len(families[unit]):>8}")
    print(f"{'all':<12} {undecided:>9} {sum(len(item) for item in families.values()):>8}")

    print()
    print(f"{'instance':<28} {'undecided':>9} {'families':>8}")
    for unit in units + ["top level"]:
        instances = defaultdict(Counter)
        for name, count in families[unit].items():
            instances[name.rsplit(".", 1)[0]][name] = count
        for instance, names in sorted(instances.items(), key=lambda item: -sum(item[1].values())):
            print(f"{instance:<28} {sum(names.values()):>9} {len(names):>8}")

    print()
    print(f"{'family':<52} {'bits':>5}")
    for unit in units + ["top level"]:
        for name, count in sorted(families[unit].items(), key=lambda item: (-item[1], item[0])):
            print(f"{name:<52} {count:>5}")

    for kind, names in others.items():
        print()
        print(kind)
        for name, count in sorted(names.items()):
            print(f"  {name:<50} {count:>5}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
