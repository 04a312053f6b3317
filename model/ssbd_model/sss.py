import numpy as np

LENGTH = 127
POINTS = 128
GROUPS_PER_PASS = 112
PASSES = 3

INPUT_BITS = 21
OUTPUT_BITS = 28
PEAK_BITS = 16
METRIC_BITS = 24
METRIC_SHIFT = 24


# M-SEQUENCES

def m_sequence(taps, length=LENGTH):
    """x(i+7) = sum of x(i+t) over taps, mod 2, from x(0) = 1 and x(1..6) = 0."""
    x = [1, 0, 0, 0, 0, 0, 0] + [0] * (length - 7)
    for i in range(length - 7):
        x[i + 7] = sum(x[i + t] for t in taps) & 1
    return np.array(x, dtype=np.int64)


X0 = m_sequence((4, 0))
X1 = m_sequence((1, 0))


# x1 is linear in its own 7-bit state v(n), so x1(n + m1) = c(m1) . v(n) over
# GF(2). Tone n therefore goes to transform input v(n), and transform output
# c(m1) is the correlation with shift m1. No state is zero, so input 0 is a pad.

def state_index(n):
    """Transform input index of tone n: bit i is x1(n + i)."""
    return sum(int(X1[(n + i) % LENGTH]) << i for i in range(7))


def shift_vector(m1):
    """Output index c(m1): bit i set when x1(n + m1) includes x1(n + i)."""
    rows = [1 << i for i in range(7)]
    while len(rows) <= m1:
        rows.append(rows[-7] ^ rows[-6])
    return rows[m1]


# ORDER TABLES

def order_table():
    """Tone index and pad flag for each step 0..127 of a pass."""
    tone = [0] * POINTS
    pad = [1] * POINTS
    for n in range(LENGTH):
        s = state_index(n)
        tone[s] = n
        pad[s] = 0
    return tone, pad


def output_table():
    """Shift m1 for each transform output index, or -1 for output 0."""
    m1_of = [-1] * POINTS
    for m1 in range(LENGTH):
        m1_of[shift_vector(m1)] = m1
    return m1_of


TONE_OF_STEP, PAD_OF_STEP = order_table()
M1_OF_OUTPUT = output_table()


def m0_value(pass_index, nid2):
    return 15 * pass_index + 5 * nid2


def x0_sign(n, m0):
    return 1 - 2 * int(X0[(n + m0) % LENGTH])


# ARITHMETIC

def negate_saturate(value, bits=INPUT_BITS):
    """Negation that maps the most negative value to the most positive one."""
    return min(-value, (1 << (bits - 1)) - 1)


def signed_width(value):
    """Fewest two's complement bits that hold value."""
    if value < 0:
        value = -value - 1
    return value.bit_length() + 1


def check_signed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {bits} signed bits")


def despread(tones, pass_index, nid2):
    """Tones in natural order n = 0..126, as (re, im) integer pairs."""
    m0 = m0_value(pass_index, nid2)
    out = []
    for n, (re, im) in enumerate(tones):
        check_signed(re, INPUT_BITS)
        check_signed(im, INPUT_BITS)
        if x0_sign(n, m0) < 0:
            re = negate_saturate(re)
            im = negate_saturate(im)
        out.append((re, im))
    return out


def transform_input(despread_tones):
    """Transform input in step order, with zero at the pad step."""
    re = [0] * POINTS
    im = [0] * POINTS
    for s in range(POINTS):
        if not PAD_OF_STEP[s]:
            re[s], im[s] = despread_tones[TONE_OF_STEP[s]]
    return re, im


def hadamard(values):
    """Natural-order Walsh-Hadamard transform, one radix-2 stage per bit.

    The stage on bit b pairs index i with i + 2^b as the streaming transform
    does with its line of 2^b, and every stage result is held to its width.
    """
    x = list(values)
    bits = INPUT_BITS
    for span in (64, 32, 16, 8, 4, 2, 1):
        bits += 1
        for base in range(0, POINTS, 2 * span):
            for i in range(base, base + span):
                a = x[i]
                b = x[i + span]
                x[i] = a + b
                x[i + span] = a - b
                check_signed(x[i], bits)
                check_signed(x[i + span], bits)
    return x


def correlate_pass(tones, pass_index, nid2):
    """Correlation values (re, im) indexed by m1 = 0..126 for one pass."""
    re, im = transform_input(despread(tones, pass_index, nid2))
    out_re = hadamard(re)
    out_im = hadamard(im)
    result = [None] * LENGTH
    for k in range(1, POINTS):
        result[M1_OF_OUTPUT[k]] = (out_re[k], out_im[k])
    return result


def direct_correlation(tones, pass_index, nid2):
    """Same as correlate_pass, by direct sums over the tones."""
    m0 = m0_value(pass_index, nid2)
    z = []
    for n, (re, im) in enumerate(tones):
        if x0_sign(n, m0) < 0:
            re = negate_saturate(re)
            im = negate_saturate(im)
        z.append(complex(re, im))
    z = np.array(z)
    n = np.arange(LENGTH)
    result = []
    for m1 in range(LENGTH):
        s1 = 1 - 2 * X1[(n + m1) % LENGTH]
        c = np.sum(z * s1)
        result.append((int(round(c.real)), int(round(c.imag))))
    return result


# DECISION

def metric_value(power):
    return min(power >> METRIC_SHIFT, (1 << METRIC_BITS) - 1)


def peak_shift(re, im):
    return max(0, max(signed_width(re), signed_width(im)) - PEAK_BITS)


def detect(passes, nid2):
    """passes: three lists of 127 (re, im) tones in natural order.

    Returns (nid1, metric, peak_re, peak_im) as the detector reports them.
    """
    best = None
    for p in range(PASSES):
        values = correlate_pass(passes[p], p, nid2)
        for m1 in range(GROUPS_PER_PASS):
            re, im = values[m1]
            power = re * re + im * im
            nid1 = m1 + GROUPS_PER_PASS * p
            if best is None or power > best[0] or (power == best[0] and nid1 < best[1]):
                best = (power, nid1, re, im)
    power, nid1, re, im = best
    shift = peak_shift(re, im)
    return nid1, metric_value(power), re >> shift, im >> shift


def sss_sequence(nid1, nid2):
    """d(n) for n = 0..126 as +1 and -1."""
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    n = np.arange(LENGTH)
    s0 = 1 - 2 * X0[(n + m0) % LENGTH]
    s1 = 1 - 2 * X1[(n + m1) % LENGTH]
    return s0 * s1
