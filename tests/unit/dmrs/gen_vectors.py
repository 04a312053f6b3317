#!/usr/bin/env python3
"""Write the DMRS tester unit vectors into tests/cases/unit_dmrs, one folder per correlator count."""

import argparse
import filecmp
import pathlib
import sys
import tempfile

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ssbd_model import dmrs, nr  # noqa: E402

OUT = ROOT / "tests" / "cases" / "unit_dmrs"
LIMIT = 2 ** 15 - 1


def tones_of(rng, nid, issb, amplitude, snr=None, slope=0.0):
    """Combined DMRS tones in m order: the sequence through a phase ramp, plus noise."""
    m = np.arange(nr.DMRS_LENGTH)
    values = amplitude * nr.dmrs(nid, issb) * np.exp(1j * (rng.uniform(0, 2 * np.pi) + slope * m))
    if snr is not None:
        sigma = amplitude * 10 ** (-snr / 20) / np.sqrt(2)
        values = values + sigma * (rng.standard_normal(m.size) + 1j * rng.standard_normal(m.size))
    re = np.clip(np.round(values.real), -LIMIT - 1, LIMIT).astype(int)
    im = np.clip(np.round(values.imag), -LIMIT - 1, LIMIT).astype(int)
    return list(zip(re.tolist(), im.tolist()))


# N_ID, true i_SSB-bar, hypotheses, tone amplitude, SNR per tone (dB), phase slope per
# tone. A detection without hypotheses is a sweep cut by rst_n, and the next one
# starts in the first cycle after the reset.
DETECTIONS = [
    (0, 0, 8, 20000, None, 0.0),
    (1, 5, 8, 3000, 10, 0.01),
    (2, 7, 8, 400, 0, 0.0),
    (3, 3, 4, 40, 5, 0.02),
    (1007, 6, 8, 32767, None, 0.0),
    (500, 1, 4, 12000, -3, 0.0),
    (257, 4, 8, 150, -6, 0.005),
    (94, 2, 8, 25, 3, 0.0),
    (679, 0, 4, 0, None, 0.0),
    (822, 7, 8, 9000, 20, -0.03),
    (333, 6, 8, 700, -8, 0.0),
    (46, 1, 4, 64, 0, 0.0),
    (710, 3, 0, 5000, None, 0.0),
    (711, 2, 8, 5000, 10, 0.0),
]


def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), f"0{digits}x")


def write(out):
    for correlators in (4, 8):
        rng = np.random.default_rng(2000 + correlators)
        sweeps, tone_lines, expected = [], [], []
        for nid, issb, count, amplitude, snr, slope in DETECTIONS:
            tones = tones_of(rng, nid, issb, amplitude, snr, slope)
            if count == 0:
                sweeps.append(hex_word((1 << 31) | (nid << 20) | (8 << 13) | (1 << 12) | 1, 8))
                tone_lines += [hex_word(((re & 0xFFFF) << 16) | (im & 0xFFFF), 9) for re, im in tones]
                expected.append(hex_word(0, 7))
                print(f"correlators {correlators} N_ID {nid}: cut by reset")
                continue
            best = None
            for base in range(0, count, correlators):
                hypothesis, metric, best, _ = dmrs.sweep(tones, nid, base, count, correlators, best,
                                                         first=(base == 0))
                gap = int(rng.choice([1, 2, 7, 12]))
                header = (nid << 20) | (base << 17) | (count << 13) | ((base == 0) << 12) | gap
                sweeps.append(hex_word(header, 8))
                for re, im in tones:
                    idle = int(rng.choice([0, 0, 0, 0, 1, 3]))
                    tone_lines.append(hex_word((idle << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF), 9))
                expected.append(hex_word((hypothesis << 24) | metric, 7))
            print(f"correlators {correlators} N_ID {nid} true {issb}: decided {hypothesis}, metric {metric}")
        folder = out / f"correlators{correlators}"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "sweeps.hex").write_text("\n".join(sweeps) + "\n")
        (folder / "tones.hex").write_text("\n".join(tone_lines) + "\n")
        (folder / "expected.hex").write_text("\n".join(expected) + "\n")
        (folder / "count.hex").write_text(f"{len(sweeps):02x}\n")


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
