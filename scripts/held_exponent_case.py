#!/usr/bin/env python3
"""Run the held-exponent run on RTL without the fix, which must fail at the occasions after each lost candidate."""
import argparse
import json
import re
import shutil
import sys

import run_bench

ROOT = run_bench.ROOT
RUN = "held_exponent"
DIFFERENCE = re.compile(r"^ERROR .*result: result (\d+) beat \d+")
COMPARED = re.compile(r"^(\d+) of (\d+) results compared")
CANDIDATE = 0
LOST = 1 << 35
NEW_COMBINATION = 1 << 32
AFTER_TRACK_LOSS = [4, 5, 6, 7]           # occasions of case A after its lost candidate


def read_rows(path):
    return [[int(word, 16) for word in line.split()] for line in path.read_text().splitlines() if line.strip()]


def occasions(beat0):
    return (beat0 >> 24) & 0x7F


def case_results(rows):
    """Indices of case A's four occasions after its lost candidate, and of case B's result after its own."""
    lost = [index for index, row in enumerate(rows) if row[0] >> 62 == CANDIDATE and row[0] & LOST]
    if len(lost) != 2 or lost[1] + 1 >= len(rows):
        return None, None, f"{len(lost)} lost results, the run must have two, each followed by a result"
    track = list(range(lost[0] + 1, lost[0] + 1 + len(AFTER_TRACK_LOSS)))
    if [occasions(rows[index][0]) for index in track] != AFTER_TRACK_LOSS:
        return None, None, f"the results after the first lost one are not occasions {AFTER_TRACK_LOSS}"
    restart = lost[1] + 1
    if not rows[restart][0] & NEW_COMBINATION or occasions(rows[restart][0]) != 1:
        return None, None, "the result after the second lost one does not start a new combination"
    return track, restart, None


def bench(binary, plusargs, period, log):
    """Results that differ, and whether the run reached its verdict with every result compared."""
    passed, _, _ = run_bench.run(binary, plusargs, period, log)
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    differing = []
    for line in lines:
        match = DIFFERENCE.match(line)
        if match and int(match.group(1)) not in differing:
            differing.append(int(match.group(1)))
    others = [line for line in lines if line.startswith("ERROR") and not DIFFERENCE.match(line)]
    compared = [COMPARED.match(line) for line in lines if COMPARED.match(line)]
    complete = bool(compared) and compared[-1].group(1) == compared[-1].group(2)
    ended = bool(lines) and lines[-1] in ("BENCH PASS", "BENCH FAIL")
    return passed, differing, others, complete, ended


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/cr1/design.json", help="design file of a CR-1 or CR-2 copy")
    parser.add_argument("--build", default="build/cr1/held_exponent_case")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--variants", default="dmrs4,dmrs8")
    args = parser.parse_args()

    # RUN AND ITS CASES
    design = json.loads((ROOT / args.design).read_text())
    tests = [word[len("+test="):] for run in design["bench"]["plusargs"] for word in run.split()
             if word.startswith("+test=")]
    prefixes = {test.split("_", 1)[0] for test in tests}
    if len(prefixes) != 1:
        sys.exit(f"HELD EXPONENT CASE FAIL: {args.design} lists runs of {len(prefixes)} changes")
    name = f"{prefixes.pop()}_{RUN}"
    cases = ROOT / design["bench"]["data"][0]
    folder = cases / name
    if not (folder / "expected.txt").exists():
        sys.exit(f"HELD EXPONENT CASE FAIL: no run folder {folder}")
    rows = read_rows(folder / "expected.txt")
    track, restart, problem = case_results(rows)
    if problem:
        sys.exit(f"HELD EXPONENT CASE FAIL: {name}: {problem}")
    wanted = track + [restart]

    # CASE B ALONE
    # The bench stops at its tenth error, which case A alone can reach, so a copy of the run with
    # case A's rows out of the compare masks shows case B's result on its own.
    out = ROOT / args.build
    masked = out / "masked" / name
    if masked.exists():
        shutil.rmtree(masked)
    masked.mkdir(parents=True)
    for other in ("windows.hex", "script.txt"):
        shutil.copy(folder / other, masked / other)
    rows_b = [[0, 0, 0, 0] if index in track else row for index, row in enumerate(rows)]
    (masked / "expected.txt").write_text("".join(" ".join(f"{word:016x}" for word in row) + "\n" for row in rows_b))

    # RUNS
    wrong = []
    period = design["clocks"][0]["period_ns"]
    variants = [(variant, defines) for variant, defines in (("dmrs4", []), ("dmrs8", ["SSBD_DMRS_CORRELATORS=8"]))
                if variant in args.variants.split(",")]
    if not variants:
        sys.exit(f"HELD EXPONENT CASE FAIL: no variant in {args.variants}")
    for variant, defines in variants:
        binary = run_bench.build(design, out / variant, defines, args.threads)
        if binary is None:
            wrong.append(f"{variant}: the bench did not build")
            continue

        passed, differing, others, complete, ended = bench(binary, f"+test={name}", period,
                                                           out / f"{variant}.{name}.log")
        print(f"{'FAIL' if not passed else 'PASS'}  {variant:6s} {name:20s} results differing: "
              f"{', '.join(str(index) for index in differing) or 'none'}")
        if passed:
            wrong.append(f"{variant}: {name} passed")
        elif not ended or others:
            wrong.append(f"{variant}: {name} failed on more than a result, or did not end")
        elif differing != wanted[:len(differing)] or not set(track) <= set(differing):
            wrong.append(f"{variant}: {name} differs at results {differing}, not at {wanted}")
        elif differing != wanted and complete:
            wrong.append(f"{variant}: {name} compared every result but not {restart} as wrong")

        passed, differing, others, complete, ended = bench(binary, f"+test={name} +cases={masked.parent}", period,
                                                           out / f"{variant}.{name}.case_b.log")
        print(f"{'FAIL' if not passed else 'PASS'}  {variant:6s} {name:20s} case B alone, results differing: "
              f"{', '.join(str(index) for index in differing) or 'none'}")
        if passed:
            wrong.append(f"{variant}: case B passed")
        elif not ended or others or not complete or differing != [restart]:
            wrong.append(f"{variant}: case B differs at results {differing}, not at {restart} alone")

    if wrong:
        print("HELD EXPONENT CASE FAIL: " + "; ".join(wrong))
        sys.exit(1)
    print(f"HELD EXPONENT CASE PASS: without the fix {name} fails at results {', '.join(map(str, track))} "
          f"(occasions 4 to 7 after the lost new combination) and {restart} (first result after the lost "
          f"candidate after rst_n), with {' and '.join(variant for variant, _ in variants)}")


if __name__ == "__main__":
    main()
