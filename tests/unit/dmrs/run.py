#!/usr/bin/env python3
"""Build the DMRS tester unit bench for each correlator count and run its vectors."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
SOURCES = (ROOT / "tests" / "unit" / "dmrs" / "files.f").read_text().split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "dmrs"))
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases" / "unit_dmrs"))
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    generator = ROOT / "tests" / "unit" / "dmrs" / "gen_vectors.py"
    if subprocess.run([sys.executable, str(generator), "--check"], stdout=subprocess.DEVNULL).returncode != 0:
        print("UNIT FAIL dmrs: the committed vectors differ from the generator")
        return 1

    failures = 0
    runs = 0
    for correlators in (4, 8):
        case = pathlib.Path(args.cases) / f"correlators{correlators}"
        if not (case / "sweeps.hex").exists():
            continue
        runs += 1
        build = pathlib.Path(args.build).resolve() / f"correlators{correlators}"
        build.mkdir(parents=True, exist_ok=True)
        command = ["verilator", "--binary", "--timing", "--assert", "-j", args.jobs,
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_dmrs",
                   f"-GCORRELATORS={correlators}", "-Mdir", str(build), "-o", "bench"]
        command += [str(ROOT / source) for source in SOURCES]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print(f"FAIL dmrs correlators{correlators}: build")
            failures += 1
            continue
        run = subprocess.run([str(build / "bench"), f"+case={case}"], capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.strip()]
        passed = run.returncode == 0 and "BENCH PASS" in lines
        for line in lines:
            if not line.startswith("BENCH") and not line.startswith("- "):
                print(line)
        if not passed:
            failures += 1
            print(run.stderr.strip()[-2000:])
        print(f"{'PASS' if passed else 'FAIL'} dmrs correlators{correlators}")
    if runs == 0:
        failures = 1
    print(f"UNIT {'PASS' if failures == 0 else 'FAIL'} dmrs: {runs - failures} of {runs} correlator counts")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
