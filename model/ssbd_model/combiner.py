"""Bit-accurate model of the combiner, the residual-CFO tracker and the back-end sequence.

Angles are integers in fractions of a turn. The packet CFO and the tracked
total offset are in units of 2 pi 2^-20 rad per sample, and the total keeps
TOTAL_FRACTION extra fraction bits so that small corrections are not lost.
"""

from dataclasses import dataclass, field

import numpy as np

# WORD WIDTHS
ACC_BITS = 24
SSS_BITS = 21
SSS_SHIFT = ACC_BITS - SSS_BITS
DMRS_BITS = 16
DMRS_SHIFT = 8                    # acc >> 8 to the DMRS tester
PBCH_SHIFT = 8                    # 8-bit PBCH elements enter at the SSS tones' scale
PHASOR_BITS = 14
PHASOR_FRACTION = 12              # 1.0 = 4096

# TRACKER
TOTAL_FRACTION = 7
TOTAL_BITS = 23
CFO_BITS = 14
RESULT_CFO_BITS = 16
SYMBOL_STRIDE = 274
PHASE_BITS = 20 + TOTAL_FRACTION  # phase s * 274 * delta, modulo one turn
MEASURE_GAIN = 3827               # 2^12 * 2^7 / 137: half peak phase to per-sample units

# CORDIC
ANGLE_BITS = 18                   # one turn = 2^18
CORDIC_BITS = 18
CORDIC_STEPS = 13
CORDIC_START = 9949               # 2^14 divided by the gain of 13 steps
CORDIC_ATAN = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10)

# ACCUMULATOR BANKS
SSS_TONES = 127
BANK_WORDS = (127, 60, 24, 60)
SSS_SYMBOL = 2
OCCASIONS_MAX = 127


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# CORDIC

def cordic_rotate(angle):
    """(cos, sin) of an angle in 2^-18 turns, scaled by 2^12."""
    x, y, z = CORDIC_START, 0, wrap(angle, ANGLE_BITS)
    if z >= 1 << (ANGLE_BITS - 2) or z < -(1 << (ANGLE_BITS - 2)):
        x = -x
        z = wrap(z + (1 << (ANGLE_BITS - 1)), ANGLE_BITS)
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        x, y, z = wrap(x, CORDIC_BITS), wrap(y, CORDIC_BITS), wrap(z, ANGLE_BITS)
    return (x + 2) >> 2, (y + 2) >> 2


def cordic_vector(re, im):
    """Angle of re + j im in 2^-18 turns; zero for a zero input."""
    if re == 0 and im == 0:
        return 0
    x, y, z = re, im, 0
    if x < 0:
        x, y, z = -x, -y, -(1 << (ANGLE_BITS - 1))
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
        x, y, z = wrap(x, CORDIC_BITS), wrap(y, CORDIC_BITS), wrap(z, ANGLE_BITS)
    return z


# PHASORS AND THE ROTATE-AND-ADD STEP

def phasor(symbol, delta):
    """exp(-j symbol 274 delta), delta in 2^-27 turns per sample."""
    phase = wrap(symbol * SYMBOL_STRIDE * delta, PHASE_BITS)
    angle = wrap(-((phase + (1 << (PHASE_BITS - ANGLE_BITS - 1))) >> (PHASE_BITS - ANGLE_BITS)),
                 ANGLE_BITS)
    return cordic_rotate(angle)


def rotate(value, p):
    re, im = value
    c, d = p
    return (round_shift(re * c - im * d, PHASOR_FRACTION),
            round_shift(re * d + im * c, PHASOR_FRACTION))


def combine(old, p_old, tone, p_tone):
    a = rotate(old, p_old)
    y = rotate(tone, p_tone)
    return saturate(a[0] + y[0], ACC_BITS), saturate(a[1] + y[1], ACC_BITS)


def sss_output(value):
    return tuple(saturate(round_shift(v, SSS_SHIFT), SSS_BITS) for v in value)


def dmrs_output(value):
    return tuple(saturate(round_shift(v, DMRS_SHIFT), DMRS_BITS) for v in value)


# TRACKER

def measure(peak_re, peak_im, track_shift):
    """Correction of the total offset from the SSS peak, in 2^-7 units."""
    angle = cordic_vector(peak_re, peak_im)
    per_sample = (angle * MEASURE_GAIN + (1 << 11)) >> 12
    return round_shift(per_sample, track_shift)


def dmrs_positions(nid):
    """(bank, word, symbol, subcarrier) of DMRS tone m = 0 .. 143."""
    v = nid % 4
    out = []
    for i in range(60):
        out.append((1, i, 1, 4 * i + v))
    for i in range(12):
        out.append((2, i, 2, 4 * i + v))
    for i in range(12):
        out.append((2, 12 + i, 2, 192 + 4 * i + v))
    for i in range(60):
        out.append((3, i, 3, 4 * i + v))
    return out


def dmrs_sweeps(lmax8, half_frame, correlators):
    """(base, count) of each sweep."""
    if not lmax8:
        return [(4 * half_frame, 4)]
    if correlators >= 8:
        return [(0, 8)]
    return [(0, 4), (4, 4)]


@dataclass
class Track:
    valid: bool = False
    total: int = 0
    total_sss: int = 0
    total_dmrs: int = 0
    occasions: int = 0
    dmrs_valid: bool = False
    dmrs_nid: int = 0
    dmrs_half: int = 0
    acc: list = field(default_factory=lambda: [np.zeros((n, 2), dtype=np.int64) for n in BANK_WORDS])

    def copy(self):
        other = Track(self.valid, self.total, self.total_sss, self.total_dmrs, self.occasions,
                      self.dmrs_valid, self.dmrs_nid, self.dmrs_half)
        other.acc = [a.copy() for a in self.acc]
        return other


@dataclass
class Candidate:
    cfo: int
    sector: int
    new_combination: int = 0
    detect_only: int = 0
    half_frame: int = 0
    lmax8: int = 0
    track_shift: int = 2


@dataclass
class Result:
    nid1: int = 0
    ssb: int = 0
    sss_metric: int = 0
    dmrs_metric: int = 0
    cfo: int = 0
    new_combination: int = 0
    dmrs_restart: int = 0
    occasions: int = 0


def back_end(cand, lost, sss_tones, pbch, track, sss_order, sss_detect, dmrs_detect,
             correlators=8):
    """One candidate through the back end.

    sss_tones is 127 x 2 (16-bit I and Q), pbch is 4 x 240 x 2 (8-bit I and Q,
    symbols 1 to 3 used), sss_order gives (tone, pad) for each of the 128 steps.
    sss_detect(passes) takes three lists of 128 (I, Q) pairs and returns
    (nid1, metric, peak_re, peak_im). dmrs_detect(nid, base, count, first, tones)
    returns (hyp, metric) after a sweep. Returns the result, the new track and
    a trace of everything sent to the detectors.
    """
    scratch = bool(cand.detect_only or lost)
    new = track.copy()
    cfo_total = cand.cfo << TOTAL_FRACTION

    # SSS combine
    restart = scratch or not track.valid or bool(cand.new_combination)
    total0 = cfo_total if restart else track.total
    p_old = phasor(SSS_SYMBOL, total0 - track.total_sss)
    p_tone = phasor(SSS_SYMBOL, total0 - cfo_total)
    passes = []
    for p in range(3):
        stream = []
        for step in range(128):
            tone, pad = sss_order[step]
            if pad:
                stream.append((0, 0))
                continue
            old = (0, 0) if restart else tuple(int(v) for v in track.acc[0][tone])
            value = combine(old, p_old, tuple(int(v) for v in sss_tones[tone]), p_tone)
            if p == 2 and not scratch:
                new.acc[0][tone] = value
            stream.append(sss_output(value))
        passes.append(stream)
    nid1, sss_metric, peak_re, peak_im = sss_detect(passes)

    # tracker
    total1 = saturate(total0 + measure(peak_re, peak_im, cand.track_shift), TOTAL_BITS)

    # DMRS combine
    nid = 3 * nid1 + cand.sector
    dmrs_restart = (restart or not track.dmrs_valid or nid != track.dmrs_nid
                    or cand.half_frame != track.dmrs_half)
    p_bank = [None] + [(phasor(s, total1 - track.total_dmrs), phasor(s, total1 - cfo_total))
                       for s in (1, 2, 3)]
    sweeps = dmrs_sweeps(cand.lmax8, cand.half_frame, correlators)
    positions = dmrs_positions(nid)
    dmrs_trace = []
    for j, (base, count) in enumerate(sweeps):
        stream = []
        for bank, word, symbol, k in positions:
            old = (0, 0) if dmrs_restart else tuple(int(v) for v in track.acc[bank][word])
            tone = tuple(int(v) << PBCH_SHIFT for v in pbch[symbol][k])
            value = combine(old, p_bank[bank][0], tone, p_bank[bank][1])
            if j == len(sweeps) - 1 and not scratch:
                new.acc[bank][word] = value
            stream.append(dmrs_output(value))
        hyp, dmrs_metric = dmrs_detect(nid, base, count, j == 0, stream)
        dmrs_trace.append((nid, base, count, int(j == 0), stream, hyp, dmrs_metric))

    # result and track
    result = Result()
    if lost:
        new = track.copy()
        result.occasions = track.occasions
    else:
        result.nid1 = nid1
        result.ssb = hyp if cand.lmax8 else hyp & 3
        result.sss_metric = sss_metric
        result.dmrs_metric = dmrs_metric
        result.cfo = saturate(round_shift(total1, TOTAL_FRACTION) - cand.cfo, RESULT_CFO_BITS)
        result.new_combination = int(restart)
        result.dmrs_restart = int(dmrs_restart)
        if scratch:
            new = track.copy()
            result.occasions = 1
        else:
            new.valid = True
            new.total = total1
            new.total_sss = total0
            new.total_dmrs = total1
            new.occasions = 1 if restart else min(track.occasions + 1, OCCASIONS_MAX)
            new.dmrs_valid = True
            new.dmrs_nid = nid
            new.dmrs_half = cand.half_frame
            result.occasions = new.occasions
    trace = {"sss": passes, "sss_response": (nid1, sss_metric, peak_re, peak_im),
             "dmrs": dmrs_trace, "total0": total0, "total1": total1}
    return result, new, trace
