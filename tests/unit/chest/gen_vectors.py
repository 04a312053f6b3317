#!/usr/bin/env python3
"""Write the channel-estimate unit vectors into tests/cases/unit_chest."""

import argparse
import filecmp
import pathlib
import sys
import tempfile

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ssbd_model import chest, nr  # noqa: E402

OUT = ROOT / "tests" / "cases" / "unit_chest"

# Tone magnitude at the FFT output (scale 2^-7) when the 240 subcarriers carry the
# power of a full-scale 16-bit sine at the input: 2 x 32768 / sqrt(240).
FULL_SCALE = 2 * 32768 / np.sqrt(240)
LIMIT = 2 ** 17 - 1


def channel(rng, taps, delay):
    """Frequency response over k = 0 .. 239: a few taps plus a timing error in samples."""
    k = np.arange(nr.SSB_SUBCARRIERS)
    response = np.zeros(nr.SSB_SUBCARRIERS, dtype=np.complex128)
    gains = (rng.standard_normal(taps) + 1j * rng.standard_normal(taps)) / np.sqrt(2 * taps)
    if taps == 1:
        gains = np.exp(2j * np.pi * rng.uniform(size=1))
    for tap, gain in enumerate(gains):
        response += gain * np.exp(-2j * np.pi * k * (delay + 3 * tap) / nr.FFT_SIZE)
    return response


def bins_of(rng, spec):
    nid1, nid2, issb = spec["nid1"], spec["nid2"], spec["issb"]
    grid = nr.ssb_grid(nid1, nid2, issb, rng)
    response = channel(rng, spec.get("taps", 1), spec.get("delay", 0.0))
    amplitude = FULL_SCALE * 10 ** (spec["dbfs"] / 20)
    bins = np.zeros((4, 256, 2), dtype=np.int64)
    for symbol in range(4):
        spectrum = np.zeros(256, dtype=np.complex128)
        spectrum[nr.ssb_bin(np.arange(240))] = grid[symbol] * response * amplitude
        if "snr" in spec:
            sigma = amplitude * 10 ** (-spec["snr"] / 20) / np.sqrt(2)
            spectrum += sigma * (rng.standard_normal(256) + 1j * rng.standard_normal(256))
        bins[symbol, :, 0] = np.clip(np.round(spectrum.real), -LIMIT - 1, LIMIT)
        bins[symbol, :, 1] = np.clip(np.round(spectrum.imag), -LIMIT - 1, LIMIT)
    return bins


CASES = {
    # The last one drives the FFT output near its 18-bit limit.
    "levels": [
        dict(nid1=0, nid2=0, issb=0, dbfs=0, new=1),
        dict(nid1=335, nid2=1, issb=3, dbfs=-6, new=1),
        dict(nid1=77, nid2=2, issb=5, dbfs=-12, new=1),
        dict(nid1=201, nid2=0, issb=7, dbfs=-18, new=1),
        dict(nid1=150, nid2=1, issb=1, dbfs=-24, new=1),
        dict(nid1=9, nid2=2, issb=2, dbfs=-24, new=1, delay=1),
        dict(nid1=33, nid2=0, issb=4, dbfs=-36, new=1, delay=2),
        dict(nid1=280, nid2=1, issb=6, dbfs=24, new=1, taps=2),
    ],
    "noisy": [
        dict(nid1=12, nid2=0, issb=0, dbfs=-3, new=1, snr=20, taps=3, delay=1),
        dict(nid1=44, nid2=1, issb=4, dbfs=-10, new=1, snr=10, taps=2, delay=-2),
        dict(nid1=300, nid2=2, issb=6, dbfs=-24, new=1, snr=3, taps=3),
        dict(nid1=301, nid2=2, issb=5, dbfs=-30, new=1, snr=6, taps=2, delay=1),
        dict(nid1=5, nid2=0, issb=2, dbfs=-15, new=1, snr=0, delay=2),
        dict(nid1=111, nid2=1, issb=1, dbfs=0, new=1, snr=15, taps=4, delay=0.5),
        dict(nid1=222, nid2=2, issb=3, dbfs=-20, new=1, snr=-3, taps=2),
    ],
    # The first candidate after reset has no start flag and still sets the held
    # exponent. The second is cut by rst_n during its symbol 3.
    "held": [
        dict(nid1=60, nid2=1, issb=0, dbfs=-6, new=0, snr=20),
        dict(nid1=60, nid2=1, issb=0, dbfs=-12, new=0, snr=20),
        dict(nid1=61, nid2=1, issb=2, dbfs=-18, new=0, snr=20, reset=1),
        dict(nid1=60, nid2=1, issb=0, dbfs=-6, new=0, snr=20),
        dict(nid1=90, nid2=2, issb=1, dbfs=-24, new=0, detect=1, snr=20),
        dict(nid1=60, nid2=1, issb=0, dbfs=0, new=0, snr=20),
        dict(nid1=60, nid2=1, issb=0, dbfs=-24, new=1, snr=20, delay=1),
        dict(nid1=60, nid2=1, issb=0, dbfs=-18, new=0, snr=20, delay=1),
    ],
}


def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), f"0{digits}x")


def write(out):
    order = chest.fft_order()
    for seed, (name, specs) in enumerate(CASES.items()):
        rng = np.random.default_rng(1000 + seed)
        held = chest.HeldState()
        stimulus, descriptors, expected = [], [], []
        for index, spec in enumerate(specs):
            half = index % 2
            bins = bins_of(rng, spec)
            result, held = chest.candidate(bins, spec["nid2"], bool(spec["new"]),
                                           bool(spec.get("detect", 0)), held)
            for symbol in range(4):
                for fft_bin in order:
                    re, im = (int(v) for v in bins[symbol][fft_bin])
                    word = (half << 46) | (symbol << 44) | (fft_bin << 36) | ((re & 0x3FFFF) << 18) | (im & 0x3FFFF)
                    stimulus.append(hex_word(word, 12))
            if spec.get("reset"):
                held = chest.HeldState()
            flags = (spec.get("reset", 0) << 5) | (spec["nid2"] << 3) | (spec["new"] << 2) | (spec.get("detect", 0) << 1) | half
            descriptors.append(hex_word(flags, 2))
            for word in result.bank_a + result.bank_b:
                expected.append(hex_word(0 if word is None else word, 16))
            est = result.estimate
            print(f"{name} {index}: shift {est.shift} exponent {est.own_exponent}/{est.exponent} "
                  f"tone shift {est.tone_shift} phasor {est.phasor}")
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
        (folder / "descriptors.hex").write_text("\n".join(descriptors) + "\n")
        (folder / "expected.hex").write_text("\n".join(expected) + "\n")
        (folder / "count.hex").write_text(f"{len(specs):02x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed vectors")
    args = parser.parse_args()
    if not args.check:
        write(OUT)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        write(pathlib.Path(scratch))
        fresh = sorted(p.relative_to(scratch) for p in pathlib.Path(scratch).rglob("*") if p.is_file())
        stale = [str(p) for p in fresh if not (OUT / p).exists() or not filecmp.cmp(OUT / p, pathlib.Path(scratch) / p, shallow=False)]
    print(f"VECTORS {'FAIL' if stale else 'PASS'} {OUT.name}" + (": " + " ".join(stale) if stale else ""))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
