#!/usr/bin/env python3
"""Line and toggle coverage of the lines that the CR-2 patch adds, over the CR-2 runs on the patched RTL."""
import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

import run_bench
from cr1_coverage import COUNT, added_lines

ROOT = run_bench.ROOT
POINT = re.compile(r"^C '(.*)' (\d+)$")


def toggles(data):
    """Count of every toggle point, by file name and line, summed over the runs."""
    counts = collections.defaultdict(collections.Counter)
    for path in data:
        for text in path.read_text(errors="replace").splitlines():
            match = POINT.match(text)
            if match is None:
                continue
            keys = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            if keys.get("t") != "toggle":
                continue
            counts[(pathlib.Path(keys["f"]).name, int(keys["l"]))][(keys["o"], keys.get("h"))] += int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", action="append", help="a CR-2 design file; repeat for each bench")
    parser.add_argument("--patch", default="eco/cr2/rtl.patch")
    parser.add_argument("--build", default="build/cr2/coverage")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = ROOT / args.build
    data = []
    for path in args.design or ["build/cr2/design.json"]:
        design = json.loads((ROOT / path).read_text())
        binary = run_bench.build(design, out / pathlib.Path(path).stem / "dmrs4", [], args.threads,
                                 options=["--coverage-line", "--coverage-toggle"])
        if binary is None:
            sys.exit(f"CR-2 COVERAGE FAIL: the bench of {path} did not build")

        # RUNS
        for plusargs in design["bench"]["plusargs"]:
            name = plusargs.split("=", 1)[1].split()[0]
            data.append(out / f"{name}.dat")
            passed, _, _ = run_bench.run(binary, plusargs, design["clocks"][0]["period_ns"], out / f"{name}.log",
                                         [f"+verilator+coverage+file+{data[-1]}"])
            if not passed:
                sys.exit(f"CR-2 COVERAGE FAIL: {name} failed")

    # ANNOTATION
    annotated = out / "annotated"
    subprocess.run(["verilator_coverage", "--annotate", str(annotated), "--annotate-all"] + [str(path) for path in data],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)

    # CHANGED LINES
    # A declaration counts the fewest toggles of any of its bits in either direction, taken from
    # the data, because the annotation shows one figure for the whole vector. A statement counts
    # its executions. Comments, assigns and the ends of begin/end pairs carry no count of their own.
    points = toggles(data)
    counted = 0
    missed = []
    for name, lines in added_lines(ROOT / args.patch).items():
        text = (annotated / name).read_text().splitlines()
        if text and "verilator_coverage annotation" in text[0]:
            text = text[1:]
        for number in lines:
            source = text[number - 1]
            match = COUNT.match(source)
            shown = source.rstrip()
            if match is None:
                print(f"          {name}:{number}: {shown.strip()}")
                continue
            counted += 1
            bits = points.get((name, number))
            if bits:
                point, hits = min(bits.items(), key=lambda item: item[1])
                label = f"(fewest: {point[0]})"
            else:
                hits, label = int(match.group(2)), ""
            if hits == 0:
                missed.append(f"{name}:{number}")
            print(f"{hits:9d} {name}:{number}: {shown[match.end():].strip()} {label}".rstrip())

    if missed or not counted:
        print("CR-2 COVERAGE FAIL: not reached " + ", ".join(missed) if missed else "CR-2 COVERAGE FAIL: no counted line")
        sys.exit(1)
    print(f"CR-2 COVERAGE PASS: {counted} of {counted} counted lines that the patch adds are reached")


if __name__ == "__main__":
    main()
