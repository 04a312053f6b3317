#!/usr/bin/env python3
"""Write the capture unit test's windows, read cases and expected derotated samples."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ssbd_model import capture  # noqa: E402

# (window data set, timing, cfo, half)
CASES = [
    (0, 0, 0, 0),
    (0, 458, 8191, 1),
    (0, 137, -8192, 0),
    (1, 250, 1234, 1),
    (2, 1, -77, 0),
    (2, 457, 4095, 1),
]
DATA_SETS = 3


def make_window(rng, index):
    iq = rng.integers(-32768, 32768, size=(capture.WINDOW_SAMPLES, 2))
    if index == 0:
        # full-scale corners, so that the rotator saturates
        iq[0:64] = -32768
        iq[300:340, 0] = 32767
        iq[300:340, 1] = -32768
    return iq


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests/cases/unit_capture"))
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    windows = [make_window(rng, i) for i in range(DATA_SETS)]
    with open(out / "windows.hex", "w") as f:
        for iq in windows:
            for word in capture.window_words(iq):
                f.write(f"{word:016x}\n")

    with open(out / "cases.hex", "w") as f, open(out / "expected.hex", "w") as g:
        for data_set, timing, cfo, half in CASES:
            f.write(f"{data_set:x} {timing:03x} {cfo & 0x3FFF:04x} {half:x}\n")
            samples = capture.read_window(windows[data_set], timing, cfo).reshape(-1, 2)
            for re, im in samples:
                g.write(f"{int(re) & 0xFFFF:04x}{int(im) & 0xFFFF:04x}\n")


if __name__ == "__main__":
    main()
