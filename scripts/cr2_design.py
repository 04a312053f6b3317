#!/usr/bin/env python3
"""Write the design files of the CR-2 copy: the twelve twin runs on the released bench, and the wrap run on
the bench copy with raised tables."""
import argparse
import json
import os
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PREFIX = "cr2_"
TWIN_EXTRA = ["+test=cr2_discard"]
WRAP_RUNS = ["+test=cr2_sequence"]
HELD_EXPONENT_RUNS = ["+test=cr2_held_exponent"]
BENCH_RUNS_MAX = 12                     # sign-off's bench check


def copied(names, folder, copy):
    """The same files, named in the copy of their folder."""
    out = []
    for name in names:
        if not name.startswith(folder + "/"):
            sys.exit(f"CR-2 DESIGN FAIL: design.json names {name} outside {folder}/")
        out.append(f"{copy}/{name[len(folder) + 1:]}")
    return out


def missing(design):
    paths = [path for path in design["files"] + design["bench"]["files"] + [design["model"]]
             if not (ROOT / path).exists()]
    cases = ROOT / design["bench"]["data"][0]
    paths += [str(cases / word[len("+test="):]) for run in design["bench"]["plusargs"]
              for word in run.split() if word.startswith("+test=") and not (cases / word[len("+test="):]).is_dir()]
    return paths


def write(design, path):
    """Write through a temporary file, because sign-off runs may read the design file at any time."""
    out = ROOT / path
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_name(out.name + ".new")
    temporary.write_text(json.dumps(design, indent=2) + "\n")
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/cr2/rtl", help="patched copy of rtl/, from the repository root")
    parser.add_argument("--model", default="build/cr2/model", help="patched copy of model/")
    parser.add_argument("--wrap-bench", default="build/cr2/tb_wrap", help="copy of tb/ with the raised tables")
    parser.add_argument("--out", default="build/cr2/design.json")
    parser.add_argument("--wrap-out", default="build/cr2/design_wrap.json")
    parser.add_argument("--held-exponent", action="store_true",
                        help="also list the run of candidates lost under their read watch, in the wrap design")
    args = parser.parse_args()

    released = json.loads((ROOT / "design.json").read_text())

    # RTL AND MODEL
    twins = json.loads(json.dumps(released))
    twins["files"] = copied(released["files"], "rtl", args.rtl)
    if twins["model"].startswith("model/"):
        twins["model"] = f"{args.model}/{twins['model'][len('model/'):]}"

    # TWIN RUNS ON THE RELEASED BENCH
    runs = []
    for plusargs in released["bench"]["plusargs"]:
        words = plusargs.split()
        renamed = [f"+test={PREFIX}{word[len('+test='):]}" if word.startswith("+test=") else word for word in words]
        runs.append(" ".join(renamed))
    twins["bench"]["plusargs"] = runs + TWIN_EXTRA
    if len(twins["bench"]["plusargs"]) > BENCH_RUNS_MAX:
        sys.exit(f"CR-2 DESIGN FAIL: {len(twins['bench']['plusargs'])} twin runs, at most {BENCH_RUNS_MAX}")
    if any(not name.startswith("tb/") for name in twins["bench"]["files"]):
        sys.exit("CR-2 DESIGN FAIL: the twin runs must use the released bench in tb/")

    # WRAP RUN ON THE BENCH COPY
    wrap = json.loads(json.dumps(twins))
    wrap["bench"]["files"] = copied(released["bench"]["files"], "tb", args.wrap_bench)
    wrap["bench"]["plusargs"] = WRAP_RUNS

    # The twin list is at sign-off's maximum, so the held-exponent run goes with the wrap run. Its
    # results are the same on the bench copy, whose larger tables change nothing else.
    if args.held_exponent:
        wrap["bench"]["plusargs"] = WRAP_RUNS + HELD_EXPONENT_RUNS

    absent = missing(twins) + [path for path in missing(wrap) if path not in missing(twins)]
    if absent:
        sys.exit("CR-2 DESIGN FAIL: missing " + ", ".join(absent))

    write(twins, args.out)
    write(wrap, args.wrap_out)
    print(f"{args.out}: {len(twins['files'])} RTL files from {args.rtl}, released bench, "
          f"{len(twins['bench']['plusargs'])} bench runs")
    wrap_runs = len(wrap["bench"]["plusargs"])
    print(f"{args.wrap_out}: the same RTL, bench copy {args.wrap_bench}, {wrap_runs} bench run{'s' if wrap_runs > 1 else ''}")


if __name__ == "__main__":
    main()
