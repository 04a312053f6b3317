#!/usr/bin/env python3
"""Run the CR-2 bench runs on the CR-1 RTL, which must fail exactly at the results whose number CR-2 adds."""
import argparse
import json
import pathlib
import re
import shutil
import sys

import run_bench

ROOT = run_bench.ROOT
DIFFERENCE = re.compile(r"^ERROR .*result: result (\d+) beat (\d+) is [0-9a-f]+, expected")
STATUS = 1
BENCH_ERRORS = 10                       # the bench stops at this many errors
CANDIDATE_SEQUENCE = 0xFFFF << 8        # beat 0, bits 23:8
STATUS_SEQUENCE = 0xFFFF << 38          # beat 1, bits 53:38


def numbered(rows):
    """Result and beat of every compared sequence number that is not zero, the rows with the numbers
    cleared, and the rows with the numbers masked out."""
    changed = []
    cleared = []
    masked = []
    for index, words in enumerate(rows):
        beat0, beat1, mask0, mask1 = words
        if beat0 >> 62 == STATUS:
            beat, field = 1, STATUS_SEQUENCE & mask1
            cleared.append([beat0, beat1 & ~STATUS_SEQUENCE, mask0, mask1])
            masked.append([beat0, beat1 & ~STATUS_SEQUENCE, mask0, mask1 & ~STATUS_SEQUENCE])
        else:
            beat, field = 0, CANDIDATE_SEQUENCE & mask0
            cleared.append([beat0 & ~CANDIDATE_SEQUENCE, beat1, mask0, mask1])
            masked.append([beat0 & ~CANDIDATE_SEQUENCE, beat1, mask0 & ~CANDIDATE_SEQUENCE, mask1])
        if words[beat] & field:
            changed.append((index, beat))
    return changed, cleared, masked


def read_rows(path):
    return [[int(word, 16) for word in line.split()] for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", action="append", help="a CR-2 design file; repeat for each bench")
    parser.add_argument("--base", default="build/cr2/cr1/design.json", help="design file of the CR-1 copy")
    parser.add_argument("--build", default="build/cr2/sim_case")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # CR-2 RUNS, CR-1 RTL
    # Each design file has its own bench, so each gets its own build.
    out = ROOT / args.build
    base_files = json.loads((ROOT / args.base).read_text())["files"]
    wrong = []
    for path in args.design or ["build/cr2/design.json"]:
        design = json.loads((ROOT / path).read_text())
        design["files"] = base_files
        cases = ROOT / design["bench"]["data"][0]
        binary = run_bench.build(design, out / pathlib.Path(path).stem / "dmrs4", [], args.threads)
        if binary is None:
            wrong.append(f"the bench of {path} did not build")
            continue

        for plusargs in design["bench"]["plusargs"]:
            name = plusargs.split("=", 1)[1].split()[0]
            changed, cleared, masked = numbered(read_rows(cases / name / "expected.txt"))

            # Every other field must be CR-1's.
            twin = cases / f"cr1_{name[len('cr2_'):]}" / "expected.txt"
            if twin.exists() and read_rows(twin) != cleared:
                wrong.append(f"{name} differs from {twin.parent.name} in more than the sequence numbers")

            # RUN
            log = out / f"{name}.log"
            passed, seconds, _ = run_bench.run(binary, plusargs, design["clocks"][0]["period_ns"], log)
            errors = [line for line in log.read_text().splitlines() if line.startswith("ERROR")]
            seen = [(int(match.group(1)), int(match.group(2))) for line in errors if (match := DIFFERENCE.match(line))]
            print(f"{'FAIL' if not passed else 'PASS'}  {name:18s} {len(changed):6d} numbered results, "
                  f"{len(seen)} reported  {seconds:5.1f} s")
            for line in errors[:3]:
                print(f"      {line}")

            # The bench stops at its tenth error, so the numbered results that it reports
            # must be the first ones in order, and all of them where there are fewer than ten.
            if not changed:
                if not passed:
                    wrong.append(f"{name} failed")
            elif passed:
                wrong.append(f"{name} passed")
            elif len(seen) != len(errors):
                wrong.append(f"{name} failed on more than a sequence number")
            elif seen != changed[:len(seen)] or (len(seen) < len(changed) and len(seen) < BENCH_ERRORS):
                wrong.append(f"{name} reported results {seen[:10]}, not the first numbered ones {changed[:10]}")

            # SEQUENCE NUMBERS MASKED
            # With the numbers out of the compare masks, the same run must pass to its end.
            folder = out / "masked" / name
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
            for other in ("windows.hex", "script.txt"):
                shutil.copy(cases / name / other, folder / other)
            (folder / "expected.txt").write_text("".join(" ".join(f"{word:016x}" for word in row) + "\n" for row in masked))
            passed, seconds, _ = run_bench.run(binary, f"{plusargs} +cases={folder.parent}",
                                               design["clocks"][0]["period_ns"], out / f"{name}.masked.log")
            print(f"{'PASS' if passed else 'FAIL'}  {name:18s} with the numbers masked  {seconds:5.1f} s")
            if not passed:
                wrong.append(f"{name} failed with the sequence numbers masked")

    if wrong:
        print("CR-2 CASE FAIL: " + "; ".join(wrong))
        sys.exit(1)
    print("CR-2 CASE PASS: on the CR-1 RTL every CR-2 run fails at its first numbered results, "
          "and passes with the numbers masked")


if __name__ == "__main__":
    main()
