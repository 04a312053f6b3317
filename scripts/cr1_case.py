#!/usr/bin/env python3
"""Run the CR-1 bench runs on the released RTL, which must fail exactly where CR-1 changes a result."""
import argparse
import json
import pathlib
import re
import sys

import run_bench

ROOT = run_bench.ROOT
DIFFERENCE = re.compile(r"^ERROR .*result: (result \d+ beat \d+.*)$")


def changed_by_cr1(cases, name):
    """A CR-1 run must fail when its expected results differ from the released run's, or it has none."""
    released = cases / name[len("cr1_"):] / "expected.txt"
    return not released.exists() or released.read_text() != (cases / name / "expected.txt").read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/cr1/design.json")
    parser.add_argument("--released", default="design.json")
    parser.add_argument("--build", default="build/cr1/sim_case")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # CR-1 runs, released RTL
    design = json.loads((ROOT / args.design).read_text())
    design["files"] = json.loads((ROOT / args.released).read_text())["files"]
    cases = ROOT / design["bench"]["data"][0]
    out = ROOT / args.build
    binary = run_bench.build(design, out / "dmrs4", [], args.threads)
    if binary is None:
        sys.exit("CR-1 CASE FAIL: the bench did not build")

    wrong = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.split("=", 1)[1].split()[0]
        log = out / f"{name}.log"
        passed, _, _ = run_bench.run(binary, plusargs, design["clocks"][0]["period_ns"], log)
        differences = [match.group(1) for line in log.read_text().splitlines()
                       if (match := DIFFERENCE.match(line))]
        must_fail = changed_by_cr1(cases, name)
        print(f"{'FAIL' if not passed else 'PASS'}  {name:18s} {'changed by CR-1' if must_fail else 'unchanged'}")
        for line in differences:
            print(f"      {line}")
        if must_fail and (passed or not differences):
            wrong.append(f"{name} {'passed' if passed else 'failed without a result difference'}")
        elif not must_fail and not passed:
            wrong.append(f"{name} failed")

    if wrong:
        print("CR-1 CASE FAIL: " + ", ".join(wrong))
        sys.exit(1)
    print("CR-1 CASE PASS: the released RTL fails every CR-1 run whose results CR-1 changes, and passes the others")


if __name__ == "__main__":
    main()
