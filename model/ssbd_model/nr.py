"""NR synchronization sequences and SS/PBCH block mapping.

Sequences follow 3GPP TS 38.211, "NR; Physical channels and modulation":
the pseudo-random sequence of section 5.2.1, the PBCH DMRS of section 7.4.1.4,
the PSS of section 7.4.2.2, the SSS of section 7.4.2.3 and the resource
mapping of section 7.4.3.1.
"""

import numpy as np

# SS/PBCH BLOCK GEOMETRY
SSB_SUBCARRIERS = 240
SSB_SYMBOLS = 4
SYNC_FIRST = 56                  # PSS and SSS occupy k = 56 to 182
SYNC_LENGTH = 127
PBCH_EDGE = 48                   # symbol 2 carries PBCH on k < 48 and k >= 192
PBCH_UPPER = 192
DMRS_LENGTH = 144
GOLD_NC = 1600

# FFT PLACEMENT
FFT_SIZE = 256
CP_LENGTH = 18
SYMBOL_STRIDE = FFT_SIZE + CP_LENGTH
BIN_OFFSET = 136                 # SSB subcarrier k sits at bin (k + 136) mod 256


def ssb_bin(k):
    return (np.asarray(k) + BIN_OFFSET) % FFT_SIZE


def bin_subcarrier(b):
    """SSB subcarrier of FFT bin b, or -1 where the bin lies outside the SSB."""
    k = (np.asarray(b) - BIN_OFFSET) % FFT_SIZE
    return np.where(k < SSB_SUBCARRIERS, k, -1)


# M-SEQUENCES

def _m_sequence(taps, init, length=SYNC_LENGTH):
    """x(i+7) = sum of x(i+t) over taps, mod 2, from [x(0) .. x(6)] = init."""
    x = list(init) + [0] * (length - 7)
    for i in range(length - 7):
        x[i + 7] = sum(x[i + t] for t in taps) & 1
    return np.array(x, dtype=np.int8)


PSS_X = _m_sequence((4, 0), (0, 1, 1, 0, 1, 1, 1))
SSS_X0 = _m_sequence((4, 0), (1, 0, 0, 0, 0, 0, 0))
SSS_X1 = _m_sequence((1, 0), (1, 0, 0, 0, 0, 0, 0))


def pss(nid2):
    n = np.arange(SYNC_LENGTH)
    return (1 - 2 * PSS_X[(n + 43 * nid2) % SYNC_LENGTH]).astype(np.int8)


def sss_shifts(nid1, nid2):
    """Cyclic shifts (m0, m1) of the two SSS m-sequences."""
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    return m0, m1


def sss_m0_values(nid2):
    """The three m0 values that a sector allows, one per group range of 112."""
    return [15 * g + 5 * nid2 for g in range(3)]


def sss_x0(m0):
    n = np.arange(SYNC_LENGTH)
    return (1 - 2 * SSS_X0[(n + m0) % SYNC_LENGTH]).astype(np.int8)


def sss_x1(m1):
    n = np.arange(SYNC_LENGTH)
    return (1 - 2 * SSS_X1[(n + m1) % SYNC_LENGTH]).astype(np.int8)


def sss(nid1, nid2):
    m0, m1 = sss_shifts(nid1, nid2)
    return (sss_x0(m0) * sss_x1(m1)).astype(np.int8)


def nid1_from_shifts(m0, m1, nid2):
    """Cell-ID group of a shift pair, or -1 if the pair is not valid for the sector."""
    offset = m0 - 5 * nid2
    if offset < 0 or offset % 15 or offset // 15 > 2 or m1 >= 112:
        return -1
    return 112 * (offset // 15) + m1


# PSEUDO-RANDOM SEQUENCE

X1_START = np.zeros(31, dtype=np.int8)
X1_START[0] = 1


def gold_registers(c_init):
    """Initial registers [x(0) .. x(30)] of both generators."""
    x2 = np.array([(c_init >> i) & 1 for i in range(31)], dtype=np.int8)
    return X1_START.copy(), x2


def gold(c_init, length, nc=GOLD_NC):
    """c(n) for n = 0 .. length-1."""
    total = nc + length
    x1 = np.zeros(total + 31, dtype=np.int8)
    x2 = np.zeros(total + 31, dtype=np.int8)
    x1[:31], x2[:31] = gold_registers(c_init)
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return (x1[nc:nc + length] ^ x2[nc:nc + length]).astype(np.int8)


# PBCH DMRS

def issb_bar(ssb_index, half_frame, lmax8):
    """i_SSB-bar: the three index bits with L_max = 8, two bits and n_hf with L_max = 4."""
    if lmax8:
        return ssb_index & 7
    return (ssb_index & 3) + 4 * (half_frame & 1)


def dmrs_cinit(nid, issb):
    return (2 ** 11 * (issb + 1) * (nid // 4 + 1) + 2 ** 6 * (issb + 1) + nid % 4)


def dmrs_bits(nid, issb):
    """Gold bits c(0) .. c(287) of a hypothesis, two per DMRS symbol."""
    return gold(dmrs_cinit(nid, issb), 2 * DMRS_LENGTH)


def dmrs(nid, issb):
    """r(m), m = 0 .. 143, with unit magnitude (the 1/sqrt(2) factor included)."""
    c = dmrs_bits(nid, issb).astype(np.float64)
    return ((1 - 2 * c[0::2]) + 1j * (1 - 2 * c[1::2])) / np.sqrt(2)


# RESOURCE MAPPING

def dmrs_positions(nid):
    """(symbol, subcarrier) of DMRS m = 0 .. 143, first by k, then by symbol."""
    v = nid % 4
    positions = [(1, k) for k in range(v, SSB_SUBCARRIERS, 4)]
    positions += [(2, k) for k in range(v, PBCH_EDGE, 4)]
    positions += [(2, k) for k in range(PBCH_UPPER + v, SSB_SUBCARRIERS, 4)]
    positions += [(3, k) for k in range(v, SSB_SUBCARRIERS, 4)]
    return np.array(positions, dtype=np.int64)


def pbch_positions():
    """(symbol, subcarrier) of all 576 PBCH resource elements, DMRS included."""
    positions = [(1, k) for k in range(SSB_SUBCARRIERS)]
    positions += [(2, k) for k in range(PBCH_EDGE)]
    positions += [(2, k) for k in range(PBCH_UPPER, SSB_SUBCARRIERS)]
    positions += [(3, k) for k in range(SSB_SUBCARRIERS)]
    return np.array(positions, dtype=np.int64)


def ssb_grid(nid1, nid2, issb, rng=None, pss_gain=1.0):
    """One SS/PBCH block as a 4 x 240 complex grid.

    PBCH data elements are random QPSK of unit magnitude. The returned grid
    has the PSS on symbol 0, the SSS on symbol 2 and the DMRS of hypothesis
    issb (i_SSB-bar) for N_ID = 3 N_ID(1) + N_ID(2).
    """
    rng = np.random.default_rng() if rng is None else rng
    nid = 3 * nid1 + nid2
    grid = np.zeros((SSB_SYMBOLS, SSB_SUBCARRIERS), dtype=np.complex128)
    sync = slice(SYNC_FIRST, SYNC_FIRST + SYNC_LENGTH)
    grid[0, sync] = pss_gain * pss(nid2)
    grid[2, sync] = sss(nid1, nid2)

    data = pbch_positions()
    bits = rng.integers(0, 2, size=(len(data), 2))
    grid[data[:, 0], data[:, 1]] = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)

    pilots = dmrs_positions(nid)
    grid[pilots[:, 0], pilots[:, 1]] = dmrs(nid, issb)
    return grid
