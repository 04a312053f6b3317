import importlib
from dataclasses import dataclass, field

import numpy as np

from . import channel, nr, packets

WINDOWS = 16
FIFO_DEPTH = 4
OCCASIONS_MAX = 127
TIMING_MAX = channel.TIMING_MAX
SYMBOL_SAMPLES = nr.FFT_SIZE
SYMBOL_STRIDE = nr.SYMBOL_STRIDE
CFO_RADIANS = 2 * np.pi * 2.0 ** -20


def _optional(name):
    try:
        return importlib.import_module(f"{__package__}.{name}")
    except ImportError:
        return None


# STAND-INS

def _saturate(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def _pairs(z, bits):
    return _saturate(np.stack([np.round(z.real), np.round(z.imag)], axis=-1), bits).astype(np.int64)


def standin_read(iq, timing, cfo):
    """Four FFT windows of 256 samples, derotated by the packet CFO from the first one."""
    n = timing + SYMBOL_STRIDE * np.arange(4)[:, None] + np.arange(SYMBOL_SAMPLES)[None, :]
    x = iq[n, 0] + 1j * iq[n, 1]
    x = x * np.exp(-1j * CFO_RADIANS * cfo * (n - timing))
    return _pairs(x, 16)


def standin_fft(samples):
    """Bins in natural order, 18-bit I and Q, at the FFT's 2^-7 scale."""
    x = samples[..., 0] + 1j * samples[..., 1]
    return _pairs(np.fft.fft(x) * 2.0 ** -7, 18)


@dataclass
class StandinHeld:
    valid: bool = False
    power: float = 1.0


def standin_equalize(bins, sector, new_combination, detect_only, held):
    """PSS estimate in 16 sub-bands with the phase slope extended; SSS 16-bit and PBCH 8-bit tones."""
    y = bins[..., 0] + 1j * bins[..., 1]
    k_sync = np.arange(nr.SYNC_FIRST, nr.SYNC_FIRST + nr.SYNC_LENGTH)
    raw = y[0, nr.ssb_bin(k_sync)] * nr.pss(min(sector, 2))
    bands = np.array([raw[8 * j:8 * j + 8].mean() for j in range(16)])
    slope = np.angle(np.sum(bands[1:] * np.conj(bands[:-1]))) / 8

    # estimate on every subcarrier
    k = np.arange(nr.SSB_SUBCARRIERS)
    band = np.clip((k - nr.SYNC_FIRST) // 8, 0, 15)
    center = nr.SYNC_FIRST + 8 * band + 3.5
    estimate = bands[band] * np.exp(1j * slope * np.where((k < nr.SYNC_FIRST) | (k >= nr.SYNC_FIRST + nr.SYNC_LENGTH), k - center, 0))

    power = float(np.mean(np.abs(bands) ** 2)) or 1.0
    if detect_only:
        used = power
    elif new_combination or not held.valid:
        used, held = power, StandinHeld(True, power)
    else:
        used = held.power
    z = y[:, nr.ssb_bin(k)] * np.conj(estimate)[None, :] / used
    sss = _pairs(z[2, k_sync] * 8192, 16)
    pbch = _pairs(z * 32, 8)
    pbch[0] = 0
    return sss, pbch, held


def standin_sss_detect(tones, nid2):
    """Correlation with every allowed SSS; tones in natural order, complex."""
    best = (-1.0, 0, 0j)
    for nid1 in range(336):
        c = np.sum(tones * nr.sss(nid1, nid2))
        power = abs(c) ** 2
        if power > best[0]:
            best = (power, nid1, c)
    return best[1], best[0], best[2]


def standin_dmrs_detect(tones, nid, hypotheses):
    values = [abs(np.sum(tones * np.conj(nr.dmrs(nid, h)))) ** 2 for h in hypotheses]
    best = int(np.argmax(values))
    return hypotheses[best], values[best]


@dataclass
class StandinTrack:
    valid: bool = False
    total: float = 0.0                # rad per sample, packet CFO included
    total_dmrs: float = 0.0
    occasions: int = 0
    dmrs_valid: bool = False
    dmrs_nid: int = 0
    dmrs_half: int = 0
    sss: np.ndarray = field(default_factory=lambda: np.zeros(127, dtype=complex))
    dmrs: np.ndarray = field(default_factory=lambda: np.zeros(144, dtype=complex))


def standin_back_end(cand, sss_tones, pbch, track, track_shift, lmax8):
    """Combine, detect and track, in floating point, with the rules of the bit-accurate combiner."""
    scratch = bool(cand.detect_only)
    cfo = cand.cfo * CFO_RADIANS
    restart = scratch or not track.valid or bool(cand.new_combination)
    total0 = cfo if restart else track.total
    y = sss_tones[:, 0] + 1j * sss_tones[:, 1]

    # SSS combine and detection
    old = 0 if restart else track.sss
    sums = old + y * np.exp(-2j * SYMBOL_STRIDE * (total0 - cfo))
    nid1, _, peak = standin_sss_detect(sums, cand.sector)

    # tracker
    total1 = total0 + 2.0 ** -track_shift * np.angle(peak) / (2 * SYMBOL_STRIDE)

    # DMRS combine and detection
    nid = 3 * nid1 + cand.sector
    dmrs_restart = (restart or not track.dmrs_valid or nid != track.dmrs_nid
                    or cand.half_frame != track.dmrs_half)
    positions = nr.dmrs_positions(nid)
    symbols = positions[:, 0]
    tones = pbch[positions[:, 0], positions[:, 1]]
    tones = tones[:, 0] + 1j * tones[:, 1]
    old = 0 if dmrs_restart else track.dmrs * np.exp(-1j * symbols * SYMBOL_STRIDE * (total1 - track.total_dmrs))
    dmrs_sums = old + tones * np.exp(-1j * symbols * SYMBOL_STRIDE * (total1 - cfo))
    hypotheses = list(range(8)) if lmax8 else [4 * cand.half_frame + i for i in range(4)]
    hyp, _ = standin_dmrs_detect(dmrs_sums, nid, hypotheses)

    occasions = 1 if restart else min(track.occasions + 1, OCCASIONS_MAX)
    fields = dict(nid1=nid1, ssb_index=hyp if lmax8 else hyp & 3, sss_metric=0, dmrs_metric=0,
                  cfo_residual=int(round((total1 - cfo) / CFO_RADIANS)),
                  new_combination=int(restart), dmrs_restart=int(dmrs_restart), occasions=occasions)
    if not scratch:
        # The SSS sums stay at total0 and are brought to total1 at the next occasion.
        track = StandinTrack(True, total1, total1, occasions, True, nid, cand.half_frame,
                             sums * np.exp(-2j * SYMBOL_STRIDE * (total1 - total0)), dmrs_sums)
    return fields, track


# UNITS

class Units:
    """One call per unit; bit-accurate where the unit's model is present."""

    def __init__(self, correlators=8, stand_in=()):
        self.correlators = correlators
        self.slope = None                 # phase-slope sum of the last bit-accurate estimate
        self.modules = {}
        for name in ("capture", "fft", "chest", "combiner", "sss", "dmrs"):
            self.modules[name] = None if name in stand_in else _optional(name)
        # The combiner's model takes the channel estimate's tone format and the SSS detector's
        # decision, so it falls back to its stand-in when either of them is a stand-in.
        if self.modules["combiner"] is not None and (self.modules["sss"] is None
                                                     or self.modules["chest"] is None):
            self.modules["combiner"] = None

    @property
    def stand_ins(self):
        return [name for name, module in self.modules.items() if module is None]

    @property
    def bit_accurate(self):
        return not self.stand_ins

    # capture
    def read(self, iq, timing, cfo):
        capture = self.modules["capture"]
        if capture is None:
            return standin_read(iq, timing, cfo)
        return np.asarray(capture.read_window(iq, timing, cfo), dtype=np.int64)

    # FFT
    def transform(self, samples):
        fft = self.modules["fft"]
        if fft is None:
            return standin_fft(samples)
        out = np.zeros((4, nr.FFT_SIZE, 2), dtype=np.int64)
        for s in range(4):
            re, im = fft.fft_block(samples[s, :, 0], samples[s, :, 1])
            out[s, :, 0], out[s, :, 1] = re, im
        return out

    # channel estimate
    def new_held(self):
        chest = self.modules["chest"]
        return StandinHeld() if chest is None else chest.HeldState()

    def equalize(self, bins, sector, new_combination, detect_only, held):
        chest = self.modules["chest"]
        if chest is None:
            return standin_equalize(bins, sector, new_combination, detect_only, held)
        result, held = chest.candidate(bins, sector, bool(new_combination), bool(detect_only), held)
        self.slope = result.estimate.delta
        sss = np.array(result.sss, dtype=np.int64)
        pbch = np.zeros((4, nr.SSB_SUBCARRIERS, 2), dtype=np.int64)
        for (symbol, k), value in result.pbch.items():
            pbch[symbol, k] = value
        return sss, pbch, held

    # combiner and detectors
    def new_track(self):
        combiner = self.modules["combiner"]
        return StandinTrack() if combiner is None else combiner.Track()

    def back_end(self, cand, config, sss_tones, pbch, track):
        combiner = self.modules["combiner"]
        if combiner is None:
            return standin_back_end(cand, sss_tones, pbch, track, config["track_shift"], config["lmax8"])
        sss = self.modules["sss"]
        unit_cand = combiner.Candidate(cfo=cand.cfo, sector=cand.sector,
                                       new_combination=cand.new_combination,
                                       detect_only=cand.detect_only, half_frame=cand.half_frame,
                                       lmax8=config["lmax8"], track_shift=config["track_shift"])
        order = list(zip(sss.TONE_OF_STEP, sss.PAD_OF_STEP))

        def sss_detect(passes):
            natural = []
            for stream in passes:
                tones = [(0, 0)] * nr.SYNC_LENGTH
                for step, (tone, pad) in enumerate(order):
                    if not pad:
                        tones[tone] = stream[step]
                natural.append(tones)
            return sss.detect(natural, cand.sector)

        result, track, _ = combiner.back_end(unit_cand, False, sss_tones, pbch, track, order,
                                             sss_detect, self._dmrs_detector(), self.correlators)
        fields = dict(nid1=result.nid1, ssb_index=result.ssb, sss_metric=result.sss_metric,
                      dmrs_metric=result.dmrs_metric, cfo_residual=result.cfo,
                      new_combination=result.new_combination, dmrs_restart=result.dmrs_restart,
                      occasions=result.occasions)
        return fields, track

    def _dmrs_detector(self):
        dmrs = self.modules["dmrs"]
        best = {}
        if dmrs is not None:
            def sweep(nid, base, count, first, stream):
                hyp, metric, best["state"], _ = dmrs.sweep(stream, nid, base, count, self.correlators,
                                                           best.get("state"), first)
                return hyp, metric
            return sweep

        def sweep(nid, base, count, first, stream):
            tones = np.array([complex(re, im) for re, im in stream])
            hyp, metric = standin_dmrs_detect(tones, nid, list(range(base, base + count)))
            if first or metric > best["metric"]:
                best.update(hyp=hyp, metric=metric)
            return best["hyp"], 0
        return sweep


# BLOCK

def quadrant(re, im):
    """Quadrant 1 to 4 as the channel estimate's CORDIC sorts its start vector."""
    if re < 0:
        return 2 if im >= 0 else 3
    return 1 if im >= 0 else 4


@dataclass
class Entry:
    packet: object
    lmax8: int
    track_shift: int
    lost: bool = False


class Block:
    """Packet-level behaviour seen at the ports."""

    def __init__(self, units=None, correlators=8):
        self.units = units if units is not None else Units(correlators)
        self.window_number = None         # last accepted window, None after fe_rst_n
        self.buffer = None
        self.slope_quadrants = set()      # quadrants of the phase-slope sums, where the estimate is bit-accurate
        self.reset()

    # resets
    def reset(self):
        """rst_n alone."""
        self.queue = []
        self.lmax8 = 0
        self.track_shift = 2
        self.accepted = 0
        self.lost_results = 0
        self.overflows = 0
        self.track = self.units.new_track()
        self.held = self.units.new_held()
        self.blocked = True               # no candidate for the window in progress at reset

    def fe_reset(self):
        """fe_rst_n alone."""
        self.window_number = None
        self.buffer = None
        for entry in self.queue:
            entry.lost = True

    # front end
    def accept_window(self, iq):
        self.window_number = 0 if self.window_number is None else (self.window_number + 1) % WINDOWS
        self.buffer = np.asarray(iq, dtype=np.int64)
        self.blocked = False
        for entry in self.queue:
            entry.lost = True
        return self.window_number

    @property
    def window_valid(self):
        return self.window_number is not None and not self.blocked

    # candidate link
    def push(self, word):
        packet = packets.decode_packet(word)
        if isinstance(packet, packets.Config) and packet.command == packets.COMMAND_WRITE:
            self.lmax8 = packet.lmax8
            self.track_shift = packet.track_shift
        if isinstance(packet, packets.Candidate):
            self.accepted = (self.accepted + 1) & 0xFFFF
        self.queue.append(Entry(packet, self.lmax8, self.track_shift))

    def force(self, word):
        """A packet sent without a credit. It is dropped and counted when the FIFO is full."""
        if len(self.queue) < FIFO_DEPTH:
            self.push(word)
            return False
        self.overflows = (self.overflows + 1) & 0xFFFF
        return True

    def pending(self):
        """Queued packets whose outcome depends on when they leave: candidates and status reads."""
        return sum(1 for entry in self.queue
                   if isinstance(entry.packet, packets.Candidate)
                   or (isinstance(entry.packet, packets.Config) and entry.packet.command == packets.COMMAND_STATUS))

    def run(self, limit=None):
        """Take packets from the FIFO head in order; returns the result beats (beat0, beat1, kind)."""
        out = []
        count = len(self.queue) if limit is None else min(limit, len(self.queue))
        for _ in range(count):
            entry = self.queue.pop(0)
            out.extend(self._process(entry))
        return out

    # processing
    def _process(self, entry):
        packet = entry.packet
        if isinstance(packet, packets.Config):
            if packet.command != packets.COMMAND_STATUS:
                return []
            status = packets.Status(tag=packet.tag, accepted=self.accepted,
                                    lost=self.lost_results, overflows=self.overflows,
                                    lmax8=self.lmax8, track_shift=self.track_shift,
                                    window=self.window_number or 0, window_valid=int(self.window_valid))
            return [(*status.encode(), "status")]
        if packet is None:
            return []

        cand = packet
        result = packets.Result(tag=cand.tag, sector=cand.sector, window=cand.window,
                                detect_only=cand.detect_only,
                                occasions=self.track.occasions)
        if cand.timing > TIMING_MAX or cand.sector == 3:
            result.bad = 1
            return [(*result.encode(), "bad")]
        if entry.lost or not self.window_valid or cand.window != self.window_number:
            result.lost = 1
            self.lost_results = (self.lost_results + 1) & 0xFFFF
            return [(*result.encode(), "lost")]

        config = {"lmax8": entry.lmax8, "track_shift": entry.track_shift}
        samples = self.units.read(self.buffer, cand.timing, cand.cfo)
        bins = self.units.transform(samples)
        self.units.slope = None
        sss, pbch, held = self.units.equalize(bins, cand.sector, cand.new_combination, cand.detect_only,
                                              self.held)
        if self.units.slope is not None:
            self.slope_quadrants.add(quadrant(*self.units.slope))
        fields, track = self.units.back_end(cand, config, sss, pbch, self.track)
        self.held, self.track = held, track
        if not (cand.want_result or cand.detect_only):
            return []
        for name, value in fields.items():
            setattr(result, name, value)
        return [(*result.encode(), "result")]
