#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def build(design, out, defines):
    bench = design["bench"]
    files = design["files"] + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim" / "models").glob("*.sv")) + bench["files"]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(out), "-o", "bench"]
    command += [f"+define+{name}" for name in defines]
    command += files
    log = out.with_suffix(".build.log")
    out.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"BUILD FAIL {out.name}: see {log}")
        return None
    return out / "bench"


def run(binary, plusargs, period_ns, log):
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=300)
    seconds = time.time() - start
    lines = [line.strip() for line in open(log) if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE")]
    return passed, seconds, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/sim")
    parser.add_argument("--only", default="")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    out = ROOT / args.build
    variants = [("dmrs4", []), ("dmrs8", ["SSBD_DMRS_CORRELATORS=8"])]
    failures = 0
    total = 0.0
    for name, defines in variants:
        binary = build(design, out / name, defines)
        if binary is None:
            failures += 1
            continue
        for plusargs in design["bench"]["plusargs"]:
            if args.only and args.only not in plusargs:
                continue
            label = plusargs.replace("+", "").replace(" ", ",")
            log = out / f"{name}.{label}.log"
            passed, seconds, figures = run(binary, plusargs, period, log)
            total += seconds if name == "dmrs4" else 0.0
            failures += 0 if passed else 1
            print(f"{'PASS' if passed else 'FAIL'}  {name:6s} {label:28s} {seconds:6.1f} s  {' '.join(figures)}")
    print(f"bench runs of the main variant: {total:.1f} s in all")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
