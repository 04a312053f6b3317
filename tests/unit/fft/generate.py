#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from ssbd_model.fft import LATENCY, POINTS, bitrev8, fft_block_stream  # noqa: E402

FULL = 32767
RESET_CYCLES = 8


def clip(value):
    return max(-32768, min(32767, value))


def tone(bin_index, amplitude=FULL, phase=0.0):
    re = []
    im = []
    for n in range(POINTS):
        angle = 2.0 * math.pi * bin_index * n / POINTS + phase
        re.append(clip(round(amplitude * math.cos(angle))))
        im.append(clip(round(amplitude * math.sin(angle))))
    return re, im


def corner(bin_index, phase):
    """Signs that drive the real part of one bin to its largest value."""
    re = []
    im = []
    for n in range(POINTS):
        angle = -2.0 * math.pi * bin_index * n / POINTS + phase
        re.append(FULL if math.cos(angle) >= 0.0 else -32768)
        im.append(FULL if -math.sin(angle) >= 0.0 else -32768)
    return re, im


def impulse(position, value=FULL):
    re = [0] * POINTS
    im = [0] * POINTS
    re[position] = value
    im[position] = clip(-value)
    return re, im


def constant(re_value, im_value):
    return [re_value] * POINTS, [im_value] * POINTS


def build(rng):
    """Blocks as (gap before, kind, re, im) and resets as ("reset", cycles after
    the previous block's first sample, length)."""
    blocks = []

    for _ in range(4):
        re = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        im = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        blocks.append((0, "random", re, im))

    for bin_index in (0, 1, 37, 64, 127, 128, 200, 255):
        blocks.append((128 if bin_index == 0 else 0, "tone %d" % bin_index, *tone(bin_index)))
    cos_re = [clip(round(FULL * math.cos(2.0 * math.pi * 19 * n / POINTS))) for n in range(POINTS)]
    blocks.append((0, "real tone 19", cos_re, [0] * POINTS))

    blocks.append((300, "impulse 0", *impulse(0)))
    blocks.append((0, "impulse 77", *impulse(77, -32768)))
    blocks.append((0, "all max", *constant(FULL, FULL)))
    blocks.append((0, "all min", *constant(-32768, -32768)))
    alternating = [FULL if n % 2 == 0 else -32768 for n in range(POINTS)]
    blocks.append((0, "alternating", alternating, list(reversed(alternating))))
    for bin_index, phase in ((0, 0.0), (32, math.pi / 4), (85, 0.3), (160, -1.2)):
        blocks.append((0, "corner %d" % bin_index, *corner(bin_index, phase)))

    # frame grid of two candidates, then irregular gaps
    for gap in (200, 128, 0, 0, 0, 128, 0, 0, 129, 131, 257, 258, 260, 264, 272, 500, 0):
        re = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        im = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        blocks.append((gap, "random", re, im))

    # lone block, then idle until the pipeline has drained
    blocks.append((700, "lone tone 3", *tone(3, 12000, 0.7)))

    # resets in mid-output and mid-input, each followed by a block in the
    # first cycle after the reset ends
    for reset_offset, reset_length in ((300, 4), (100, 6)):
        re = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        im = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        blocks.append((400, "random, cut by reset", re, im))
        blocks.append(("reset", reset_offset, reset_length))
        blocks.append((0, "tone 90 after reset", *tone(90, 20000, 2.0)))
        re = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        im = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        blocks.append((0, "random", re, im))
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Write the FFT unit bench vectors from the bit-accurate model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "..", "cases", "unit_fft"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    blocks = build(rng)

    stimulus = []
    expected = []
    listing = []

    for _ in range(RESET_CYCLES):
        stimulus.append((0, 0, 0, 0, 0, 0))
    for _ in range(4):
        stimulus.append((1, 0, 0, 0, 0, 0))

    first_cycle = 0
    number = 0
    for item in blocks:
        if item[0] == "reset":
            _, offset, length = item
            start = first_cycle + offset
            del stimulus[start:]
            while len(stimulus) < start:
                stimulus.append((1, 0, 0, 0, 0, 0))
            for _ in range(length):
                stimulus.append((0, 0, 0, 0, 0, 0))
            expected = [entry for entry in expected if entry[0] <= start]
            listing.append("     reset in cycles %d to %d" % (start, start + length - 1))
            continue
        gap, kind, re, im = item
        for _ in range(gap):
            stimulus.append((1, 0, 0, 0, 0, 0))
        tag = number % 8
        first_cycle = len(stimulus)
        for n in range(POINTS):
            stimulus.append((1, 1, 1 if n == 0 else 0, tag, re[n], im[n]))
        out_re, out_im = fft_block_stream(re, im)
        for t in range(POINTS):
            expected.append((first_cycle + LATENCY + t, bitrev8(t), tag, out_re[t], out_im[t]))
        listing.append("%3d  tag %d  first cycle %6d  gap %4d  %s" % (number, tag, first_cycle, gap, kind))
        number += 1

    for _ in range(LATENCY + 100):
        stimulus.append((1, 0, 0, 0, 0, 0))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for reset_n, valid, first, tag, re, im in stimulus:
            word = (1 << 38) | (reset_n << 37) | (valid << 36) | (first << 35) | (tag << 32)
            word |= (re & 0xFFFF) << 16 | (im & 0xFFFF)
            handle.write("%010x\n" % word)
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for cycle, bin_index, tag, re, im in expected:
            word = (1 << 71) | (cycle << 47) | (bin_index << 39) | (tag << 36)
            word |= (re & 0x3FFFF) << 18 | (im & 0x3FFFF)
            handle.write("%018x\n" % word)
    with open(os.path.join(args.out, "blocks.txt"), "w") as handle:
        handle.write("\n".join(listing) + "\n")
    print("%d cycles, %d blocks, %d outputs" % (len(stimulus), number, len(expected)))


if __name__ == "__main__":
    main()
