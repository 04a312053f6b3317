#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import is_banned  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if "." in name else "top level"


def main():
    parser = argparse.ArgumentParser(description="Count banned cells in a netlist, by master and unit.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--banned", type=Path, required=True, help="the derived list of banned cells")
    args = parser.parse_args()

    for path in (args.netlist, args.banned):
        if not path.is_file():
            sys.exit(f"BANNED FAIL: no {path}")
    listed = {line.strip() for line in args.banned.read_text().splitlines() if line.strip() and not line.startswith("#")}
    if not listed:
        sys.exit(f"BANNED FAIL: {args.banned} lists no cell")

    instances = [(master, name) for master, name in INSTANCE.findall(args.netlist.read_text()) if master not in KEYWORDS]
    if not instances:
        sys.exit(f"BANNED FAIL: no instance read from {args.netlist}")
    found = collections.Counter((master, unit_of(name)) for master, name in instances if master in listed or is_banned(master))

    print(f"{len(instances):,} instances read from {args.netlist}")
    if found:
        print(f"{'master':28} {'unit':12} count")
        for (master, unit), count in sorted(found.items()):
            print(f"{master:28} {unit:12} {count}")
        print(f"BANNED FAIL: {sum(found.values())} banned instances")
        return 1
    print("BANNED PASS: no banned instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
