#!/usr/bin/env python3
import random
import sys

from ssbd_model import sss


def test_order_table():
    steps = [s for s in range(sss.POINTS) if not sss.PAD_OF_STEP[s]]
    assert sss.PAD_OF_STEP[0] == 1 and len(steps) == sss.LENGTH
    assert sorted(sss.TONE_OF_STEP[s] for s in steps) == list(range(sss.LENGTH))
    for n in range(sss.LENGTH):
        assert sss.TONE_OF_STEP[sss.state_index(n)] == n


def test_output_table():
    assert sss.M1_OF_OUTPUT[0] == -1
    assert sorted(sss.M1_OF_OUTPUT[1:]) == list(range(sss.LENGTH))


def test_sequences_match_standard():
    from ssbd_model import nr
    assert (sss.X0 == nr.SSS_X0).all()
    assert (sss.X1 == nr.SSS_X1).all()
    for nid2 in range(3):
        for nid1 in range(336):
            assert (sss.sss_sequence(nid1, nid2) == nr.sss(nid1, nid2)).all()


def test_transform_equals_direct_correlation():
    rng = random.Random(7)
    for trial in range(40):
        nid2 = rng.randrange(3)
        pass_index = rng.randrange(3)
        tones = [(rng.randrange(-2**20, 2**20), rng.randrange(-2**20, 2**20)) for _ in range(sss.LENGTH)]
        if trial % 4 == 0:
            tones = [(rng.choice([-2**20, 2**20 - 1]), rng.choice([-2**20, 2**20 - 1])) for _ in range(sss.LENGTH)]
        assert sss.correlate_pass(tones, pass_index, nid2) == sss.direct_correlation(tones, pass_index, nid2)


def test_clean_sequences_decide():
    for nid2 in range(3):
        for nid1 in range(0, 336, 5):
            d = sss.sss_sequence(nid1, nid2)
            tones = [(int(v) * 1000, int(v) * -400) for v in d]
            nid1_found, metric, peak_re, peak_im = sss.detect([tones] * 3, nid2)
            assert nid1_found == nid1
            shift = sss.peak_shift(127000, -50800)
            assert (peak_re, peak_im) == (127000 >> shift, -50800 >> shift)


def test_peak_scaling_keeps_phase():
    import cmath
    import math
    for angle in range(0, 360, 7):
        value = 133169025 * cmath.exp(1j * math.radians(angle + 0.3))
        re, im = int(value.real), int(value.imag)
        shift = sss.peak_shift(re, im)
        scaled = complex(re >> shift, im >> shift)
        assert max(abs(scaled.real), abs(scaled.imag)) < 2**15
        error = abs(math.degrees(cmath.phase(scaled) - cmath.phase(complex(re, im))))
        assert min(error, 360 - error) < 0.01


def main():
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError:
            failed += 1
            print(f"FAIL {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
