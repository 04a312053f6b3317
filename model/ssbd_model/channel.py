from dataclasses import dataclass, field

import numpy as np

from . import nr

SAMPLE_RATE = 7.68e6
WINDOW_SAMPLES = 1536
WINDOW_BEATS = WINDOW_SAMPLES // 2
SSB_SAMPLES = nr.SSB_SYMBOLS * nr.SYMBOL_STRIDE
TIMING_MAX = WINDOW_SAMPLES - SSB_SAMPLES + nr.CP_LENGTH     # 458
FULL_SCALE = 32768
HZ_PER_CFO_UNIT = SAMPLE_RATE / 2 ** 20                    # one packet CFO step


@dataclass
class Ssb:
    """What the generator put into a window, for checking the decisions."""
    nid1: int
    nid2: int
    ssb_index: int = 0
    half_frame: int = 0
    lmax8: int = 0
    timing: int = 200                 # first sample of symbol 0 after its CP
    snr_db: float = 10.0              # per resource element
    cfo_hz: float = 0.0
    level_dbfs: float = -12.0         # RMS of the SSB span against full scale
    taps: list = field(default_factory=lambda: [(0, 1.0)])

    @property
    def nid(self):
        return 3 * self.nid1 + self.nid2

    @property
    def issb_bar(self):
        return nr.issb_bar(self.ssb_index, self.half_frame, self.lmax8)


def modulate(grid):
    """4 x 240 grid to 4 x 274 samples with CPs, unit power per sample when all 240 tones are used."""
    bins = np.zeros((nr.SSB_SYMBOLS, nr.FFT_SIZE), dtype=np.complex128)
    bins[:, nr.ssb_bin(np.arange(nr.SSB_SUBCARRIERS))] = grid
    body = np.fft.ifft(bins, axis=1) * nr.FFT_SIZE / np.sqrt(nr.SSB_SUBCARRIERS)
    return np.concatenate([body[:, -nr.CP_LENGTH:], body], axis=1)


def multipath(samples, taps):
    out = np.zeros(len(samples) + max(d for d, _ in taps), dtype=np.complex128)
    for delay, gain in taps:
        out[delay:delay + len(samples)] += gain * samples
    return out


def random_taps(rng, count=3, spread=8):
    """A few Rayleigh taps within the CP, normalized to unit power, first tap at delay 0."""
    delays = np.concatenate([[0], np.sort(rng.choice(np.arange(1, spread + 1), count - 1, replace=False))])
    power = np.exp(-delays / (spread / 2))
    gains = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) * np.sqrt(power / 2)
    gains /= np.sqrt(np.sum(np.abs(gains) ** 2))
    return [(int(d), complex(g)) for d, g in zip(delays, gains)]


def window(ssb, rng, grid=None):
    """One 1,536-sample window as int16 I and Q (shape 1536 x 2), and the grid sent."""
    if grid is None:
        grid = nr.ssb_grid(ssb.nid1, ssb.nid2, ssb.issb_bar, rng)
    waveform = multipath(modulate(grid).reshape(-1), ssb.taps)

    # placement
    samples = np.zeros(WINDOW_SAMPLES, dtype=np.complex128)
    start = ssb.timing - nr.CP_LENGTH
    first = max(start, 0)
    last = min(start + len(waveform), WINDOW_SAMPLES)
    samples[first:last] = waveform[first - start:last - start]

    # noise, per resource element
    sigma2 = nr.FFT_SIZE / nr.SSB_SUBCARRIERS * 10 ** (-ssb.snr_db / 10)
    noise = rng.standard_normal(WINDOW_SAMPLES) + 1j * rng.standard_normal(WINDOW_SAMPLES)
    samples += noise * np.sqrt(sigma2 / 2)

    # carrier offset with a random start phase
    n = np.arange(WINDOW_SAMPLES)
    samples *= np.exp(1j * (2 * np.pi * ssb.cfo_hz / SAMPLE_RATE * n + rng.uniform(0, 2 * np.pi)))

    # level and quantization
    span = samples[first:min(first + SSB_SAMPLES, WINDOW_SAMPLES)]
    rms = np.sqrt(np.mean(np.abs(span) ** 2))
    samples *= FULL_SCALE * 10 ** (ssb.level_dbfs / 20) / rms
    iq = np.stack([samples.real, samples.imag], axis=1)
    return np.clip(np.round(iq), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64), grid


def noise_window(rng, level_dbfs=-12.0):
    """A window of noise alone, for windows whose data must never be read."""
    iq = rng.standard_normal((WINDOW_SAMPLES, 2)) * FULL_SCALE * 10 ** (level_dbfs / 20) / np.sqrt(2)
    return np.clip(np.round(iq), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


def beats(iq):
    """768 sample-bus beats: sample 2k in bits 31:0 (I low), sample 2k+1 in bits 63:32."""
    fields = (np.asarray(iq, dtype=np.int64) & 0xFFFF).reshape(WINDOW_BEATS, 4)
    return [int(f[0]) | int(f[1]) << 16 | int(f[2]) << 32 | int(f[3]) << 48 for f in fields]


def unpack(words):
    """Inverse of beats(): 1536 x 2 int16 I and Q."""
    out = np.zeros((2 * len(words), 2), dtype=np.int64)
    for k, word in enumerate(words):
        for j in range(4):
            value = (word >> (16 * j)) & 0xFFFF
            out[2 * k + j // 2, j % 2] = value - 0x10000 if value & 0x8000 else value
    return out


def cfo_units(hz):
    """Packet CFO field for an offset in Hz, rounded to the nearest step."""
    return int(round(hz / HZ_PER_CFO_UNIT))
