#!/usr/bin/env python3
"""Mutants of the CR-1 logic in the patched sequencer, each run against the CR-1 bench runs."""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

import run_bench

ROOT = run_bench.ROOT
MODULE = "ssbd_ctrl_sequencer"
SOURCE = f"{MODULE}.sv"

TERM_A = "(be_done && done_lost)"
TERM_B = "(retire && head_kind == KIND_CANDIDATE)"
QUEUED = f"assign discard_queued = {TERM_A} || {TERM_B};"
SET = "      if (discard_queued) begin\n        discard_seen <= 1'b1;"
CLEAR = "      end else if (retire && head_kind == KIND_STATUS) begin\n        discard_seen <= 1'b0;"
RESET = "      lost_count <= 16'd0;\n      discard_seen <= 1'b0;"
COUNT = "      if (discard_queued) begin\n        lost_count <= lost_count + 1'b1;"
BIT54 = "ptr_valid, discard_seen, 54'd0}"
ASSERTION = re.compile(r"^\s*\w+\s*:\s*assert property.*;$", re.MULTILINE)

# One bit of one condition, operator, constant or register, inverted or stuck, or a lost reset.
MUTANTS = [
    ("discard_queued stuck at 0", QUEUED, "assign discard_queued = 1'b0;"),
    ("discard_queued stuck at 1", QUEUED, "assign discard_queued = 1'b1;"),
    ("discard_queued inverted", QUEUED, f"assign discard_queued = !({TERM_A} || {TERM_B});"),
    ("OR of the two terms as AND", QUEUED, f"assign discard_queued = {TERM_A} && {TERM_B};"),
    ("be_done stuck at 1 in the back-end term", TERM_A, "(1'b1 && done_lost)"),
    ("be_done stuck at 0 in the back-end term", TERM_A, "(1'b0 && done_lost)"),
    ("done_lost inverted", TERM_A, "(be_done && !done_lost)"),
    ("done_lost stuck at 1", TERM_A, "(be_done && 1'b1)"),
    ("retire stuck at 0 in the FIFO term", TERM_B, "(1'b0 && head_kind == KIND_CANDIDATE)"),
    ("retire stuck at 1 in the FIFO term", TERM_B, "(1'b1 && head_kind == KIND_CANDIDATE)"),
    ("candidate kind compare inverted", TERM_B, "(retire && head_kind != KIND_CANDIDATE)"),
    ("candidate kind compare stuck at 1", TERM_B, "(retire && 1'b1)"),
    ("lost counter enable inverted", COUNT, COUNT.replace("if (discard_queued)", "if (!discard_queued)")),
    ("discard_seen set condition inverted", SET, SET.replace("if (discard_queued)", "if (!discard_queued)")),
    ("discard_seen set value stuck at 0", SET, SET.replace("1'b1;", "1'b0;")),
    ("retire stuck at 1 in the clear", CLEAR, CLEAR.replace("(retire &&", "(1'b1 &&")),
    ("retire stuck at 0 in the clear", CLEAR, CLEAR.replace("(retire &&", "(1'b0 &&")),
    ("status kind compare inverted in the clear", CLEAR, CLEAR.replace("head_kind == KIND_STATUS", "head_kind != KIND_STATUS")),
    ("status kind compare stuck at 1 in the clear", CLEAR, CLEAR.replace("retire && head_kind == KIND_STATUS", "retire && 1'b1")),
    ("discard_seen clear value stuck at 1", CLEAR, CLEAR.replace("1'b0;", "1'b1;")),
    ("discard_seen reset value 1", RESET, RESET.replace("discard_seen <= 1'b0;", "discard_seen <= 1'b1;")),
    ("discard_seen without reset", RESET, "      lost_count <= 16'd0;"),
    ("bit 54 stuck at 0", BIT54, "ptr_valid, 1'b0, 54'd0}"),
    ("bit 54 stuck at 1", BIT54, "ptr_valid, 1'b1, 54'd0}"),
    ("bit 54 inverted", BIT54, "ptr_valid, ~discard_seen, 54'd0}"),
]

# The runs most likely to fail go first, and a mutant stops at its first failing run.
FIRST = ["+test=cr1_discard", "+test=cr1_config", "+test=cr1_fe_rst_mid"]


def prove_equivalent(rtl, mutated, out):
    """Yosys proves a surviving mutant's sequencer equal to the patched one, register by register."""
    gold = out / "gold.sv"
    gate = out / "gate.sv"
    gold.write_text(ASSERTION.sub("", (rtl / SOURCE).read_text()))
    gate.write_text(ASSERTION.sub("", (mutated / SOURCE).read_text()).replace(f"module {MODULE}", f"module {MODULE}_mutant", 1))
    script = (f"read_slang {rtl}/ssbd_pkg.sv {gold} {gate}; proc; opt_clean; memory; opt_clean; "
              f"equiv_make {MODULE} {MODULE}_mutant equiv; hierarchy -top equiv; "
              f"equiv_simple -seq 2; equiv_induct; equiv_status -assert")
    with open(out / "proof.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/cr1/design.json")
    parser.add_argument("--build", default="build/cr1/mutants")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--only", type=int, nargs="*", help="mutant numbers")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    rtl = ROOT / pathlib.Path(next(name for name in design["files"] if name.endswith(SOURCE))).parent
    runs = FIRST + [plusargs for plusargs in design["bench"]["plusargs"] if plusargs not in FIRST]
    period = design["clocks"][0]["period_ns"]
    out = ROOT / args.build
    text = (rtl / SOURCE).read_text()

    survivors = []
    rows = []
    for number, (name, old, new) in enumerate(MUTANTS, 1):
        if args.only and number not in args.only:
            continue
        if text.count(old) != 1:
            sys.exit(f"mutant {number} ({name}): its text is found {text.count(old)} times in {SOURCE}")

        # MUTATED COPY
        folder = out / f"m{number:02d}"
        if folder.exists():
            shutil.rmtree(folder)
        mutated = folder / "rtl"
        shutil.copytree(rtl, mutated)
        (mutated / SOURCE).write_text(text.replace(old, new))
        mutant_design = dict(design)
        mutant_design["files"] = [str((mutated / pathlib.Path(f).relative_to(rtl.relative_to(ROOT))).relative_to(ROOT))
                                  if f.startswith(str(rtl.relative_to(ROOT))) else f for f in design["files"]]

        # BUILD AND RUN
        binary = run_bench.build(mutant_design, folder / "bench", [], args.threads)
        if binary is None:
            sys.exit(f"mutant {number} ({name}) did not build")
        killer = None
        for plusargs in runs:
            passed, _, _ = run_bench.run(binary, plusargs, period, folder / f"{plusargs.split('=')[1]}.log")
            if not passed:
                killer = plusargs.split("=")[1]
                break
        if killer is None and prove_equivalent(rtl, mutated, folder):
            verdict = "equivalent (proved)"
        elif killer is None:
            verdict = "SURVIVED"
            survivors.append(number)
        else:
            verdict = f"killed by {killer}"
        rows.append((number, name, verdict))
        print(f"{number:3d}  {name:45s} {verdict}", flush=True)
        shutil.rmtree(folder / "bench", ignore_errors=True)

    killed = sum(1 for row in rows if row[2].startswith("killed"))
    proved = sum(1 for row in rows if row[2].startswith("equivalent"))
    print(f"{killed} of {len(rows)} mutants killed, {proved} proved equivalent, {len(survivors)} survived")
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
