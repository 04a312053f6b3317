#!/usr/bin/env python3
"""Build and run the combiner unit bench for both correlator counts, and the model checks."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
RTL = ["rtl/ssbd_pkg.sv", "rtl/lib/ssbd_rf_128x64.sv", "rtl/ssbd_sss_order.sv",
       "rtl/ssbd_combiner_cordic.sv", "rtl/ssbd_combiner_phasor.sv", "rtl/ssbd_combiner_tracker.sv",
       "rtl/ssbd_combiner_rotate.sv", "rtl/ssbd_combiner.sv", "sim/models/fakeregfile_128x64.sv"]
BENCH = ["tests/unit/combiner/tb_combiner.sv"]


def run_bench(build, correlators, cases):
    out = build / f"dmrs{correlators}"
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_combiner", "-Mdir", str(out), "-o", "bench",
               f"+define+SSBD_DMRS_CORRELATORS={correlators}"] + RTL + BENCH
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"FAIL dmrs{correlators}: build, see {out / 'build.log'}")
            return False
    with open(out / "run.log", "w") as log:
        result = subprocess.run([str(out / "bench"), f"+cases={cases}/dmrs{correlators}"], cwd=ROOT,
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
    lines = [line.strip() for line in open(out / "run.log") if line.strip()]
    for line in lines:
        if line.startswith(("ERROR", "FIGURE", "BENCH", "%Error")):
            print(f"  dmrs{correlators}: {line}")
    passed = result.returncode == 0 and "BENCH PASS" in lines
    print(f"{'PASS' if passed else 'FAIL'} dmrs{correlators} bench")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "combiner"))
    parser.add_argument("--cases", default="tests/cases/unit_combiner")
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    results = []
    model = subprocess.run([sys.executable, str(HERE / "test_model.py")], cwd=ROOT)
    results.append(model.returncode == 0)
    for correlators in (8, 4):
        results.append(run_bench(build, correlators, args.cases))
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
