#!/usr/bin/env python3
"""Write the top-level bench runs into tests/cases/<run>/."""

import argparse
import math
import pathlib
import sys

import numpy as np

from ssbd_model import block, channel, packets

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

FE_PERIOD_NS = 4.069
CLK_PERIOD_NS = 1.0
FASTEST_CLK_NS = 0.8               # window spacing still holds when the bench runs clk this fast
FRAME_CYCLES = 1152
IDLE_STEP_CYCLES = math.ceil(256 * FE_PERIOD_NS / FASTEST_CLK_NS) + 60   # 255 idle steps and the synchronizer
WINDOW_CYCLES = math.ceil(768 * FE_PERIOD_NS / CLK_PERIOD_NS)
SETTLE_CYCLES = 40                 # pointer synchronizer after the last beat
RST_MIN_CYCLES = math.ceil(4 * FE_PERIOD_NS / CLK_PERIOD_NS)             # four fe_clk cycles
FE_RST_MIN_CYCLES = 4
# A result leaves about 825 cycles into the frame after its candidate's read, and
# the next candidate's third SSS pass writes the sums back from about cycle 297
# to 432 of the frame after that.
MID_COMBINE_CYCLES = FRAME_CYCLES - 825 + 365

SNR_DB = 10.0
EARLY_TIMING = (-10, -11, -12)    # samples; with taps within 4 samples the window stays inside the CP
EARLY_TAP_SPREAD = 4
WRAPPED_TIMING = -17              # one path only, so the window still starts inside the 18-sample CP
SATURATING_OCCASIONS = 260        # 24-bit sums of 16-bit tones clipped at the equalizer


class Run:
    """One bench run: windows, a command script and the expected results, with the model kept in step."""

    def __init__(self, name, seed, units, purpose):
        self.name = name
        self.purpose = purpose
        self.rng = np.random.default_rng(seed)
        self.block = block.Block(units)
        self.windows = []
        self.lines = []
        self.expected = []
        self.truth = []
        self.checks = []
        self.tag = 0
        self.since_window = 10 ** 9
        self.current = None
        self.cycles = 0
        self.peak = None
        self.quadrants = set()            # phase-slope quadrants that the run must reach
        self.lines.append("ready 100")

    # windows
    def cell(self, group_low=0, group_high=336, sector=None, nid_mod4=None, **fields):
        while True:
            nid1 = int(self.rng.integers(group_low, group_high))
            nid2 = int(self.rng.integers(0, 3)) if sector is None else sector
            if nid_mod4 is None or (3 * nid1 + nid2) % 4 == nid_mod4:
                break
        defaults = dict(ssb_index=int(self.rng.integers(0, 4)), half_frame=0, lmax8=0,
                        timing=int(self.rng.integers(18, channel.TIMING_MAX + 1)), snr_db=SNR_DB,
                        cfo_hz=float(self.rng.uniform(-2000, 2000)), level_dbfs=-12.0,
                        taps=channel.random_taps(self.rng))
        defaults.update(fields)
        return channel.Ssb(nid1=nid1, nid2=nid2, **defaults)

    def occasion(self, ssb, **changes):
        """Another SSB of the same cell and beam, with its own timing, channel and noise."""
        fields = dict(ssb.__dict__)
        fields.update(timing=int(self.rng.integers(18, channel.TIMING_MAX + 1)),
                      taps=channel.random_taps(self.rng))
        fields.update(changes)
        return channel.Ssb(**fields)

    def new_window(self, ssb):
        iq, _ = channel.window(ssb, self.rng)
        self.windows.append((iq, ssb))
        return len(self.windows) - 1

    def noise_window(self):
        self.windows.append((channel.noise_window(self.rng), None))
        return len(self.windows) - 1

    def send_window(self, index, accept=True, gap=0, overwrite=False, nowait=False):
        if accept and self.block.pending() and not overwrite:
            raise RuntimeError(f"{self.name}: window {index} would overwrite queued candidates")
        if accept and self.since_window < IDLE_STEP_CYCLES:
            self.idle(IDLE_STEP_CYCLES - self.since_window)
        self.lines.append(f"window {index} {gap} {int(accept)}" + (" nowait" if nowait else ""))
        self.cycles += WINDOW_CYCLES * (gap + 1)
        self.since_window = -WINDOW_CYCLES * (gap + 1) if nowait else 0
        if not accept:
            return None
        iq, ssb = self.windows[index]
        number = self.block.accept_window(iq)
        self.current = (number, ssb)
        return number

    def window(self, ssb, gap=0, settle=True):
        """New window with this SSB, accepted, and written before the next command."""
        number = self.send_window(self.new_window(ssb), gap=gap)
        if settle:
            self.idle(SETTLE_CYCLES)
        return number

    # commands
    def comment(self, text):
        self.lines.append(f"# {text}")

    def idle(self, cycles):
        cycles = int(cycles)
        self.lines.append(f"idle {cycles}")
        self.since_window += cycles
        self.cycles += cycles

    def ready(self, percent):
        self.lines.append(f"ready {percent}")

    def packet(self, word):
        self.lines.append(f"cand {word:012x}")
        self.block.push(word)
        self.cycles += FRAME_CYCLES

    def force(self, word):
        """A packet sent without waiting for a credit, into a full FIFO, so the block drops it."""
        if not self.block.force(word):
            raise RuntimeError(f"{self.name}: a forced packet would find room in the FIFO")
        self.lines.append(f"cand_force {word:012x}")

    def cand(self, expect="result", ssb=None, window=None, cfo_error_hz=0.0, cfo_check=None, **fields):
        """A candidate for the current window, true timing and sector unless given."""
        number, current = self.current if self.current else (0, None)
        ssb = current if ssb is None else ssb
        packet = dict(window=number if window is None else window, tag=self.tag)
        if ssb is not None:
            packet.update(timing=ssb.timing, sector=ssb.nid2,
                          cfo=channel.cfo_units(ssb.cfo_hz - cfo_error_hz))
        packet.update(fields)
        cand = packets.Candidate(**packet)
        self.packet(cand.encode())
        self.checks.append(dict(tag=self.tag, expect=expect, ssb=ssb, cfo_check=cfo_check,
                                lmax8=self.block.lmax8))
        self.tag = (self.tag + 1) % 256
        return cand

    def config(self, command=packets.COMMAND_WRITE, **fields):
        self.packet(packets.Config(command=command, tag=self.tag, **fields).encode())
        self.checks.append(dict(tag=self.tag, expect="status" if command == packets.COMMAND_STATUS else "none"))
        self.tag = (self.tag + 1) % 256

    def settle(self, limit=None, wait=True):
        """The block works off the queue; the script waits for every result so far."""
        for beat0, beat1, kind in self.block.run(limit):
            if kind == "result" and not self.block.units.bit_accurate:
                mask0, mask1 = packets.result_masks(metrics=False, cfo=False)
            else:
                mask0, mask1 = packets.BEAT0_ALL, packets.BEAT1_ALL
            self.expected.append((beat0 & mask0, beat1 & mask1, mask0, mask1))
            self.truth.append((kind, beat0, beat1))
        if wait:
            self.lines.append(f"wait_results {len(self.expected)}")

    def rst(self, cycles=RST_MIN_CYCLES):
        self.lines.append(f"rst {cycles}")
        queued = sum(isinstance(entry.packet, packets.Candidate) for entry in self.block.queue)
        candidates = [check for check in self.checks if "ssb" in check]
        for check in candidates[len(candidates) - queued:]:
            check["expect"] = "dropped"
        self.block.reset()
        self.cycles += cycles

    def fe_rst(self, cycles=FE_RST_MIN_CYCLES, marker=False):
        self.lines.append(f"fe_rst {cycles}" + (" marker" if marker else ""))
        self.block.fe_reset()
        self.current = None
        self.since_window = 10 ** 9

    def accumulator_peak(self):
        """Largest accumulator magnitude of the track, as a fraction of full scale."""
        banks = getattr(self.block.track, "acc", None)
        if banks is None:
            return None
        return max(int(np.abs(bank).max()) for bank in banks) / (2 ** 23 - 1)

    def measure(self, start):
        self.lines.append(f"measure {'start' if start else 'stop'}")

    # output
    def files(self):
        windows = "".join(f"{word:016x}\n" for iq, _ in self.windows for word in channel.beats(iq))
        script = f"# {self.purpose}\n" + "".join(line + "\n" for line in self.lines + ["end"])
        expected = "".join(" ".join(f"{w:016x}" for w in row) + "\n" for row in self.expected)
        return {"windows.hex": windows, "script.txt": script, "expected.txt": expected}

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in self.files().items():
            (folder / name).write_text(text)


# RUNS

def run_workload(units):
    run = Run("workload", 101, units, "sustained workload: 36 back-to-back candidates on one window, then a second window")
    a = run.cell()
    run.window(a)
    run.comment("fill the candidate FIFO before the measure marks")
    for i in range(4):
        run.cand(new_combination=int(i == 0))
    run.measure(True)
    for i in range(32):
        run.cand(detect_only=int(i % 8 == 5), cfo_error_hz=float(run.rng.uniform(-150, 150)))
    run.measure(False)
    run.settle()

    b = run.cell(sector=(a.nid2 + 1) % 3)
    run.window(b)
    for i in range(8):
        run.cand(new_combination=int(i == 0))
    run.settle()
    return run


def run_rst_mid(units):
    run = Run("rst_mid", 102, units, "rst_n alone in mid-traffic and in mid-combine")
    a = run.cell()
    run.window(a)
    run.cand(new_combination=1)
    run.settle()
    run.window(run.occasion(a))
    run.cand()
    run.settle()

    run.comment("four back-to-back occasions; rst_n while the second writes its SSS sums back")
    run.window(run.occasion(a))
    for _ in range(4):
        run.cand()
    run.settle(limit=1)
    run.idle(MID_COMBINE_CYCLES)
    run.rst()

    run.comment("first packet after reset: its window was in progress at reset, so it is lost")
    run.cand(expect="lost")
    run.comment("next window: a track candidate without new_combination starts a new combination")
    run.send_window(run.new_window(run.occasion(a)), overwrite=True)
    run.idle(SETTLE_CYCLES)
    run.cand()
    run.cand()
    run.settle()

    run.comment("rst_n with the candidate FIFO full and results held by res_ready")
    run.ready(0)
    for _ in range(5):
        run.cand()
    run.idle(4000)
    run.rst(40)
    run.ready(100)
    run.window(run.occasion(a))
    run.cand()
    run.cand()
    run.settle()
    return run


def run_fe_rst_mid(units):
    run = Run("fe_rst_mid", 103, units, "fe_rst_n alone in mid-traffic, minimum-width resets, a marker right after fe_rst_n")
    a = run.cell()
    run.window(a)
    run.cand(new_combination=1)
    run.settle()

    run.comment("fe_rst_n of four fe_clk cycles with one candidate in its read and three queued: all lost")
    for _ in range(4):
        run.cand(expect="lost")
    run.idle(FRAME_CYCLES + 150)
    run.fe_rst(FE_RST_MIN_CYCLES)
    run.comment("the marker falls on the first beat the write side takes, so it is accepted as window 0")
    b = run.cell(sector=a.nid2)
    assert run.send_window(run.new_window(b), overwrite=True) == 0
    run.idle(SETTLE_CYCLES)
    run.cand(new_combination=1)
    run.cand()
    run.settle()

    run.comment("rst_n of four fe_clk cycles: a candidate for the window in progress is lost")
    run.rst()
    run.cand(expect="lost")
    run.send_window(run.new_window(run.cell()), overwrite=True)
    run.idle(SETTLE_CYCLES)
    run.cand()
    run.settle()

    run.comment("a longer fe_rst_n with nothing queued and a marker on the first edge after it, which is ignored;")
    run.comment("the next window becomes window 0")
    run.fe_rst(12, marker=True)
    assert run.window(run.cell()) == 0
    run.cand(new_combination=1)
    run.settle()
    return run


def run_backpressure(units):
    run = Run("backpressure", 104, units, "res_ready back-pressure, and res_ready low across 16 windows")
    a = run.cell()
    run.window(a)
    run.comment("results held across frame boundaries")
    run.ready(0)
    run.cand(new_combination=1)
    run.cand(detect_only=1)
    run.idle(5000)
    run.ready(30)
    for _ in range(4):
        run.cand(cfo_error_hz=float(run.rng.uniform(-200, 200)))
    run.settle()
    run.ready(100)

    run.comment("res_ready low: five candidates, then 16 windows bring the window number back")
    b = run.cell()
    number = run.window(b)
    run.ready(0)
    run.comment("the first window follows the fifth packet at once, so the first candidate is still in its read")
    run.idle(IDLE_STEP_CYCLES)
    for _ in range(5):
        run.cand(expect="lost")
    filler = run.noise_window()
    for _ in range(15):
        run.send_window(filler, overwrite=True)
    c = run.cell()
    assert run.send_window(run.new_window(c), overwrite=True) == number
    run.idle(SETTLE_CYCLES)
    run.ready(100)
    run.settle()

    run.comment("the window now holding the same number is read normally")
    run.cand(new_combination=1)
    run.settle()
    return run


def run_config(units):
    run = Run("config", 105, units, "configuration packets between candidates, ignored packets, status reads and an overflow")
    a = run.cell(ssb_index=2, half_frame=1)
    run.window(a)
    run.comment("the same SSB (i_SSB-bar 6) seen with L_max = 4 as index 2 and with L_max = 8 as index 6")
    run.cand(new_combination=1, half_frame=1)
    run.config(lmax8=1, track_shift=3)
    run.cand(new_combination=1, half_frame=1)
    run.config(command=packets.COMMAND_STATUS)
    run.settle()

    run.comment("packet type 2 and configuration commands 2 and 3 have no effect")
    run.packet(2 << 46 | 0x5A)
    run.config(command=2, lmax8=0, track_shift=7)
    run.config(command=3, lmax8=0, track_shift=7)
    run.cand(new_combination=1, half_frame=1)
    run.settle()

    run.comment("back to L_max = 4 between two queued candidates")
    run.cand(detect_only=1, half_frame=1)
    run.config(lmax8=0, track_shift=2)
    run.cand(detect_only=1, half_frame=1)
    run.config(command=packets.COMMAND_STATUS)
    run.settle()

    run.comment("bad candidates: timing above 458 and sector 3")
    run.cand(expect="bad", timing=459)
    run.cand(expect="bad", sector=3)
    run.cand(detect_only=1, half_frame=1)
    run.settle()

    run.comment("tracker gains 2^-4 to 2^-7 inside one track, written before each occasion")
    for shift in (4, 5, 6, 7):
        run.config(track_shift=shift)
        run.cand(new_combination=int(shift == 4), half_frame=1)
    run.settle()

    run.comment("five results held by res_ready, then four status reads that cannot leave fill the FIFO")
    run.ready(0)
    for _ in range(5):
        run.cand(detect_only=1, half_frame=1)
    run.settle(wait=False)
    for _ in range(4):
        run.config(command=packets.COMMAND_STATUS)
    run.comment("a packet without a credit is dropped, returns no credit and shows in the status results")
    run.force(packets.Candidate(window=run.current[0], timing=a.timing, sector=a.nid2, tag=run.tag).encode())
    run.ready(100)
    run.settle()
    return run


def run_track_oneshot(units):
    run = Run("track_oneshot", 106, units, "a three-occasion track interleaved with detect-only candidates of another sector")
    a = run.cell(group_high=112, sector=0)
    one_shots = (run.cell(group_low=224, sector=2), run.cell(group_low=112, group_high=224, sector=1))
    for occasion in range(3):
        run.window(run.occasion(a))
        run.cand(new_combination=int(occasion == 0))
        run.settle()
        run.window(run.occasion(one_shots[occasion % 2], cfo_hz=float(run.rng.uniform(-2000, 2000))))
        run.cand(detect_only=1)
        run.cand(detect_only=1, new_combination=1)
        run.settle()
    run.comment("a track occasion without a result, then one with")
    run.window(run.occasion(a))
    run.cand(want_result=0, expect="none")
    run.cand()
    run.settle()

    run.comment("same group in another sector inside the track: N_ID changes, so only the DMRS sums restart")
    run.window(run.occasion(a, nid2=1, ssb_index=(a.ssb_index + 1) % 4))
    run.cand()
    run.settle()
    return run


def run_nid_mod4(units):
    run = Run("nid_mod4", 107, units, "N_ID mod 4 = 1 and 3 back to back, a lone candidate followed by idle, early timing")
    for v in (1, 3, 1, 3):
        run.window(run.cell(nid_mod4=v, timing=int(run.rng.integers(18, channel.TIMING_MAX))))
        for offset in (0, -1, 1):
            run.cand(detect_only=1, timing=run.current[1].timing + offset,
                     cfo_error_hz=float(run.rng.uniform(-400, 400)))
        run.settle()
    run.comment("a lone candidate, and nothing after it")
    run.window(run.cell(nid_mod4=1))
    run.cand(new_combination=1)
    run.idle(6000)
    run.settle()

    run.comment("timing early by 10 to 12 samples, inside the CP: the phase step between PSS sub-bands passes -90 degrees")
    for _ in range(2):
        run.window(run.cell(timing=int(run.rng.integers(40, channel.TIMING_MAX)),
                            taps=channel.random_taps(run.rng, spread=EARLY_TAP_SPREAD)))
        for offset in EARLY_TIMING:
            run.cand(detect_only=1, timing=run.current[1].timing + offset)
        run.settle()
    run.comment("one path and timing early by 17 samples: the step wraps past -180 degrees")
    run.window(run.cell(timing=int(run.rng.integers(40, channel.TIMING_MAX)), taps=[(0, 1.0)]))
    run.cand(detect_only=1, timing=run.current[1].timing + WRAPPED_TIMING)
    run.settle()
    run.quadrants = {2, 3}
    return run


def run_cfo(units):
    run = Run("cfo", 108, units, "residual CFO of +300 Hz and -5 kHz over several occasions, and a packet CFO change")
    a = run.cell(cfo_hz=1500.0)
    for occasion in range(4):
        run.window(run.occasion(a))
        for repeat in range(2):
            run.cand(new_combination=int(occasion == 0 and repeat == 0), cfo_error_hz=300.0,
                     cfo_check=300.0 if occasion == 3 else None)
        run.settle()

    run.comment("faster tracker gain for the large offset")
    run.config(track_shift=1)
    b = run.cell(cfo_hz=-6000.0)
    for occasion in range(4):
        run.window(run.occasion(b))
        for repeat in range(2):
            run.cand(new_combination=int(occasion == 0 and repeat == 0), cfo_error_hz=-5000.0,
                     cfo_check=-5000.0 if occasion == 3 else None)
        run.settle()

    run.comment("the searcher moves its packet CFO by 2 kHz inside the track")
    for occasion in range(2):
        run.window(run.occasion(b))
        run.cand(cfo_error_hz=-3000.0, cfo_check=-3000.0)
        run.settle()
    return run


def run_levels(units):
    run = Run("levels", 109, units, "full-scale input until the accumulators saturate, and a -24 dBFS input")
    a = run.cell(snr_db=20.0)
    run.comment("the first occasion at -27 dBFS sets the held exponent, so the full-scale ones clip at the equalizer")
    run.window(run.occasion(a, level_dbfs=-27.0))
    run.cand(new_combination=1)
    run.settle()
    for occasion in range(2):
        run.window(run.occasion(a, level_dbfs=-3.0))
        for i in range(SATURATING_OCCASIONS // 2):
            wanted = i % 26 == 25
            run.cand(want_result=int(wanted), expect="result" if wanted else "none")
        run.settle()
    run.peak = run.accumulator_peak()

    b = run.cell(level_dbfs=-24.0)
    for occasion in range(2):
        run.window(run.occasion(b))
        run.cand(new_combination=int(occasion == 0))
        run.cand(detect_only=1)
        run.settle()
    return run


def run_halfframe(units):
    run = Run("halfframe", 110, units, "a half-frame change inside a track, and L_max = 8")
    a = run.cell(ssb_index=1)
    for occasion, half in enumerate((0, 0, 1, 1)):
        run.window(run.occasion(a, half_frame=half))
        run.cand(new_combination=int(occasion == 0), half_frame=half)
        run.settle()

    run.config(lmax8=1)
    b = run.cell(ssb_index=6, lmax8=1)
    for occasion, half in enumerate((0, 1)):
        run.window(run.occasion(b, half_frame=half))
        run.cand(new_combination=int(occasion == 0), half_frame=half)
        run.settle()
    return run


def run_markers(units):
    run = Run("markers", 111, units, "window markers: ignored during the idle steps, late and early candidates, numbering")
    a = run.cell()
    first = run.window(a, settle=False)
    run.comment("marker straight after the 768th beat, inside the idle steps: ignored with its window")
    run.send_window(run.new_window(run.cell(sector=a.nid2)), accept=False)
    run.idle(IDLE_STEP_CYCLES)
    run.comment("candidate more than 1.04 us after its window filled: processed")
    run.cand(new_combination=1, window=first, ssb=a)
    run.settle()

    run.comment("windows are numbered by accepted markers")
    second = run.window(run.cell())
    assert second == first + 1
    run.cand(detect_only=1)
    run.cand(expect="lost", window=(second + 1) % 16)
    run.cand(detect_only=1)
    run.settle()

    run.comment("candidate with timing 458 for a window that is still filling: it starts once the last words are in")
    run.send_window(run.new_window(run.cell(timing=channel.TIMING_MAX)), gap=1, nowait=True)
    run.idle(300)
    run.cand(detect_only=1)
    run.settle()
    return run


RUNS = (run_workload, run_rst_mid, run_fe_rst_mid, run_backpressure, run_config, run_track_oneshot,
        run_nid_mod4, run_cfo, run_levels, run_halfframe, run_markers)


def build(units=None, only=None):
    units = block.Units() if units is None else units
    runs = []
    for make in RUNS:
        name = make.__name__[len("run_"):]
        if only and name not in only:
            continue
        runs.append(make(units))
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--only", nargs="*", help="run names")
    parser.add_argument("--stand-in", default="", help="units to replace by their stand-ins, comma separated")
    args = parser.parse_args()

    units = block.Units(stand_in=tuple(n for n in args.stand_in.split(",") if n))
    print("unit models:", "all bit-accurate" if units.bit_accurate else "stand-ins for " + ", ".join(units.stand_ins))
    for run in build(units, args.only):
        run.write(args.out / run.name)
        print(f"{run.name:13s} {len(run.windows):3d} windows {len(run.lines) + 1:4d} commands "
              f"{len(run.expected):4d} results  about {run.cycles // 1000:3d}k cycles of windows and idle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
