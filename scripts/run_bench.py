#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import scan_shift  # noqa: E402


def netlist_sources(netlist, out):
    """Kit cell models and a copy of the netlist with every cell named by its RVT variant, as the shift run does."""
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = [kit / name for name in scan_shift.KIT_MODELS]
    missing = [str(path) for path in models if not path.exists()]
    if missing:
        sys.exit(f"missing cell models: {missing}")
    out.mkdir(parents=True, exist_ok=True)
    copy = out / "netlist.v"
    text = pathlib.Path(netlist).read_text()
    copy.write_text(scan_shift.ANY_CLOCK_GATE.sub("ICGx1_ASAP7_75t_R ", scan_shift.OTHER_VT.sub(r"\1R", text)))
    return ["-Wno-MODDUP", "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
            "-f", "tests/scan/models.f", "tests/netlist/flop_cells.sv"] + [str(path) for path in models] + [str(copy)]


def build(design, out, defines, threads=4, netlist=None, options=()):
    bench = design["bench"]
    if netlist is None:
        files = design["files"] + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim" / "models").glob("*.sv"))
    else:
        files = netlist_sources(netlist, out.with_name(out.name + "_netlist"))
    files += bench["files"]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"], "-Mdir", str(out), "-o", "bench"]
    command += [f"+define+{name}" for name in defines] + list(options)
    command += files
    log = out.with_suffix(".build.log")
    out.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        # The log stays in the build folder, which a CI run does not keep:
        # its last lines and the free disk space go to the output as well.
        print(f"BUILD FAIL {out.name}: see {log}")
        for line in log.read_text(errors="replace").splitlines()[-15:]:
            print(f"  | {line}")
        free = shutil.disk_usage(out).free / 2**30
        print(f"  free disk space in {out}: {free:.1f} GiB")
        return None
    return out / "bench"


def run(binary, plusargs, period_ns, log, extra=(), timeout=300):
    command = [str(binary)] + plusargs.split() + list(extra) + [f"+period_ns={period_ns}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {timeout} s\n")
            return False, time.time() - start, []
    seconds = time.time() - start
    lines = [line.strip() for line in open(log) if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE")]
    return passed, seconds, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/sim")
    parser.add_argument("--only", default="")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--variants", default="dmrs4,dmrs8")
    parser.add_argument("--netlist", help="run the bench on this netlist in place of the RTL (four correlators)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state of a netlist")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    out = ROOT / args.build
    variants = [(name, defines) for name, defines in (("dmrs4", []), ("dmrs8", ["SSBD_DMRS_CORRELATORS=8"]))
                if name in args.variants.split(",")]
    # A netlist starts from random values, as sign-off's gate-level runs do, and runs slower.
    extra, timeout = ([], 300)
    if args.netlist:
        variants = [("netlist", [])]
        extra, timeout = ([f"+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], 3600)
    failures = 0
    total = 0.0
    for name, defines in variants:
        binary = build(design, out / name, defines, args.threads, args.netlist)
        if binary is None:
            failures += 1
            continue
        for plusargs in design["bench"]["plusargs"]:
            if args.only and args.only not in plusargs:
                continue
            label = plusargs.replace("+", "").replace(" ", ",")
            log = out / f"{name}.{label}.log"
            passed, seconds, figures = run(binary, plusargs, period, log, extra, timeout)
            total += seconds if name != "dmrs8" else 0.0
            failures += 0 if passed else 1
            print(f"{'PASS' if passed else 'FAIL'}  {name:6s} {label:28s} {seconds:6.1f} s  {' '.join(figures)}")
    print(f"bench runs of the main variant: {total:.1f} s in all")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
