#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/unit")
    args = parser.parse_args()
    build = ROOT / args.build

    units = {
        "capture": ["bash", "tests/unit/capture/run.sh", str(build / "capture")],
        "fft": ["bash", "tests/unit/fft/run.sh"],
        "chest": [sys.executable, "tests/unit/chest/run.py", "--build", str(build / "chest")],
        "combiner": [sys.executable, "tests/unit/combiner/run.py", "--build", str(build / "combiner")],
        "sss": ["bash", "tests/unit/sss/run.sh"],
        "dmrs": [sys.executable, "tests/unit/dmrs/run.py", "--build", str(build / "dmrs")],
        "ctrl": ["bash", "tests/unit/ctrl/run.sh", str(build / "ctrl")],
    }
    failures = []
    for name, command in units.items():
        environment = dict(os.environ, BUILD=str(build / name))
        (build / name).mkdir(parents=True, exist_ok=True)
        log = build / f"{name}.log"
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
        print(f"{'PASS' if result.returncode == 0 else 'FAIL'}  {name:9s} {log.relative_to(ROOT)}")
        if result.returncode != 0:
            failures.append(name)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
