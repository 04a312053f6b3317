#!/usr/bin/env python3
"""Line and toggle coverage of the lines that the CR-1 patch adds, over the CR-1 runs on the patched RTL."""
import argparse
import json
import pathlib
import re
import subprocess
import sys

import run_bench

ROOT = run_bench.ROOT
HUNK = re.compile(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@")
COUNT = re.compile(r"^([ %~+])(\d+)\s")


def added_lines(patch):
    """File name and line numbers, in the patched file, of every line that the patch adds."""
    added = {}
    name = None
    line = 0
    for text in patch.read_text().splitlines():
        if text.startswith("+++ "):
            name = pathlib.Path(text[4:].split("\t")[0]).name
            continue
        match = HUNK.match(text)
        if match:
            line = int(match.group(1))
            continue
        if name is None or text.startswith("---"):
            continue
        if text.startswith("+"):
            added.setdefault(name, []).append(line)
            line += 1
        elif text.startswith(" "):
            line += 1
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/cr1/design.json")
    parser.add_argument("--patch", default="eco/cr1/rtl.patch")
    parser.add_argument("--build", default="build/cr1/coverage")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    out = ROOT / args.build
    binary = run_bench.build(design, out / "dmrs4", [], args.threads, options=["--coverage-line", "--coverage-toggle"])
    if binary is None:
        sys.exit("CR-1 COVERAGE FAIL: the bench did not build")

    # RUNS
    data = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.split("=", 1)[1].split()[0]
        data.append(out / f"{name}.dat")
        passed, _, _ = run_bench.run(binary, plusargs, design["clocks"][0]["period_ns"], out / f"{name}.log",
                                     [f"+verilator+coverage+file+{data[-1]}"])
        if not passed:
            sys.exit(f"CR-1 COVERAGE FAIL: {name} failed")

    # ANNOTATION
    annotated = out / "annotated"
    subprocess.run(["verilator_coverage", "--annotate", str(annotated), "--annotate-all"] + [str(path) for path in data],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)

    # CHANGED LINES
    # A declaration counts its signal's toggles, a statement its executions. Comments, assigns
    # and the ends of begin/end pairs carry no count of their own.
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
            hits = int(match.group(2))
            if hits == 0:
                missed.append(f"{name}:{number}")
            print(f"{hits:9d} {name}:{number}: {shown[match.end():].strip()}")

    if missed or not counted:
        print("CR-1 COVERAGE FAIL: not reached " + ", ".join(missed) if missed else "CR-1 COVERAGE FAIL: no counted line")
        sys.exit(1)
    print(f"CR-1 COVERAGE PASS: {counted} of {counted} counted lines that the patch adds are reached")


if __name__ == "__main__":
    main()
