"""Bit-accurate model of the PBCH DMRS tester (u_dmrs)."""

from dataclasses import dataclass

from ssbd_model import nr

TONES = nr.DMRS_LENGTH
SUM_DOWN = 4                     # sums lose four bits before squaring
METRIC_DOWN = 16
METRIC_MAX = (1 << 24) - 1
REGISTER_BITS = 31


def _x2_step(state):
    """One step of x2 on a state whose bit i is x2(n + i)."""
    new = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (new << 30)


def _x1_step(state):
    new = (state ^ (state >> 3)) & 1
    return (state >> 1) | (new << 30)


def _advance(step, state, count):
    for _ in range(count):
        state = step(state)
    return state


def advance_rows():
    """Row i: the c_init bits whose sum gives x2(1600 + i)."""
    columns = [_advance(_x2_step, 1 << j, nr.GOLD_NC) for j in range(REGISTER_BITS)]
    return [sum(((columns[j] >> i) & 1) << j for j in range(REGISTER_BITS)) for i in range(REGISTER_BITS)]


ADVANCE_ROWS = advance_rows()
X1_START = _advance(_x1_step, 1, nr.GOLD_NC)


def advanced_x2(c_init):
    return sum((bin(row & c_init).count("1") & 1) << i for i, row in enumerate(ADVANCE_ROWS))


def sequence_bits(nid, issb):
    """c(0) .. c(287) through the advanced registers, two bits a step, as the RTL runs them."""
    x1 = X1_START
    x2 = advanced_x2(nr.dmrs_cinit(nid, issb))
    bits = []
    for _ in range(TONES):
        bits.append((x1 ^ x2) & 1)
        bits.append(((x1 ^ x2) >> 1) & 1)
        x1 = _x1_step(_x1_step(x1))
        x2 = _x2_step(_x2_step(x2))
    return bits


def correlate(tones, bits):
    """sum over m of conj(r(m)) y(m), scaled by sqrt(2)."""
    total_re = total_im = 0
    for m, (re, im) in enumerate(tones):
        a = 1 - 2 * bits[2 * m]
        b = 1 - 2 * bits[2 * m + 1]
        total_re += a * re + b * im
        total_im += a * im - b * re
    return total_re, total_im


def power(total):
    re, im = total[0] >> SUM_DOWN, total[1] >> SUM_DOWN
    return re * re + im * im


def metric(value):
    return min(value >> METRIC_DOWN, METRIC_MAX)


@dataclass
class Best:
    empty: bool = True
    hypothesis: int = 0
    power: int = 0


def sweep(tones, nid, base, count, correlators=8, best=None, first=True):
    """One sweep over hypotheses base .. base + min(count, correlators) - 1.

    Returns (hypothesis, metric, best state, per-hypothesis sums).
    """
    best = Best() if (first or best is None) else Best(best.empty, best.hypothesis, best.power)
    sums = {}
    for i in range(min(count, correlators)):
        issb = base + i
        if issb > 7:
            break
        total = correlate(tones, sequence_bits(nid, issb))
        sums[issb] = total
        value = power(total)
        if best.empty or value > best.power:
            best = Best(False, issb, value)
    return best.hypothesis, metric(best.power), best, sums


def detect(tones, nid, count, correlators=8):
    """Every sweep that the combiner runs for count hypotheses."""
    best = None
    result = None
    for base in range(0, count, correlators):
        result = sweep(tones, nid, base, count - base, correlators, best, first=(base == 0))
        best = result[2]
    return result
