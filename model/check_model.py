#!/usr/bin/env python3
"""Check that the model decides what the generator sent, and that tests/cases is current."""

import argparse
import sys

import numpy as np

import gen_cases
from ssbd_model import block, channel, nr, packets

CFO_TOLERANCE_HZ = 75.0
CFO_TOLERANCE_SHARE = 0.15
TIMING_ERRORS = (-2, -1, 1, 2)
TIMING_LOSS_DB = 0.5              # DMRS sum lost outside the PSS span, against no timing error


def check_run(run):
    """Match results to packets in FIFO order; packets that return nothing are skipped."""
    errors = []
    pending = iter(run.checks)
    for kind, beat0, beat1 in run.truth:
        result = packets.decode_result(beat0, beat1)
        check = next(pending, None)
        while check is not None and check["expect"] in ("none", "dropped"):
            check = next(pending, None)
        if check is None or check["tag"] != result.tag:
            errors.append(f"result with tag {result.tag} out of order or not expected")
            break
        if kind != check["expect"]:
            errors.append(f"tag {result.tag}: {kind} result, {check['expect']} expected")
            continue
        if kind != "result":
            continue

        ssb = check["ssb"]
        bar = ssb.issb_bar
        index = bar if check["lmax8"] else bar & 3
        if (result.nid1, result.ssb_index) != (ssb.nid1, index):
            errors.append(f"tag {result.tag}: N_ID(1) {result.nid1} SSB {result.ssb_index}, "
                          f"sent {ssb.nid1} and {index}")
        if check["cfo_check"] is not None:
            hz = result.cfo_residual * channel.HZ_PER_CFO_UNIT
            limit = max(CFO_TOLERANCE_HZ, CFO_TOLERANCE_SHARE * abs(check["cfo_check"]))
            if abs(hz - check["cfo_check"]) > limit:
                errors.append(f"tag {result.tag}: residual CFO {hz:.0f} Hz, true {check['cfo_check']:.0f} Hz")

    for check in pending:
        if check["expect"] not in ("none", "dropped"):
            errors.append(f"tag {check['tag']}: the {check['expect']} result is missing")
    if run.peak is not None and run.peak < 1.0:
        errors.append(f"accumulators reached {run.peak:.0%} of full scale, not saturation")
    if run.block.units.modules["chest"] is not None and not run.quadrants <= run.block.slope_quadrants:
        missing = ", ".join(str(q) for q in sorted(run.quadrants - run.block.slope_quadrants))
        errors.append(f"no phase-slope sum in quadrant {missing}")
    return errors


def timing_loss(units, cells=12):
    """Mean DMRS sum outside the PSS span for each timing error, in dB against none."""
    rng = np.random.default_rng(13)
    sums = {error: 0.0 for error in (0,) + TIMING_ERRORS}
    for _ in range(cells):
        ssb = channel.Ssb(nid1=int(rng.integers(336)), nid2=int(rng.integers(3)),
                          ssb_index=int(rng.integers(4)), timing=int(rng.integers(20, 456)),
                          snr_db=40.0, cfo_hz=0.0)
        iq, _ = channel.window(ssb, rng)
        positions = nr.dmrs_positions(ssb.nid)
        outside = (positions[:, 1] < nr.SYNC_FIRST) | (positions[:, 1] >= nr.SYNC_FIRST + nr.SYNC_LENGTH)
        reference = np.conj(nr.dmrs(ssb.nid, ssb.issb_bar))[outside]
        for error in sums:
            bins = units.transform(units.read(iq, ssb.timing + error, 0))
            _, pbch, _ = units.equalize(bins, ssb.nid2, 1, 1, units.new_held())
            tones = pbch[positions[outside, 0], positions[outside, 1]]
            sums[error] += abs(np.sum(reference * (tones[:, 0] + 1j * tones[:, 1])))
    return {error: 20 * np.log10(sums[error] / sums[0]) for error in TIMING_ERRORS}


def stale(run, folder):
    """Names of the run's files that differ from what the model gives now."""
    return [name for name, text in run.files().items()
            if not (folder / run.name / name).exists() or (folder / run.name / name).read_text() != text]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stand-in", default="", help="units to replace by their stand-ins, comma separated")
    args = parser.parse_args()

    units = block.Units(stand_in=tuple(n for n in args.stand_in.split(",") if n))
    print("unit models:", "all bit-accurate" if units.bit_accurate else "stand-ins for " + ", ".join(units.stand_ins))
    failures = 0
    for run in gen_cases.build(units):
        errors = check_run(run)
        kinds = [kind for kind, _, _ in run.truth]
        summary = ", ".join(f"{kinds.count(k)} {k}" for k in ("result", "lost", "bad", "status") if k in kinds)
        changed = [] if args.stand_in else stale(run, gen_cases.CASES)
        if changed:
            errors.append(f"{', '.join(changed)} in tests/cases/{run.name} differ from the model: run gen_cases.py")
        print(f"{'PASS' if not errors else 'FAIL'}  {run.name:13s} {summary}")
        for error in errors:
            print(f"      {error}")
        failures += bool(errors)

    loss = timing_loss(units)
    worst = min(loss.values())
    print(f"{'PASS' if worst > -TIMING_LOSS_DB else 'FAIL'}  timing error  DMRS sum outside the PSS span: "
          + ", ".join(f"{error:+d}: {value:.2f} dB" for error, value in loss.items()))
    failures += worst <= -TIMING_LOSS_DB
    print(f"{failures} checks failed" if failures else "every check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
