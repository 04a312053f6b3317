"""Bit-accurate model of the channel estimate, equalizer and tone buffer (u_chest)."""

from dataclasses import dataclass, field

import numpy as np

from ssbd_model import nr

# SUBCARRIERS AND GROUPS
BIN_TO_K = 120                   # k = (bin + 120) mod 256
SUBBANDS = 30                    # eight subcarriers each, k = 0 .. 239
PSS_FIRST_BAND = 7               # the PSS covers sub-bands 7 .. 22
PSS_BANDS = 16

# WORD WIDTHS
SUM_BITS = 22
MANTISSA_BITS = 12
MANTISSA_TOP = 10                # a mantissa's leading one sits at most at bit 10
EXPONENT_OFFSET = 11
SHIFT_MAX = 31
SSS_GAIN_BITS = 8                # SSS tones leave 2^8 above the PBCH scale

# PHASE SLOPE
CORDIC_STEPS = 12
CORDIC_START = 622               # round(2^10 / prod sqrt(1 + 2^-2i)), i < 12
PHASOR_ONE_BITS = 10
DELTA_TOP = 15


def kind(symbol, k):
    """'pss', 'sss', 'pbch' or None for subcarrier k of a symbol."""
    if k < 0 or k >= nr.SSB_SUBCARRIERS:
        return None
    sync = nr.SYNC_FIRST <= k < nr.SYNC_FIRST + nr.SYNC_LENGTH
    if symbol == 0:
        return "pss" if sync else None
    if symbol == 2:
        if sync:
            return "sss"
        return "pbch" if (k < nr.PBCH_EDGE or k >= nr.PBCH_UPPER) else None
    return "pbch"


def bin_k(fft_bin):
    return (fft_bin + BIN_TO_K) % 256


def word_location(symbol, k):
    """(bank, address, slot) of a tone: bank 0 is A, 1 is B."""
    group = (k + 8) % 64
    slot = (k + 8) // 64
    if kind(symbol, k) == "sss":
        return 0, group, (k - nr.SYNC_FIRST) // 64
    if symbol == 1:
        return 0, 64 + group, slot
    if symbol == 2:
        return 1, group, slot
    return 1, 64 + group, slot


def ones_magnitude(x):
    return ~x if x < 0 else x


def leading_one(x):
    return x.bit_length() - 1


def saturate(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def times_conj(a, b):
    """a conj(b) on integer pairs, exact."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def scale(product, shift, bits):
    """Round half up after an arithmetic right shift, then saturate."""
    halves = (product << 1) >> shift
    return saturate((halves + 1) >> 1, bits)


@dataclass
class HeldState:
    valid: bool = False
    exponent: int = 0


@dataclass
class Estimate:
    sums: list
    shift: int
    bands: list
    power: int
    delta: tuple
    phasor: tuple
    own_exponent: int
    exponent: int
    tone_shift: int


@dataclass
class Result:
    estimate: Estimate
    bank_a: list = field(default_factory=lambda: [None] * 128)
    bank_b: list = field(default_factory=lambda: [None] * 128)
    sss: list = field(default_factory=list)          # (I, Q) for n = 0 .. 126
    pbch: dict = field(default_factory=dict)         # (symbol, k) -> (I, Q)


def pss_sums(bins0, sector):
    sequence = nr.pss(sector if sector < 3 else 0)
    sums = [[0, 0] for _ in range(PSS_BANDS)]
    for fft_bin in range(256):
        k = bin_k(fft_bin)
        if kind(0, k) != "pss":
            continue
        n = k - nr.SYNC_FIRST
        sign = int(sequence[n])
        band = n >> 3
        sums[band][0] += sign * int(bins0[fft_bin][0])
        sums[band][1] += sign * int(bins0[fft_bin][1])
    return [tuple(s) for s in sums]


def cordic_phasor(delta):
    """Unit phasor of delta's angle, 2^10 scale, by vectoring and a shadow rotation."""
    spread = ones_magnitude(delta[0]) | ones_magnitude(delta[1])
    down = max(0, leading_one(spread) - DELTA_TOP)
    x, y = delta[0] >> down, delta[1] >> down
    if x < 0:
        if y >= 0:
            x, y, ux, uy = y, -x, 0, CORDIC_START
        else:
            x, y, ux, uy = -y, x, 0, -CORDIC_START
    else:
        ux, uy = CORDIC_START, 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            ux, uy = ux - (uy >> i), uy + (ux >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            ux, uy = ux + (uy >> i), uy - (ux >> i)
    assert abs(ux) < 2048 and abs(uy) < 2048
    return ux, uy


def rotate_band(band, phasor):
    product = times_conj(band, phasor)
    half = 1 << (PHASOR_ONE_BITS - 1)
    return (saturate((product[0] + half) >> PHASOR_ONE_BITS, MANTISSA_BITS),
            saturate((product[1] + half) >> PHASOR_ONE_BITS, MANTISSA_BITS))


def estimate(bins0, sector, new_combination, detect_only, held):
    """Channel estimate of one candidate. Returns the estimate and the next held state."""
    sums = pss_sums(bins0, sector)

    # mantissas
    spread = 0
    for s in sums:
        spread |= ones_magnitude(s[0]) | ones_magnitude(s[1])
    shift = max(0, leading_one(spread) - MANTISSA_TOP)
    mantissas = [(s[0] >> shift, s[1] >> shift) for s in sums]

    # power and phase slope
    power = sum(times_conj(m, m)[0] for m in mantissas)
    delta_re = delta_im = 0
    for j in range(1, PSS_BANDS):
        term = times_conj(mantissas[j], mantissas[j - 1])
        delta_re += term[0]
        delta_im += term[1]
    delta = (delta_re, delta_im)

    # exponent
    own = max(leading_one(power), 0) + 2 * shift - EXPONENT_OFFSET
    if detect_only:
        used, next_held = own, held
    elif new_combination or not held.valid:
        used, next_held = own, HeldState(True, own)
    else:
        used, next_held = held.exponent, held
    tone_shift = min(max(used - shift, 0), SHIFT_MAX)

    # extension by the fitted slope
    phasor = cordic_phasor(delta)
    bands = [None] * SUBBANDS
    for j in range(PSS_BANDS):
        bands[PSS_FIRST_BAND + j] = mantissas[j]
    conj_phasor = (phasor[0], -phasor[1])
    for j in range(PSS_FIRST_BAND - 1, -1, -1):
        bands[j] = rotate_band(bands[j + 1], phasor)
    for j in range(PSS_FIRST_BAND + PSS_BANDS, SUBBANDS):
        bands[j] = rotate_band(bands[j - 1], conj_phasor)

    result = Estimate(sums, shift, bands, power, delta, phasor, own, used, tone_shift)
    return result, next_held


def equalize(tone, band, tone_shift, bits):
    product = times_conj(tone, band)
    return scale(product[0], tone_shift, bits), scale(product[1], tone_shift, bits)


def pack(values, width):
    word = 0
    for position, (i, q) in enumerate(values):
        mask = (1 << width) - 1
        word |= ((i & mask) | ((q & mask) << width)) << (2 * width * position)
    return word


def candidate(bins, sector, new_combination=False, detect_only=False, held=None):
    """One candidate: bins[symbol][bin] = (I, Q), natural bin order, four symbols.

    Returns the result (tone-buffer words of one half, equalized tones,
    estimate) and the held state after the candidate.
    """
    held = HeldState() if held is None else held
    est, next_held = estimate(bins[0], sector, new_combination, detect_only, held)
    sss_shift = max(est.tone_shift - SSS_GAIN_BITS, 0)
    result = Result(est)
    result.sss = [(0, 0)] * nr.SYNC_LENGTH

    slots = {}
    for symbol in (1, 2, 3):
        for fft_bin in range(256):
            k = bin_k(fft_bin)
            what = kind(symbol, k)
            if what is None:
                continue
            tone = (int(bins[symbol][fft_bin][0]), int(bins[symbol][fft_bin][1]))
            band = est.bands[k >> 3]
            if what == "sss":
                value = equalize(tone, band, sss_shift, 16)
                result.sss[k - nr.SYNC_FIRST] = value
            else:
                value = equalize(tone, band, est.tone_shift, 8)
                result.pbch[(symbol, k)] = value
            slots[word_location(symbol, k)] = value

    for address in range(64):
        result.bank_a[address] = pack([slots.get((0, address, s), (0, 0)) for s in range(2)], 16)
        result.bank_a[64 + address] = pack([slots.get((0, 64 + address, s), (0, 0)) for s in range(4)], 8)
        if 8 <= address < 56:
            result.bank_b[address] = pack([slots.get((1, address, s), (0, 0)) for s in range(4)], 8)
        result.bank_b[64 + address] = pack([slots.get((1, 64 + address, s), (0, 0)) for s in range(4)], 8)
    return result, next_held


def bitrev(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)


def fft_order():
    """Bins in the order in which the FFT delivers them."""
    return [bitrev(t, 8) for t in range(256)]


def pss_sign_table():
    """Bit n of entry s is 1 where the PSS of sector s is -1 at n."""
    table = []
    for sector in range(3):
        bits = 0
        for n, value in enumerate(nr.pss(sector)):
            if value < 0:
                bits |= 1 << n
        table.append(bits)
    return table
