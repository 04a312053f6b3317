#!/usr/bin/env python3
"""Vectors for the combiner unit bench, from the bit-accurate model.

Every record is one back-end candidate: its descriptor, the tone-buffer half it
reads, the detector responses that the bench replays, and what the model
expects at the detector ports, in the result and in the accumulator banks.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ssbd_model import combiner as cm  # noqa: E402
from ssbd_model import nr, sss  # noqa: E402

HEADER_WORDS = 32
TONE_WORDS = 256
SSS_BEATS = 384
DMRS_BEATS = 288
ACC_WORDS = 512

# HEADER FIELDS
LOST, HALF, ABORT, PRELOAD, SSS_READY, PBCH_READY, SSS_LATENCY, DMRS_LATENCY = range(8)
CAND, SSS_NID1, SSS_METRIC, SSS_PEAK_RE, SSS_PEAK_IM, SWEEPS = range(8, 14)
SWEEP_HYP, SWEEP_METRIC, SWEEP_NID, SWEEP_BASE, SWEEP_COUNT, SWEEP_FIRST = range(14, 20)
EXP_NID1, EXP_SSB, EXP_SSS_METRIC, EXP_DMRS_METRIC, EXP_CFO = range(20, 25)
EXP_NEW, EXP_RESTART, EXP_OCCASIONS = range(25, 28)


def pack_cand(c, tag, window=0, timing=0, want_result=1):
    """cand_t of the package, most significant field first."""
    fields = [(tag, 8), (window, 4), (timing, 9), (c.cfo & 0x3FFF, 14), (c.sector, 2),
              (c.new_combination, 1), (want_result, 1), (c.detect_only, 1), (c.half_frame, 1),
              (c.lmax8, 1), (c.track_shift, 3)]
    word = 0
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
    return word


def pack_tone_buffer(sss_tones, pbch, rng):
    """Bank A words 0..127, then bank B words 0..127, as the channel estimate writes them."""
    words = [int(w) for w in rng.integers(0, 1 << 63, size=TONE_WORDS)]  # unwritten words hold stale data
    for b in range(64):
        low = sss_tones[b]
        high = sss_tones[b + 64] if b + 64 < 127 else (0, 0)
        words[b] = ((low[0] & 0xFFFF) | (low[1] & 0xFFFF) << 16
                    | (high[0] & 0xFFFF) << 32 | (high[1] & 0xFFFF) << 48)
    for symbol, bank, base in ((1, 0, 64), (2, 1, 0), (3, 1, 64)):
        for b in range(64):
            if symbol == 2 and not 8 <= b <= 55:
                continue
            word = 0
            for slot in range(4):
                k = 64 * slot + b - 8
                present = 0 <= k < 240 and (symbol != 2 or k < 48 or k >= 192)
                if present:
                    re, im = pbch[symbol][k]
                    word |= ((re & 0xFF) | (im & 0xFF) << 8) << (16 * slot)
            words[128 * bank + base + b] = word
    return words


def acc_image(track):
    words = [0] * ACC_WORDS
    for bank, acc in enumerate(track.acc):
        for i, (re, im) in enumerate(acc):
            words[128 * bank + i] = (int(re) & 0xFFFFFF) | (int(im) & 0xFFFFFF) << 24
    return words


def make_tones(rng, nid1, nid2, issb, offset, cfo, sss_amp, pbch_amp, noise):
    """Equalized SSS and PBCH tones of one occasion with a residual ramp of offset - cfo."""
    grid = nr.ssb_grid(nid1, nid2, issb, rng)
    step = 2 * np.pi * nr.SYMBOL_STRIDE * (offset - cfo) / 2 ** 20
    sss_tones = []
    for n in range(127):
        z = sss_amp * grid[2, 56 + n] * np.exp(1j * 2 * step)
        z += noise * sss_amp * (rng.standard_normal() + 1j * rng.standard_normal())
        sss_tones.append((cm.saturate(int(round(z.real)), 16), cm.saturate(int(round(z.imag)), 16)))
    pbch = np.zeros((4, 240, 2), dtype=np.int64)
    for s in (1, 2, 3):
        z = pbch_amp * grid[s] * np.exp(1j * s * step)
        z = z + noise * pbch_amp * (rng.standard_normal(240) + 1j * rng.standard_normal(240))
        pbch[s, :, 0] = np.clip(np.round(z.real), -128, 127)
        pbch[s, :, 1] = np.clip(np.round(z.imag), -128, 127)
    return np.array(sss_tones, dtype=np.int64), pbch


class DmrsResponder:
    """Sign correlation against each hypothesis; the best hypothesis over the sweeps of a candidate."""

    def __init__(self):
        self.best = None

    def __call__(self, nid, base, count, first, tones):
        if first:
            self.best = None
        for hyp in range(base, base + count):
            ref = nr.dmrs(nid, hyp & 7)
            total = 0
            for (re, im), r in zip(tones, ref):
                sr = 1 if r.real > 0 else -1
                si = 1 if r.imag > 0 else -1
                total += complex(re * sr + im * si, im * sr - re * si)
            metric = min((int(total.real) ** 2 + int(total.imag) ** 2) >> 16, (1 << 24) - 1)
            if self.best is None or metric > self.best[1]:
                self.best = (hyp, metric)
        return self.best


def sss_responder(order_step, sector, decision=None):
    """The SSS detector model on the streamed passes; decision, when given, replaces its group."""
    def respond(passes):
        natural = [[p[order_step[n]] for n in range(127)] for p in passes]
        nid1, metric, peak_re, peak_im = sss.detect(natural, sector)
        return (nid1 if decision is None else decision), metric, peak_re, peak_im
    return respond


def scenario():
    """(cell, occasion settings) in bench order."""
    a = dict(nid1=200, nid2=1, issb=2)
    b = dict(nid1=45, nid2=0, issb=1)
    c = dict(nid1=201, nid2=1, issb=2)
    steps = []
    # first candidate after reset, no new_combination flag
    for k in range(3):
        steps.append(dict(cell=a, offset=410, cfo=0, half=k & 1, timed=int(k == 1)))
    steps.append(dict(cell=b, offset=-600, cfo=-250, half=1, detect_only=1))
    steps.append(dict(cell=a, offset=410, cfo=0, half=0))
    steps.append(dict(cell=a, offset=410, cfo=0, half=1, lost=1))
    steps.append(dict(cell=a, offset=410, cfo=300, half=0))
    # the SSS sums still favour the old group, so the decision is set by the responder here
    steps.append(dict(cell=c, offset=410, cfo=300, half=1, decision=201))
    steps.append(dict(cell=c, offset=410, cfo=300, half=0, half_frame=1, decision=201))
    steps.append(dict(cell=c, offset=410, cfo=300, half=1, half_frame=1, lmax8=1, issb=5,
                      decision=201, timed=1))
    steps.append(dict(cell=a, offset=-900, cfo=-1000, half=0, new_combination=1, track_shift=0))
    steps.append(dict(cell=a, offset=-900, cfo=-1000, half=1, track_shift=0, preload=1, full=1))
    steps.append(dict(cell=a, offset=-900, cfo=-1000, half=0, full=1, abort=200))
    steps.append(dict(cell=a, offset=-900, cfo=-1000, half=1, full=1))  # first after the reset
    steps.append(dict(cell=a, offset=-900, cfo=-1000, half=0, detect_only=1, track_shift=5))
    steps.append(dict(cell=a, offset=-900, cfo=-1000, half=1))
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "unit_combiner"))
    parser.add_argument("--correlators", type=int, default=8)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    order = list(zip(sss.TONE_OF_STEP, sss.PAD_OF_STEP))
    order_step = [0] * 127
    for step, (tone, pad) in enumerate(order):
        if not pad:
            order_step[tone] = step

    files = {name: [] for name in ("header", "tones", "sss", "dmrs", "acc", "preload")}
    track = cm.Track()
    for index, item in enumerate(scenario()):
        cell = dict(item["cell"])
        cell["issb"] = item.get("issb", cell["issb"])
        full = item.get("full", 0)
        half_frame = item.get("half_frame", 0)
        lmax8 = item.get("lmax8", 0)
        issb = nr.issb_bar(cell["issb"], half_frame, lmax8)
        sss_tones, pbch = make_tones(rng, cell["nid1"], cell["nid2"], issb, item["offset"], item["cfo"],
                                     32767 if full else 9000, 127 if full else 70,
                                     0.0 if full else 0.05)
        cand = cm.Candidate(cfo=item["cfo"], sector=cell["nid2"],
                            new_combination=item.get("new_combination", 0),
                            detect_only=item.get("detect_only", 0), half_frame=half_frame,
                            lmax8=lmax8, track_shift=item.get("track_shift", 2))
        lost = item.get("lost", 0)

        preload = [0] * ACC_WORDS
        if item.get("preload"):
            for bank, acc in enumerate(track.acc):
                acc[:, :] = rng.integers(-(1 << 23), 1 << 23, size=acc.shape)
                acc[:8, :] = [(1 << 23) - 1, -(1 << 23)]
            preload = acc_image(track)

        responder = sss_responder(order_step, cell["nid2"], item.get("decision"))
        dmrs_responder = DmrsResponder()
        result, new_track, trace = cm.back_end(cand, lost, sss_tones, pbch, track, order,
                                               responder, dmrs_responder, args.correlators)
        abort = item.get("abort", 0)
        if abort:
            new_track = cm.Track()
            new_track.acc = [a.copy() for a in track.acc]

        header = [0] * HEADER_WORDS
        header[LOST] = lost
        header[HALF] = item["half"]
        header[ABORT] = abort
        header[PRELOAD] = item.get("preload", 0)
        if item.get("timed"):
            # tone buffer ready at the start, the SSS detector's own latency of 151 cycles
            header[SSS_READY], header[PBCH_READY], header[SSS_LATENCY], header[DMRS_LATENCY] = 0, 0, 150, 4
        else:
            header[SSS_READY] = int(rng.integers(0, 40))
            header[PBCH_READY] = int(rng.integers(0, 700))
            header[SSS_LATENCY] = int(rng.integers(20, 150))
            header[DMRS_LATENCY] = int(rng.integers(1, 12))
        header[CAND] = pack_cand(cand, tag=index)
        nid1, metric, peak_re, peak_im = trace["sss_response"]
        header[SSS_NID1] = nid1
        header[SSS_METRIC] = metric
        header[SSS_PEAK_RE] = peak_re & 0xFFFF
        header[SSS_PEAK_IM] = peak_im & 0xFFFF
        header[SWEEPS] = len(trace["dmrs"])
        for j, (nid, base, count, first, _, hyp, dmrs_metric) in enumerate(trace["dmrs"]):
            header[SWEEP_HYP] |= hyp << (8 * j)
            header[SWEEP_METRIC] |= dmrs_metric << (24 * j)
            header[SWEEP_NID] = nid
            header[SWEEP_BASE] |= base << (8 * j)
            header[SWEEP_COUNT] |= count << (8 * j)
            header[SWEEP_FIRST] |= first << (8 * j)
        header[EXP_NID1] = result.nid1
        header[EXP_SSB] = result.ssb
        header[EXP_SSS_METRIC] = result.sss_metric
        header[EXP_DMRS_METRIC] = result.dmrs_metric
        header[EXP_CFO] = result.cfo & 0xFFFF
        header[EXP_NEW] = result.new_combination
        header[EXP_RESTART] = result.dmrs_restart
        header[EXP_OCCASIONS] = result.occasions
        files["header"] += header

        files["tones"] += pack_tone_buffer(sss_tones, pbch, rng)
        beats = []
        for p, stream in enumerate(trace["sss"]):
            for step, (re, im) in enumerate(stream):
                beats.append((int(step == 0) << 45 | int(step == 127) << 44 | p << 42
                              | (re & 0x1FFFFF) << 21 | (im & 0x1FFFFF)))
        files["sss"] += beats
        beats = [0] * DMRS_BEATS
        for j, (_, _, _, _, stream, _, _) in enumerate(trace["dmrs"]):
            for m, (re, im) in enumerate(stream):
                beats[144 * j + m] = m << 32 | (re & 0xFFFF) << 16 | (im & 0xFFFF)
        files["dmrs"] += beats
        files["acc"] += acc_image(new_track)
        files["preload"] += preload
        print(f"candidate {index}: nid1 {result.nid1} ssb {result.ssb} cfo {result.cfo} "
              f"new {result.new_combination} restart {result.dmrs_restart} "
              f"occasions {result.occasions} sweeps {len(trace['dmrs'])}"
              + (" aborted by reset" if abort else ""))
        track = new_track

    out = pathlib.Path(args.out) / f"dmrs{args.correlators}"
    out.mkdir(parents=True, exist_ok=True)
    for name, words in files.items():
        (out / f"{name}.hex").write_text("".join(f"{int(w) & ((1 << 64) - 1):016x}\n" for w in words))
    (out / "count.txt").write_text(f"{len(scenario())}\n")


if __name__ == "__main__":
    main()
