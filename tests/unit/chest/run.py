#!/usr/bin/env python3
"""Build the channel-estimate unit bench in Verilator and run every vector set."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
SOURCES = (ROOT / "tests" / "unit" / "chest" / "files.f").read_text().split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "chest"))
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases" / "unit_chest"))
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    generator = ROOT / "tests" / "unit" / "chest" / "gen_vectors.py"
    if subprocess.run([sys.executable, str(generator), "--check"], stdout=subprocess.DEVNULL).returncode != 0:
        print("UNIT FAIL chest: the committed vectors differ from the generator")
        return 1

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", args.jobs,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_chest",
               "-Mdir", str(build / "obj"), "-o", "bench"]
    command += [str(ROOT / source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("UNIT FAIL chest: build")
        return 1

    failures = 0
    cases = sorted(p for p in pathlib.Path(args.cases).iterdir() if (p / "stimulus.hex").exists())
    for case in cases:
        run = subprocess.run([str(build / "obj" / "bench"), f"+case={case}"], capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.strip()]
        passed = run.returncode == 0 and "BENCH PASS" in lines
        for line in lines:
            if line.startswith("chest ") or line.startswith("MISMATCH"):
                print(line)
        if not passed:
            failures += 1
            print(run.stderr.strip()[-2000:])
        print(f"{'PASS' if passed else 'FAIL'} chest {case.name}")
    if not cases:
        failures = 1
    print(f"UNIT {'PASS' if failures == 0 else 'FAIL'} chest: {len(cases) - failures} of {len(cases)} vector sets")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
