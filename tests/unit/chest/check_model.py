#!/usr/bin/env python3
"""Model checks of the channel estimate: tone level over input level, and the slope extension."""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit" / "chest"))

from gen_vectors import bins_of  # noqa: E402
from ssbd_model import chest, nr  # noqa: E402


def dmrs_gain(result, nid, issb):
    """Coherent DMRS sum of the equalized tones against the ideal, in dB."""
    total = 0
    magnitude = 0
    for m, (symbol, k) in enumerate(nr.dmrs_positions(nid)):
        tone = complex(*result.pbch[(int(symbol), int(k))])
        total += tone * np.conj(nr.dmrs(nid, issb)[m])
        magnitude += abs(tone)
    return 20 * np.log10(abs(total) / magnitude)


def main():
    failures = 0
    rng = np.random.default_rng(7)

    # Equalized PBCH tones keep their 8-bit level from 0 to -36 dBFS.
    for dbfs in (0, -6, -12, -18, -24, -30, -36):
        spec = dict(nid1=100, nid2=1, issb=2, dbfs=dbfs)
        result, _ = chest.candidate(bins_of(rng, spec), 1, True)
        level = np.mean([abs(complex(*v)) for v in result.pbch.values()])
        ok = 11 <= level <= 48
        failures += not ok
        print(f"{'ok ' if ok else 'BAD'} level {dbfs:4d} dBFS: mean PBCH magnitude {level:5.1f} LSB")

    # The fitted slope holds the DMRS sum for timing errors of one and two samples.
    for delay in (0, 1, 2):
        spec = dict(nid1=200, nid2=2, issb=5, dbfs=-12, delay=delay)
        result, _ = chest.candidate(bins_of(rng, spec), 2, True)
        loss = -dmrs_gain(result, 3 * 200 + 2, 5)
        ok = loss < 0.5
        failures += not ok
        print(f"{'ok ' if ok else 'BAD'} timing error {delay}: DMRS sum loss {loss:.2f} dB")

    print(f"MODEL {'PASS' if failures == 0 else 'FAIL'} chest")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
