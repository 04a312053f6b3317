#!/usr/bin/env python3
"""Write the design file of the CR-1 copy: patched RTL and the CR-1 bench runs."""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PREFIX = "cr1_"
NEW_RUNS = ["+test=cr1_discard"]
HELD_EXPONENT_RUNS = ["+test=cr1_held_exponent"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/cr1/rtl", help="patched copy of rtl/, from the repository root")
    parser.add_argument("--model", default="build/cr1/model", help="patched copy of model/")
    parser.add_argument("--out", default="build/cr1/design.json")
    parser.add_argument("--held-out", help="also write a design file with the run of candidates lost under their read "
                        "watch, since design.json is at sign-off's maximum of runs")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())

    # RTL AND MODEL
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"design.json names {name} outside rtl/")
        files.append(f"{args.rtl}/{name[len('rtl/'):]}")
    design["files"] = files
    if design["model"].startswith("model/"):
        design["model"] = f"{args.model}/{design['model'][len('model/'):]}"

    # BENCH RUNS
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        renamed = [f"+test={PREFIX}{word[len('+test='):]}" if word.startswith("+test=") else word for word in words]
        runs.append(" ".join(renamed))
    design["bench"]["plusargs"] = runs + NEW_RUNS
    held = json.loads(json.dumps(design))
    held["bench"]["plusargs"] = HELD_EXPONENT_RUNS

    missing = [path for path in design["files"] + [design["model"]] if not (ROOT / path).exists()]
    cases = ROOT / design["bench"]["data"][0]
    missing += [str(cases / word[len("+test="):]) for run in design["bench"]["plusargs"] + (HELD_EXPONENT_RUNS if args.held_out else [])
                for word in run.split() if word.startswith("+test=") and not (cases / word[len("+test="):]).is_dir()]
    if missing:
        sys.exit("missing: " + ", ".join(missing))

    out = ROOT / args.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: {len(files)} RTL files from {args.rtl}, {len(design['bench']['plusargs'])} bench runs")
    if args.held_out:
        (ROOT / args.held_out).write_text(json.dumps(held, indent=2) + "\n")
        print(f"{args.held_out}: the same RTL, 1 bench run")


if __name__ == "__main__":
    main()
