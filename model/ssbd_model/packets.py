from dataclasses import dataclass

CANDIDATE = 0
CONFIG = 1

COMMAND_WRITE = 0
COMMAND_STATUS = 1

RESULT_CANDIDATE = 0
RESULT_STATUS = 1

WORD = (1 << 64) - 1


def _field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def _put(value, high, low):
    width = high - low + 1
    return (value & ((1 << width) - 1)) << low


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


# CANDIDATE LINK

@dataclass
class Candidate:
    window: int
    timing: int
    cfo: int = 0                      # 2 pi 2^-20 rad per sample
    sector: int = 0
    new_combination: int = 0
    want_result: int = 1
    detect_only: int = 0
    half_frame: int = 0
    tag: int = 0

    def encode(self):
        return (_put(CANDIDATE, 47, 46) | _put(self.window, 45, 42) | _put(self.timing, 41, 33)
                | _put(self.cfo, 32, 19) | _put(self.sector, 18, 17)
                | _put(self.new_combination, 16, 16) | _put(self.want_result, 15, 15)
                | _put(self.detect_only, 14, 14) | _put(self.half_frame, 13, 13) | _put(self.tag, 7, 0))


@dataclass
class Config:
    command: int = COMMAND_WRITE
    lmax8: int = 0
    track_shift: int = 2
    tag: int = 0

    def encode(self):
        return (_put(CONFIG, 47, 46) | _put(self.command, 45, 44) | _put(self.lmax8, 43, 43)
                | _put(self.track_shift, 42, 40) | _put(self.tag, 7, 0))


def decode_packet(word):
    kind = _field(word, 47, 46)
    if kind == CANDIDATE:
        return Candidate(window=_field(word, 45, 42), timing=_field(word, 41, 33),
                         cfo=_signed(_field(word, 32, 19), 14), sector=_field(word, 18, 17),
                         new_combination=_field(word, 16, 16), want_result=_field(word, 15, 15),
                         detect_only=_field(word, 14, 14), half_frame=_field(word, 13, 13),
                         tag=_field(word, 7, 0))
    if kind == CONFIG:
        return Config(command=_field(word, 45, 44), lmax8=_field(word, 43, 43),
                      track_shift=_field(word, 42, 40), tag=_field(word, 7, 0))
    return None


# RESULTS

@dataclass
class Result:
    tag: int = 0
    nid1: int = 0
    ssb_index: int = 0
    sector: int = 0
    window: int = 0
    lost: int = 0
    bad: int = 0
    detect_only: int = 0
    new_combination: int = 0
    dmrs_restart: int = 0
    occasions: int = 0
    sss_metric: int = 0
    dmrs_metric: int = 0
    cfo_residual: int = 0

    def encode(self):
        beat0 = (_put(RESULT_CANDIDATE, 63, 62) | _put(self.tag, 61, 54) | _put(self.nid1, 53, 45)
                 | _put(self.ssb_index, 44, 42) | _put(self.sector, 41, 40) | _put(self.window, 39, 36)
                 | _put(self.lost, 35, 35) | _put(self.bad, 34, 34) | _put(self.detect_only, 33, 33)
                 | _put(self.new_combination, 32, 32) | _put(self.dmrs_restart, 31, 31)
                 | _put(self.occasions, 30, 24))
        beat1 = (_put(self.sss_metric, 63, 40) | _put(self.dmrs_metric, 39, 16)
                 | _put(self.cfo_residual, 15, 0))
        return beat0, beat1


@dataclass
class Status:
    tag: int = 0
    accepted: int = 0
    lost: int = 0
    overflows: int = 0
    lmax8: int = 0
    track_shift: int = 2
    window: int = 0
    window_valid: int = 0

    def encode(self):
        beat0 = (_put(RESULT_STATUS, 63, 62) | _put(self.tag, 61, 54) | _put(self.accepted, 53, 38)
                 | _put(self.lost, 37, 22) | _put(self.overflows, 21, 6))
        beat1 = (_put(self.lmax8, 63, 63) | _put(self.track_shift, 62, 60) | _put(self.window, 59, 56)
                 | _put(self.window_valid, 55, 55))
        return beat0, beat1


def decode_result(beat0, beat1):
    if _field(beat0, 63, 62) == RESULT_STATUS:
        return Status(tag=_field(beat0, 61, 54), accepted=_field(beat0, 53, 38),
                      lost=_field(beat0, 37, 22), overflows=_field(beat0, 21, 6),
                      lmax8=_field(beat1, 63, 63), track_shift=_field(beat1, 62, 60),
                      window=_field(beat1, 59, 56), window_valid=_field(beat1, 55, 55))
    return Result(tag=_field(beat0, 61, 54), nid1=_field(beat0, 53, 45), ssb_index=_field(beat0, 44, 42),
                  sector=_field(beat0, 41, 40), window=_field(beat0, 39, 36), lost=_field(beat0, 35, 35),
                  bad=_field(beat0, 34, 34), detect_only=_field(beat0, 33, 33),
                  new_combination=_field(beat0, 32, 32), dmrs_restart=_field(beat0, 31, 31),
                  occasions=_field(beat0, 30, 24), sss_metric=_field(beat1, 63, 40),
                  dmrs_metric=_field(beat1, 39, 16), cfo_residual=_signed(_field(beat1, 15, 0), 16))


# COMPARE MASKS

BEAT0_ALL = WORD
BEAT1_ALL = WORD
SSS_METRIC_MASK = _put(-1, 63, 40)
DMRS_METRIC_MASK = _put(-1, 39, 16)
CFO_MASK = _put(-1, 15, 0)


def result_masks(metrics=True, cfo=True):
    """Compare masks of a candidate result; metrics and CFO can be left out."""
    beat1 = 0
    if metrics:
        beat1 |= SSS_METRIC_MASK | DMRS_METRIC_MASK
    if cfo:
        beat1 |= CFO_MASK
    return BEAT0_ALL, beat1
