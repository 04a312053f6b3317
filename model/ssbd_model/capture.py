"""Window read and CFO rotator of the capture unit, bit-accurate to the RTL.

Sample j of the window is derotated by exp(-j 2 pi cfo j 2^-20). The angle is
rounded to 1/1024 of a turn, sine and cosine come from a quarter-wave table of
4096 sin(2 pi k / 1024), and the product is rounded half up at 2^-12 and
saturated to 16 bits.
"""

import math

import numpy as np

WINDOW_SAMPLES = 1536
WINDOW_WORDS = 768
SYMBOLS = 4
SYMBOL_SAMPLES = 256
SYMBOL_STRIDE = 274
TIMING_MAX = 458
PHASE_BITS = 20
TABLE_BITS = 10
COEFFICIENT_ONE = 4096
ROUNDING_SHIFT = 12


def sine_table():
    """Quarter-wave table, entries 0 to 256."""
    return [int(math.floor(COEFFICIENT_ONE * math.sin(2 * math.pi * k / 1024) + 0.5))
            for k in range(257)]


SINE = sine_table()


def sample_indices(timing):
    """Window sample index of each of the 1,024 samples read, symbol by symbol."""
    symbols = np.arange(SYMBOLS)[:, None]
    offsets = np.arange(SYMBOL_SAMPLES)[None, :]
    return (timing + SYMBOL_STRIDE * symbols + offsets).reshape(-1)


def phase_index(cfo, sample):
    """Rotator angle in units of 2 pi / 1024 for one window sample."""
    phase = (cfo * sample + (1 << (PHASE_BITS - TABLE_BITS - 1))) % (1 << PHASE_BITS)
    return phase >> (PHASE_BITS - TABLE_BITS)


def coefficient(index):
    """(cos, -sin) of the angle, as the RTL forms it from the table."""
    quadrant = index >> 8
    k = index & 0xFF
    sine = SINE[k]
    cosine = SINE[256 - k]
    if quadrant == 0:
        return cosine, -sine
    if quadrant == 1:
        return -sine, -cosine
    if quadrant == 2:
        return -cosine, sine
    return sine, cosine


def _round_saturate(value):
    scaled = (value + (1 << (ROUNDING_SHIFT - 1))) >> ROUNDING_SHIFT
    return max(-32768, min(32767, scaled))


def rotate(re, im, index):
    """Three-multiplier complex product of one sample with the coefficient."""
    coef_re, coef_im = coefficient(index)
    k1 = coef_re * (re + im)
    k2 = re * (coef_im - coef_re)
    k3 = im * (coef_re + coef_im)
    return _round_saturate(k1 - k3), _round_saturate(k1 + k2)


def read_window(iq, timing, cfo):
    """Derotated samples of the four symbols, shape (4, 256, 2), from a (1536, 2) window."""
    iq = np.asarray(iq, dtype=np.int64)
    out = np.zeros((SYMBOLS * SYMBOL_SAMPLES, 2), dtype=np.int64)
    for position, sample in enumerate(sample_indices(timing)):
        sample = int(sample)
        out[position] = rotate(int(iq[sample, 0]), int(iq[sample, 1]), phase_index(cfo, sample))
    return out.reshape(SYMBOLS, SYMBOL_SAMPLES, 2)


def window_words(iq):
    """The 768 64-bit words of the sample bus for a (1536, 2) window, earlier sample low."""
    iq = np.asarray(iq, dtype=np.int64) & 0xFFFF
    words = []
    for w in range(WINDOW_WORDS):
        low = int(iq[2 * w, 0]) | int(iq[2 * w, 1]) << 16
        high = int(iq[2 * w + 1, 0]) | int(iq[2 * w + 1, 1]) << 16
        words.append(low | high << 32)
    return words
