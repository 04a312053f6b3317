import math

POINTS = 256
LATENCY = 277                 # in_first cycle to the first out_valid cycle
TWIDDLE_FRACTION = 12         # 1.0 is 4096 in a 14-bit twiddle word
OUTPUT_SHIFT = 3
OUTPUT_WIDTH = 18
SCALE = 2.0 ** -7             # out = X[k] * SCALE, before rounding

# (delay, input width, rotate by -j in the last quarter)
STAGES = (
    (128, 16, False),
    (64, 17, True),
    (32, 18, False),
    (16, 19, True),
    (8, 19, False),
    (4, 20, True),
    (2, 19, False),
    (1, 20, True),
)

# after the stage with this delay: (span, extra shift, output width)
ROTATIONS = {
    64: (256, 1, 18),
    16: (64, 1, 19),
    4: (16, 2, 19),
}


def bitrev8(value):
    return int(format(value & 0xFF, "08b")[::-1], 2)


def cosine_table():
    """Quarter-wave table, round(4096 cos(2 pi r / 256)) for r = 0 to 64."""
    scale = 1 << TWIDDLE_FRACTION
    return [math.floor(scale * math.cos(2.0 * math.pi * r / POINTS) + 0.5) for r in range(65)]


COSINE = cosine_table()


def twiddle(exponent):
    """exp(-j 2 pi e / 256) as (real, imag) integers, folded from the quarter wave."""
    r = exponent & 63
    quadrant = (exponent >> 6) & 3
    c = COSINE[r]
    s = COSINE[64 - r]
    return ((c, -s), (-s, -c), (-c, s), (s, c))[quadrant]


def twiddle_exponent(position, span):
    step = POINTS // span
    quarter = span // 4
    n = position & (quarter - 1)
    q = (1 if position & (span // 2) else 0) + (2 if position & (span // 4) else 0)
    return (step * n * q) & 0xFF


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def check(values, width, where):
    for v in values:
        if not fits(v, width):
            raise OverflowError("%s: %d does not fit %d bits" % (where, v, width))


def butterfly(re, im, delay, rotate):
    out_re = list(re)
    out_im = list(im)
    for p in range(POINTS):
        if p & delay:
            continue
        q = p + delay
        a_re, a_im = re[p], im[p]
        b_re, b_im = re[q], im[q]
        if rotate and (q & (2 * delay)):
            b_re, b_im = b_im, -b_re
        out_re[p] = a_re + b_re
        out_im[p] = a_im + b_im
        out_re[q] = a_re - b_re
        out_im[q] = a_im - b_im
    return out_re, out_im


def rotate(re, im, span, shift):
    total = TWIDDLE_FRACTION + shift
    out_re = []
    out_im = []
    for p in range(POINTS):
        wr, wi = twiddle(twiddle_exponent(p, span))
        out_re.append(round_shift(re[p] * wr - im[p] * wi, total))
        out_im.append(round_shift(re[p] * wi + im[p] * wr, total))
    return out_re, out_im


def fft_block_stream(re, im):
    """One block in, the 256 outputs in output order (position t holds bin bitrev8(t))."""
    if len(re) != POINTS or len(im) != POINTS:
        raise ValueError("a block holds 256 samples")
    check(re, 16, "input")
    check(im, 16, "input")
    re = [int(v) for v in re]
    im = [int(v) for v in im]
    for delay, width, rotate_flag in STAGES:
        re, im = butterfly(re, im, delay, rotate_flag)
        check(re + im, width + 1, "stage with delay %d" % delay)
        if delay in ROTATIONS:
            span, shift, out_width = ROTATIONS[delay]
            re, im = rotate(re, im, span, shift)
            check(re + im, out_width, "twiddle after delay %d" % delay)
    re = [round_shift(v, OUTPUT_SHIFT) for v in re]
    im = [round_shift(v, OUTPUT_SHIFT) for v in im]
    check(re + im, OUTPUT_WIDTH, "output")
    return re, im


def fft_block(re, im):
    """One block in, the 256 bins out in natural order, as the RTL computes them."""
    stream_re, stream_im = fft_block_stream(re, im)
    out_re = [0] * POINTS
    out_im = [0] * POINTS
    for t in range(POINTS):
        out_re[bitrev8(t)] = stream_re[t]
        out_im[bitrev8(t)] = stream_im[t]
    return out_re, out_im
