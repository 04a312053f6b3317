#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

import numpy as np

from ssbd_model import sss

FULL_POSITIVE = (1 << 20) - 1
FULL_NEGATIVE = -(1 << 20)


def clip(value):
    return max(FULL_NEGATIVE, min(FULL_POSITIVE, int(value)))


def tones_of(samples):
    return [(clip(np.real(v)), clip(np.imag(v))) for v in samples]


def clean(nid1, nid2, amplitude, phase):
    d = sss.sss_sequence(nid1, nid2)
    rotation = amplitude * np.exp(1j * phase)
    return tones_of(np.round(d * rotation.real) + 1j * np.round(d * rotation.imag))


def noise(rng, sigma):
    return rng.normal(0, sigma, sss.LENGTH) + 1j * rng.normal(0, sigma, sss.LENGTH)


def from_transform_input(u_re, u_im, pass_index, nid2):
    """Tones whose despread transform input is u (where the sign allows)."""
    m0 = sss.m0_value(pass_index, nid2)
    tones = []
    for n in range(sss.LENGTH):
        s = sss.state_index(n)
        sign = sss.x0_sign(n, m0)
        tones.append((clip(sign * u_re[s]), clip(sign * u_im[s])))
    return tones


def add_case(cases, name, passes, nid2, expect_nid1=None):
    result = sss.detect(passes, nid2)
    if expect_nid1 is not None and result[0] != expect_nid1:
        sys.exit(f"case {name}: model decides {result[0]}, expected {expect_nid1}")
    cases.append((name, nid2, passes, result))


def build_cases(seed):
    rng = np.random.default_rng(seed)
    pick = random.Random(seed)
    cases = []

    # CLEAN, EVERY SECTOR AND PASS RANGE
    for nid2 in range(3):
        for group in (0, 111, 112, 223, 224, 335):
            tones = clean(group, nid2, 3000 + 97 * group, 0.3 * group)
            add_case(cases, f"clean {group}/{nid2}", [tones] * 3, nid2, group)
        for pass_index in range(3):
            group = 112 * pass_index + pick.randrange(112)
            amplitude = pick.choice([5, 300, 20000, 400000])
            tones = clean(group, nid2, amplitude, pick.uniform(-np.pi, np.pi))
            add_case(cases, f"clean {group}/{nid2}", [tones] * 3, nid2, group)

    # NOISY
    for index in range(12):
        nid2 = index % 3
        group = pick.randrange(336)
        amplitude = pick.choice([1000, 30000, 200000])
        sigma = amplitude * pick.choice([0.5, 1.0, 2.0, 4.0])
        samples = sss.sss_sequence(group, nid2) * amplitude * np.exp(1j * pick.uniform(-np.pi, np.pi))
        tones = tones_of(np.round(samples + noise(rng, sigma)))
        add_case(cases, f"noisy {group}/{nid2}", [tones] * 3, nid2)

    # FULL SCALE
    for nid2, group in ((0, 5), (1, 200), (2, 300)):
        d = sss.sss_sequence(group, nid2)
        tones = [(FULL_POSITIVE * int(v), FULL_POSITIVE * int(v)) for v in d]
        add_case(cases, f"full scale {group}/{nid2}", [tones] * 3, nid2, group)
        tones = [(FULL_POSITIVE if v > 0 else FULL_NEGATIVE, FULL_NEGATIVE if v > 0 else FULL_POSITIVE) for v in d]
        add_case(cases, f"full scale extremes {group}/{nid2}", [tones] * 3, nid2, group)
    corner = [(FULL_NEGATIVE, FULL_NEGATIVE)] * sss.LENGTH
    add_case(cases, "all most negative", [corner] * 3, 1)
    for nid2 in range(3):
        passes = []
        for pass_index in range(3):
            half = [FULL_POSITIVE] * 64 + [FULL_NEGATIVE] * 64
            passes.append(from_transform_input(half, [-v - 1 for v in half], pass_index, nid2))
        add_case(cases, f"first stage extremes {nid2}", passes, nid2)
    for index in range(3):
        tones = [(pick.choice([FULL_NEGATIVE, FULL_POSITIVE]), pick.choice([FULL_NEGATIVE, FULL_POSITIVE]))
                 for _ in range(sss.LENGTH)]
        add_case(cases, f"full scale random {index}", [tones] * 3, index)

    # TIES
    # Two sequences of one pass, equal amplitude: both correlations are 126 A.
    for nid2, low, high in ((0, 10, 90), (1, 150, 160), (2, 300, 240), (0, 3, 4)):
        p = low // 112
        d = sss.sss_sequence(low, nid2) + sss.sss_sequence(high, nid2)
        tones = tones_of(d * 7000 + 1j * d * -3000)
        blank = [(0, 0)] * sss.LENGTH
        passes = [blank, blank, blank]
        passes[p] = tones
        add_case(cases, f"tie {low}, {high}/{nid2}", passes, nid2, min(low, high))
    # The same peak in two passes
    for nid2, low, high in ((1, 40, 130), (2, 111, 335)):
        passes = [[(0, 0)] * sss.LENGTH for _ in range(3)]
        passes[low // 112] = clean(low, nid2, 12345, 1.0)
        passes[high // 112] = clean(high, nid2, 12345, 1.0)
        add_case(cases, f"tie across passes {low}, {high}/{nid2}", passes, nid2, low)
    add_case(cases, "zero", [[(0, 0)] * sss.LENGTH] * 3, 0, 0)

    # SHIFT WITH NO GROUP
    # m1 = 120 is not a group of pass 0, so its peak must be skipped.
    n = np.arange(sss.LENGTH)
    d = (1 - 2 * sss.X0[(n + 5) % 127]) * (1 - 2 * sss.X1[(n + 120) % 127])
    strong = tones_of(d * 90000)
    weak = clean(7, 1, 20000, 0.0)
    tones = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(strong, weak)]
    add_case(cases, "peak on m1 = 120", [tones] * 3, 1, 7)

    return cases


def step_order(tones):
    words = []
    for s in range(sss.POINTS):
        if sss.PAD_OF_STEP[s]:
            words.append((0, 0))
        else:
            words.append(tones[sss.TONE_OF_STEP[s]])
    return words


def hex_signed(value, bits):
    return value & ((1 << bits) - 1)


# One hex word a line: order.hex {pad, tone} for steps 0..127, count.hex the
# number of cases, cases.hex {sector, nid1, metric, peak_re, peak_im} (2, 9,
# 24, 16 and 16 bits), tones.hex {re, im} (21 and 21 bits) for three passes of
# 128 steps a case, in step order with zero at the pad.
def write(folder, cases):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "order.hex", "w") as f:
        for s in range(sss.POINTS):
            f.write(f"{(sss.PAD_OF_STEP[s] << 7) | sss.TONE_OF_STEP[s]:02x}\n")
    with open(folder / "count.hex", "w") as f:
        f.write(f"{len(cases):04x}\n")
    with open(folder / "cases.hex", "w") as f:
        for name, nid2, passes, (nid1, metric, peak_re, peak_im) in cases:
            word = nid2
            word = (word << 9) | nid1
            word = (word << 24) | metric
            word = (word << 16) | hex_signed(peak_re, 16)
            word = (word << 16) | hex_signed(peak_im, 16)
            f.write(f"{word:017x}\n")
    with open(folder / "tones.hex", "w") as f:
        for name, nid2, passes, result in cases:
            for pass_index in range(3):
                for re, im in step_order(passes[pass_index]):
                    f.write(f"{(hex_signed(re, 21) << 21) | hex_signed(im, 21):011x}\n")
    with open(folder / "cases.txt", "w") as f:
        for index, (name, nid2, passes, (nid1, metric, peak_re, peak_im)) in enumerate(cases):
            f.write(f"{index:3d} {name:36s} nid1 {nid1:3d} metric {metric:8d} peak {peak_re:6d} {peak_im:6d}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the SSS unit vectors and expected results.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[2] / "cases" / "unit_sss"))
    parser.add_argument("--seed", type=int, default=20)
    args = parser.parse_args()
    cases = build_cases(args.seed)
    write(pathlib.Path(args.out), cases)
    print(f"{len(cases)} cases written to {args.out}")


if __name__ == "__main__":
    main()
