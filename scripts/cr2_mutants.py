#!/usr/bin/env python3
"""Mutants of the CR-2 logic in the patched sequencer, each run against the CR-2 bench runs."""
import argparse
import json
import shutil
import sys

import cr1_mutants
import run_bench

ROOT = run_bench.ROOT
SOURCE = cr1_mutants.SOURCE

TERM_A = "(be_done & done_result)"
QUEUED = f"assign result_queued = {TERM_A} | retire;"
WRITE = "      result_write <= result_queued;"
RESET = "      discard_seen <= 1'b0;\n      result_seq <= 16'd0;"
COUNT = "      if (result_queued) begin\n        result_seq <= result_seq + 1'b1;"
LOST = "1'b1, 1'b0, done_cand.detect_only, 1'b0, 1'b0, occasions, result_seq, 8'd0};"
NORMAL = "be_occasions,\n                         result_seq, 8'd0};"
HEAD = "~head_bad, head_bad, head_cand.detect_only, 1'b0, 1'b0, occasions, result_seq, 8'd0};"
STATUS = "ptr_valid, discard_seen, result_seq, 38'd0};"

# One bit of one condition, operator, constant or register, inverted or stuck, or a lost reset.
MUTANTS = [
    ("result_queued stuck at 0", QUEUED, "assign result_queued = 1'b0;"),
    ("result_queued stuck at 1", QUEUED, "assign result_queued = 1'b1;"),
    ("result_queued inverted", QUEUED, f"assign result_queued = ~({TERM_A} | retire);"),
    ("OR of the two terms as AND", QUEUED, f"assign result_queued = {TERM_A} & retire;"),
    ("be_done stuck at 1 in the back-end term", TERM_A, "(1'b1 & done_result)"),
    ("be_done stuck at 0 in the back-end term", TERM_A, "(1'b0 & done_result)"),
    ("done_result stuck at 1", TERM_A, "(be_done & 1'b1)"),
    ("done_result stuck at 0", TERM_A, "(be_done & 1'b0)"),
    ("done_result inverted", TERM_A, "(be_done & ~done_result)"),
    ("retire stuck at 0", QUEUED, f"assign result_queued = {TERM_A} | 1'b0;"),
    ("retire stuck at 1", QUEUED, f"assign result_queued = {TERM_A} | 1'b1;"),
    ("result_write inverted", WRITE, "      result_write <= ~result_queued;"),
    ("result_write stuck at 0", WRITE, "      result_write <= 1'b0;"),
    ("result_seq reset value 1", RESET, RESET.replace("16'd0", "16'd1")),
    ("result_seq reset bit 15 set", RESET, RESET.replace("16'd0", "16'h8000")),
    ("result_seq without reset", RESET, "      discard_seen <= 1'b0;"),
    ("count enable inverted", COUNT, COUNT.replace("if (result_queued)", "if (!result_queued)")),
    ("count enable stuck at 1", COUNT, COUNT.replace("if (result_queued)", "if (1'b1)")),
    ("count enable stuck at 0", COUNT, COUNT.replace("if (result_queued)", "if (1'b0)")),
    ("increment stuck at 0", COUNT, COUNT.replace("+ 1'b1", "+ 1'b0")),
    ("increment as decrement", COUNT, COUNT.replace("+ 1'b1", "- 1'b1")),
    ("count bit 0 stuck at 1", COUNT, COUNT.replace("result_seq + 1'b1", "(result_seq + 1'b1) | 16'h0001")),
    ("count bit 15 stuck at 0", COUNT, COUNT.replace("result_seq + 1'b1", "(result_seq + 1'b1) & 16'h7fff")),
    ("back-end lost result: number stuck at 0", LOST, LOST.replace("result_seq, 8'd0", "16'd0, 8'd0")),
    ("back-end lost result: number bit 0 inverted", LOST, LOST.replace("result_seq,", "result_seq ^ 16'd1,")),
    ("back-end lost result: bit 0 stuck at 1", LOST, LOST.replace("8'd0}", "8'd1}")),
    ("normal result: number stuck at 0", NORMAL, NORMAL.replace("result_seq, 8'd0", "16'd0, 8'd0")),
    ("normal result: number bit 0 inverted", NORMAL, NORMAL.replace("result_seq,", "result_seq ^ 16'd1,")),
    ("normal result: bit 0 stuck at 1", NORMAL, NORMAL.replace("8'd0}", "8'd1}")),
    ("lost or bad at the head: number stuck at 0", HEAD, HEAD.replace("result_seq, 8'd0", "16'd0, 8'd0")),
    ("lost or bad at the head: number bit 0 inverted", HEAD, HEAD.replace("result_seq,", "result_seq ^ 16'd1,")),
    ("lost or bad at the head: bit 0 stuck at 1", HEAD, HEAD.replace("8'd0}", "8'd1}")),
    ("status: number stuck at 0", STATUS, STATUS.replace("result_seq, 38'd0", "16'd0, 38'd0")),
    ("status: number bit 0 inverted", STATUS, STATUS.replace("result_seq,", "result_seq ^ 16'd1,")),
    ("status: number bit 15 stuck at 0", STATUS, STATUS.replace("result_seq,", "{1'b0, result_seq[14:0]},")),
    ("status: bit 0 stuck at 1", STATUS, STATUS.replace("38'd0}", "38'd1}")),
]

# The runs most likely to fail go first, and a mutant stops at its first failing run.
FIRST = ["+test=cr2_discard", "+test=cr2_config", "+test=cr2_rst_mid"]


def inside(path, folder):
    """The part of path below folder, or None."""
    try:
        return (ROOT / path).resolve().relative_to(folder.resolve())
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", action="append", help="a CR-2 design file; repeat for each bench")
    parser.add_argument("--build", default="build/cr2/mutants")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--only", type=int, nargs="*", help="mutant numbers")
    args = parser.parse_args()

    # Every design file must hold the same RTL, and each brings its own bench and runs.
    designs = [json.loads((ROOT / path).read_text()) for path in args.design or ["build/cr2/design.json"]]
    if any(design["files"] != designs[0]["files"] for design in designs):
        sys.exit("CR-2 MUTANTS FAIL: the design files name different RTL")
    rtl = (ROOT / next(name for name in designs[0]["files"] if name.endswith(SOURCE))).parent
    period = designs[0]["clocks"][0]["period_ns"]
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
        files = [str(mutated / inside(f, rtl)) if inside(f, rtl) is not None else f for f in designs[0]["files"]]

        # BUILD AND RUN
        # The bench of the next design file is built only for a mutant that its runs leave alive.
        killer = None
        for index, design in enumerate(designs):
            mutant_design = dict(design, files=files)
            runs = ([plusargs for plusargs in FIRST if plusargs in design["bench"]["plusargs"]]
                    + [plusargs for plusargs in design["bench"]["plusargs"] if plusargs not in FIRST])
            binary = run_bench.build(mutant_design, folder / f"bench{index}", [], args.threads)
            if binary is None:
                sys.exit(f"mutant {number} ({name}) did not build")
            for plusargs in runs:
                passed, _, _ = run_bench.run(binary, plusargs, period, folder / f"{plusargs.split('=')[1]}.log")
                if not passed:
                    killer = plusargs.split("=")[1]
                    break
            shutil.rmtree(folder / f"bench{index}", ignore_errors=True)
            if killer is not None:
                break
        if killer is None and cr1_mutants.prove_equivalent(rtl, mutated, folder):
            verdict = "equivalent (proved)"
        elif killer is None:
            verdict = "SURVIVED"
            survivors.append(number)
        else:
            verdict = f"killed by {killer}"
        rows.append((number, name, verdict))
        print(f"{number:3d}  {name:48s} {verdict}", flush=True)

    killed = sum(1 for row in rows if row[2].startswith("killed"))
    proved = sum(1 for row in rows if row[2].startswith("equivalent"))
    print(f"{killed} of {len(rows)} mutants killed, {proved} proved equivalent, {len(survivors)} survived")
    sys.exit(1 if survivors or not rows else 0)


if __name__ == "__main__":
    main()
