#!/usr/bin/env python3
"""Model checks, a check of the committed vectors, the combiner unit bench for both correlator counts and the hold check's bad case."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent


def run_bench(build, correlators, cases):
    out = build / f"dmrs{correlators}"
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_combiner", "-Mdir", str(out), "-o", "bench",
               f"+define+SSBD_DMRS_CORRELATORS={correlators}", "-f", str(HERE / "files.f")]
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


def run_hold_case(build, cases):
    # The hold check must reject a rotate stage whose SSS stream also loads on DMRS steps.
    out = build / "hold_case"
    out.mkdir(parents=True, exist_ok=True)
    source = (ROOT / "rtl" / "ssbd_combiner_rotate.sv").read_text()
    enable = "if (live[8] && !tag[8].dmrs) begin"
    if enable not in source:
        print("FAIL hold case: the SSS stream enable is not in the rotate stage")
        return False
    (out / "ssbd_combiner_rotate.sv").write_text(source.replace(enable, "if (live[8]) begin"))
    files = []
    for line in (HERE / "files.f").read_text().split():
        files.append(str(out / "ssbd_combiner_rotate.sv") if line.endswith("ssbd_combiner_rotate.sv") else line)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_combiner", "-Mdir", str(out), "-o", "bench",
               "+define+SSBD_DMRS_CORRELATORS=4"] + files
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"FAIL hold case: build, see {out / 'build.log'}")
            return False
    with open(out / "run.log", "w") as log:
        result = subprocess.run([str(out / "bench"), f"+cases={cases}/dmrs4"], cwd=ROOT,
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
    text = (out / "run.log").read_text()
    rejected = result.returncode != 0 and "hold check: SSS stream loaded without an SSS step" in text
    print(f"{'PASS' if rejected else 'FAIL'} hold check {'rejects' if rejected else 'misses'} an SSS stream that loads on DMRS steps")
    return rejected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "combiner"))
    parser.add_argument("--cases", default="tests/cases/unit_combiner")
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    results = []
    model = subprocess.run([sys.executable, str(HERE / "test_model.py")], cwd=ROOT)
    results.append(model.returncode == 0)

    # the committed vectors must be what the generator writes now
    fresh = build / "cases"
    same = True
    for correlators in (8, 4):
        subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), "--out", str(fresh),
                        "--correlators", str(correlators)], cwd=ROOT, stdout=subprocess.DEVNULL, check=True)
        for path in sorted((fresh / f"dmrs{correlators}").iterdir()):
            committed = ROOT / args.cases / f"dmrs{correlators}" / path.name
            if not committed.exists() or committed.read_bytes() != path.read_bytes():
                print(f"FAIL vectors: {committed} differs from the generator")
                same = False
    if same:
        print("PASS vectors match the generator")
    results.append(same)
    for correlators in (8, 4):
        results.append(run_bench(build, correlators, args.cases))
    results.append(run_hold_case(build, args.cases))
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
