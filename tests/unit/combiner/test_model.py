#!/usr/bin/env python3
"""Checks of the combiner model over simulated tracks: CFO settling, CFO changes, one-shot candidates."""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ssbd_model import combiner as cm  # noqa: E402
from ssbd_model import nr, sss  # noqa: E402

HZ_PER_UNIT = 7.68e6 / 2 ** 20
ORDER = list(zip(sss.TONE_OF_STEP, sss.PAD_OF_STEP))


def occasion(rng, nid1, nid2, offset, cfo, noise=0.05):
    """Equalized tones with a residual ramp of offset - cfo per sample."""
    grid = nr.ssb_grid(nid1, nid2, 2, rng)
    step = 2 * np.pi * nr.SYMBOL_STRIDE * (offset - cfo) / 2 ** 20
    sss_tones = np.zeros((127, 2), dtype=np.int64)
    z = 8000 * grid[2, 56:183] * np.exp(2j * step)
    z = z + noise * 8000 * (rng.standard_normal(127) + 1j * rng.standard_normal(127))
    sss_tones[:, 0], sss_tones[:, 1] = np.round(z.real), np.round(z.imag)
    pbch = np.zeros((4, 240, 2), dtype=np.int64)
    for s in (1, 2, 3):
        z = 60 * grid[s] * np.exp(1j * s * step)
        z = z + noise * 60 * (rng.standard_normal(240) + 1j * rng.standard_normal(240))
        pbch[s, :, 0], pbch[s, :, 1] = np.clip(np.round(z.real), -128, 127), np.clip(np.round(z.imag), -128, 127)
    return sss_tones, pbch


def sss_detect(sector):
    def detect(passes):
        natural = [[(0, 0)] * 127 for _ in passes]
        for p, stream in enumerate(passes):
            for step, (tone, pad) in enumerate(ORDER):
                if not pad:
                    natural[p][tone] = stream[step]
        return sss.detect(natural, sector)
    return detect


def dmrs_detect(nid, base, count, first, tones):
    """Magnitude of the coherent DMRS sum against hypothesis 2."""
    ref = nr.dmrs(nid, 2)
    total = sum(complex(*t) * np.conj(r) for t, r in zip(tones, ref))
    return 2, min(int(abs(total)), (1 << 24) - 1)


def run_track(offsets, cfos, shift=2, nid1=200, nid2=1, seed=1, detect_only=()):
    rng = np.random.default_rng(seed)
    track = cm.Track()
    results = []
    for k, (offset, cfo) in enumerate(zip(offsets, cfos)):
        sss_tones, pbch = occasion(rng, nid1, nid2, offset, cfo)
        cand = cm.Candidate(cfo=cfo, sector=nid2, new_combination=int(k == 0),
                            detect_only=int(k in detect_only), track_shift=shift)
        result, track, _ = cm.back_end(cand, 0, sss_tones, pbch, track, ORDER,
                                       sss_detect(nid2), dmrs_detect)
        results.append(result)
    return results, track


def check(name, condition, detail):
    print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}")
    return condition


def main():
    outcomes = []

    # settles at the true offset, not half of it (3 kHz residual, constant packet CFO)
    true = round(3000 / HZ_PER_UNIT)
    results, _ = run_track([true] * 40, [0] * 40)
    final = [r.cfo for r in results[-5:]]
    outcomes.append(check("settles at 3 kHz", all(abs(c - true) <= 3 for c in final),
                          f"true {true}, last residuals {final}"))

    # the review's +300 Hz and -5 kHz residuals
    for hz, cfo in ((300, 40), (-5000, -300)):
        true = round(hz / HZ_PER_UNIT) + cfo
        results, _ = run_track([true] * 30, [cfo] * 30, shift=1)
        final = results[-1].cfo
        outcomes.append(check(f"settles at {hz} Hz", abs(final - (true - cfo)) <= 3,
                              f"expected {true - cfo}, got {final}"))

    # the packet CFO takes up the correction: the residual follows and the sums stay coherent
    true = round(3000 / HZ_PER_UNIT)
    cfos = [0] * 30 + [true] * 10
    results, _ = run_track([true] * 40, cfos)
    outcomes.append(check("follows a change of packet CFO", all(abs(r.cfo) <= 3 for r in results[-5:]),
                          f"last residuals {[r.cfo for r in results[-5:]]}"))
    steps = [results[k].dmrs_metric - results[k - 1].dmrs_metric for k in range(26, 40)]
    ratio = min(steps) / max(steps)
    outcomes.append(check("DMRS sums grow coherently across the change", ratio > 0.9,
                          f"smallest to largest step of the DMRS sum {ratio:.3f}"))

    # a one-shot candidate between track occasions leaves the track as it was
    base, track_a = run_track([true] * 6, [0] * 6, seed=3)
    with_one_shot, track_b = run_track([true] * 6, [0] * 6, seed=3, detect_only=(3,))
    same = [r.cfo for r in base[:3]] == [r.cfo for r in with_one_shot[:3]]
    outcomes.append(check("detect-only candidate is counted once, alone",
                          with_one_shot[3].occasions == 1 and with_one_shot[3].new_combination == 1 and same,
                          f"occasions {with_one_shot[3].occasions}"))
    after = with_one_shot[4]
    outcomes.append(check("track continues after a detect-only candidate",
                          after.occasions == 4 and not after.new_combination,
                          f"occasions {after.occasions}, residual {after.cfo}"))

    # full-scale tones with many occasions saturate and never wrap
    rng = np.random.default_rng(5)
    track = cm.Track()
    sss_tones, pbch = occasion(rng, 17, 0, 0, 0, noise=0.0)
    sss_tones = np.where(sss_tones >= 0, 32767, -32768)
    pbch[1:] = np.where(pbch[1:] >= 0, 127, -128)
    peaks = []
    for k in range(300):
        cand = cm.Candidate(cfo=0, sector=0, track_shift=7)
        result, track, trace = cm.back_end(cand, 0, sss_tones, pbch, track, ORDER,
                                           lambda passes: (17, 0, 1000, 0), dmrs_detect)
        peaks.append(trace["sss"][2][1])
    signs = np.sign(sss_tones[ORDER[1][0], 0])
    wrapped = any(np.sign(p[0]) != signs for p in peaks if p[0] != 0)
    top = max(abs(v) for v in track.acc[0].ravel())
    outcomes.append(check("full scale over 300 occasions saturates without wrapping",
                          not wrapped and top in ((1 << 23) - 1, 1 << 23),
                          f"largest accumulator magnitude {top}"))

    passed = sum(outcomes)
    print(f"model: {passed} passed, {len(outcomes) - passed} failed")
    return 0 if all(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
