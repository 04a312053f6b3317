#!/usr/bin/env python3
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from ssbd_model.fft import POINTS, SCALE, fft_block, fft_block_stream, bitrev8  # noqa: E402

# Rounding noise of the model relative to the exact transform, in output LSBs:
# about 0.67 rms on full-scale random blocks, and a few LSBs at worst.
RMS_LIMIT = 0.8
PEAK_LIMIT = 4.0


def exact(re, im):
    return np.fft.fft(np.array(re, dtype=float) + 1j * np.array(im, dtype=float)) * SCALE


def main():
    rng = random.Random(7)
    passed = 0
    failed = 0

    def result(ok, name):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("FAILED:", name)

    # accuracy on random full-scale blocks
    errors = []
    for _ in range(20):
        re = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        im = [rng.randint(-32768, 32767) for _ in range(POINTS)]
        out_re, out_im = fft_block(re, im)
        errors.append(np.array(out_re) + 1j * np.array(out_im) - exact(re, im))
    errors = np.concatenate(errors)
    rms = math.sqrt(np.mean(np.abs(errors) ** 2))
    peak = np.max(np.abs(errors))
    print("random blocks: rms error %.3f LSB, peak %.3f LSB" % (rms, peak))
    result(rms < RMS_LIMIT, "rms error")
    result(peak < PEAK_LIMIT, "peak error")

    # the output order is bit-reversed
    re = [rng.randint(-32768, 32767) for _ in range(POINTS)]
    im = [rng.randint(-32768, 32767) for _ in range(POINTS)]
    natural = fft_block(re, im)
    stream = fft_block_stream(re, im)
    result(all(stream[0][t] == natural[0][bitrev8(t)] for t in range(POINTS)), "output order")

    # no word overflows for inputs at the corners that drive each bin hardest
    # (fft_block_stream raises OverflowError on any stage word that does not fit)
    largest = 0
    for bin_index in range(POINTS):
        for phase in (0.0, math.pi / 8, math.pi / 4, 3 * math.pi / 8):
            angle = [-2.0 * math.pi * bin_index * n / POINTS + phase for n in range(POINTS)]
            re = [32767 if math.cos(a) >= 0.0 else -32768 for a in angle]
            im = [32767 if -math.sin(a) >= 0.0 else -32768 for a in angle]
            out_re, out_im = fft_block_stream(re, im)
            largest = max(largest, max(abs(v) for v in out_re + out_im))
    print("largest output at the corners: %d of 131071" % largest)
    result(largest < 131072, "corner inputs")

    print("fft model: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
