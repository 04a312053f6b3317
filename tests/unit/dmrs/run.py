#!/usr/bin/env python3
"""Build the DMRS tester unit bench for each correlator count, run its vectors and the hold check's bad case."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
SOURCES = (ROOT / "tests" / "unit" / "dmrs" / "files.f").read_text().split()


def run_hold_case(build_root, cases, jobs):
    # The hold check must reject a tester whose metric read follows the sums on every cycle.
    build = pathlib.Path(build_root).resolve() / "hold_case"
    build.mkdir(parents=True, exist_ok=True)
    source = (ROOT / "rtl" / "ssbd_dmrs.sv").read_text()
    enable = "if (reading) begin"
    if enable not in source:
        print("FAIL hold case: the metric read enable is not in the tester")
        return False
    (build / "ssbd_dmrs.sv").write_text(source.replace(enable, "if (1'b1) begin"))
    files = [str(build / "ssbd_dmrs.sv") if source_name.endswith("ssbd_dmrs.sv") else str(ROOT / source_name)
             for source_name in SOURCES]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", jobs,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_dmrs",
               "-GCORRELATORS=4", "-Mdir", str(build), "-o", "bench"] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL hold case: build")
        return False
    run = subprocess.run([str(build / "bench"), f"+case={pathlib.Path(cases) / 'correlators4'}"],
                         capture_output=True, text=True)
    text = run.stdout + run.stderr
    rejected = run.returncode != 0 and "hold check: metric read loaded while no sum is read" in text
    print(f"{'PASS' if rejected else 'FAIL'} hold check {'rejects' if rejected else 'misses'} a metric read that loads on every cycle")
    return rejected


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
    held = run_hold_case(args.build, args.cases, args.jobs)
    passed = failures == 0 and held
    print(f"UNIT {'PASS' if passed else 'FAIL'} dmrs: {runs - failures} of {runs} correlator counts, hold case {'passed' if held else 'failed'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
