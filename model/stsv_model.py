#!/usr/bin/env python3
"""Reference model of Hatfield-STSV."""

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

TAPS = 40
BANK_TAPS = 64
SEGMENTS = 4
ANTENNAS = 4
CORE_PERIOD_PS = 7143
DEFAULT_RX_PERIOD_PS = 16020
CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

EVENT_NONE = 0
EVENT_RX_RESET = 1
EVENT_CORE_RESET = 2
EVENT_AXI_RESET = 3
EVENT_POLARITY_HELD = 4
EVENT_BEATS_STOP = 5

FLAG_BEATS = 1
FLAG_TIMING = 2

FOLLOW_NONE = 0
FOLLOW_TAIL = 1
FOLLOW_CUT = 2
FOLLOW_SOF = 3

CASE_MAGIC = 0x53545343
CASE_VERSION = 1
HEADER_WORDS = 16
FRAME_WORDS = 512
ANTENNA_BASE = 16
ANTENNA_WORDS = 120
MAX_PATHS = 4
EXPECT_FLAGS = 48
EXPECT_BANK = 56


class TimingError(ValueError):
    """A case whose outcome depends on latencies that the interface leaves to the implementation."""


# configuration

@dataclasses.dataclass
class Config:
    words: int = 0
    gap: int = 64
    shift: int = 2
    fp_frac: int = 8
    early_frac: int = 16
    early_max: int = 2
    amp_ratio: int = 16
    coh: int = 12
    wait: int = 256
    rx_period_ps: int = DEFAULT_RX_PERIOD_PS

    @property
    def pulses(self):
        return 32 * (self.words or 128)

    @property
    def refused(self):
        return self.gap < 40 or (self.words == 1 and self.gap < 104)

    @property
    def seg_cfg(self):
        return self.words | (self.gap << 8) | (self.shift << 16)

    @property
    def test_cfg(self):
        return (self.fp_frac
                | (self.early_frac << 4)
                | (self.early_max << 10)
                | (self.amp_ratio << 14)
                | (self.coh << 22))

    @property
    def arm_cfg(self):
        return self.wait

    @classmethod
    def from_registers(cls, seg_cfg, test_cfg, arm_cfg, rx_period_ps=0):
        return cls(words=seg_cfg & 0x7F,
                   gap=(seg_cfg >> 8) & 0xFF,
                   shift=(seg_cfg >> 16) & 0x3,
                   fp_frac=test_cfg & 0xF,
                   early_frac=(test_cfg >> 4) & 0x3F,
                   early_max=(test_cfg >> 10) & 0xF,
                   amp_ratio=(test_cfg >> 14) & 0xFF,
                   coh=(test_cfg >> 22) & 0x1F,
                   wait=arm_cfg & 0xFFF,
                   rx_period_ps=rx_period_ps or DEFAULT_RX_PERIOD_PS)


# frame description

@dataclasses.dataclass
class Path:
    delay: int
    amp_i: tuple
    amp_q: tuple
    foreign_seed: int = 0


@dataclasses.dataclass
class Antenna:
    start: int
    offset: int
    noise_seed: int
    noise_amp: int
    pre_beat: int
    paths: list
    skew: int = 0
    flags: int = FLAG_BEATS | FLAG_TIMING


@dataclasses.dataclass
class Frame:
    number: int
    pol_seed: int
    antennas: list
    pol_sent: int = 1
    pol_frame: int = None
    event: int = EVENT_NONE
    event_antenna: int = 0
    event_beat: int = 0
    event_length: int = 0
    follow: int = 0
    pace: int = 0
    seg_cfg: int = 0
    length: int = 0
    readback: int = 0
    hold: int = 0
    race: int = 0

    def __post_init__(self):
        if self.pol_frame is None:
            self.pol_frame = self.number


@dataclasses.dataclass
class Case:
    config: Config
    frames: list


def frame_config(config, frame):
    """The configuration of one frame: the case's, with the frame's own SEG_CFG when it has one."""
    if not frame.seg_cfg:
        return config
    return dataclasses.replace(config,
                               words=frame.seg_cfg & 0x7F,
                               gap=(frame.seg_cfg >> 8) & 0xFF,
                               shift=(frame.seg_cfg >> 16) & 0x3)


# random numbers

def xorshift32_next(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


def xorshift32(seed, count):
    if seed == 0:
        raise ValueError("xorshift32 needs a non-zero seed")
    values = [0] * count
    x = seed & 0xFFFFFFFF
    for i in range(count):
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        values[i] = x
    return np.array(values, dtype=np.uint32)


def polarity_words(seed, count):
    if seed == 0:
        return np.zeros(count, dtype=np.uint32)
    return xorshift32(seed, count)


def signs(seed, count):
    words = polarity_words(seed, (count + 31) // 32)
    bits = (words[:, None] >> np.arange(32, dtype=np.uint32)[None, :]) & 1
    return 2 * bits.reshape(-1)[:count].astype(np.int64) - 1


# stimulus

def beat_count(config, antenna):
    return antenna.start + 3 * config.gap + 4 * config.pulses + 16


def antenna_samples(frame, antenna, config):
    pulses = config.pulses
    period = pulses + config.gap
    chips = 8 * beat_count(config, antenna)

    draws = xorshift32(antenna.noise_seed, chips)
    span = 2 * antenna.noise_amp + 1
    sample_i = (draws & 0xFF).astype(np.int64) % span - antenna.noise_amp
    sample_q = ((draws >> 8) & 0xFF).astype(np.int64) % span - antenna.noise_amp

    for path in antenna.paths:
        path_signs = signs(path.foreign_seed or frame.pol_seed, SEGMENTS * pulses)
        pulse = np.arange(pulses)
        for segment in range(SEGMENTS):
            chip = 8 * (antenna.start + segment * period + pulse) + antenna.offset + path.delay
            segment_signs = path_signs[segment * pulses:(segment + 1) * pulses]
            sample_i[chip] += segment_signs * path.amp_i[segment]
            sample_q[chip] += segment_signs * path.amp_q[segment]

    return np.clip(sample_i, -32, 31), np.clip(sample_q, -32, 31)


# partition

def aligned(samples):
    return np.maximum(samples, -31)


def windows(frame, antenna, config, sample_i, sample_q):
    pulses = config.pulses
    period = pulses + config.gap
    frame_signs = signs(frame.pol_seed, SEGMENTS * pulses)
    product_i = aligned(sample_i)
    product_q = aligned(sample_q)
    grid = 8 * np.arange(pulses)[:, None] + np.arange(TAPS)[None, :]

    # taps TAPS to 63 stay 0
    acc_i = np.zeros((SEGMENTS, BANK_TAPS), dtype=np.int64)
    acc_q = np.zeros((SEGMENTS, BANK_TAPS), dtype=np.int64)
    for segment in range(SEGMENTS):
        base = 8 * (antenna.start + segment * period) + antenna.offset
        segment_signs = frame_signs[segment * pulses:(segment + 1) * pulses]
        acc_i[segment, :TAPS] = segment_signs @ product_i[base + grid]
        acc_q[segment, :TAPS] = segment_signs @ product_q[base + grid]
    return acc_i, acc_q


def sat16(values):
    return np.clip(values, -32768, 32767)


def bank_window(acc, shift):
    return sat16(acc >> shift)


def pack_word(value_i, value_q):
    return ((int(value_i) & 0xFFFF) << 16) | (int(value_q) & 0xFFFF)


# verification of a segment

@dataclasses.dataclass
class SegmentResult:
    peak: int
    peak_tap: int
    first_path: int
    early_count: int
    accepted: bool
    amplitude: int
    fp_i: int
    fp_q: int


def verify_segment(window_i, window_q, config):
    magnitude = np.abs(np.asarray(window_i, dtype=np.int64)) + np.abs(np.asarray(window_q, dtype=np.int64))
    peak = int(magnitude.max())
    peak_tap = int(np.argmax(magnitude))

    above = 16 * magnitude[:peak_tap + 1] >= config.fp_frac * peak
    first_path = int(np.argmax(above))

    early = 64 * magnitude[:first_path] >= config.early_frac * peak
    early_count = int(early.sum())

    return SegmentResult(peak=peak,
                         peak_tap=peak_tap,
                         first_path=first_path,
                         early_count=early_count,
                         accepted=early_count <= config.early_max,
                         amplitude=int(magnitude[first_path]),
                         fp_i=int(window_i[first_path]),
                         fp_q=int(window_q[first_path]))


# verdict of a frame

def cordic(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, angle in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z % 65536


@dataclasses.dataclass
class Verdict:
    delay_ok: bool
    amplitude_ok: bool
    coherence_ok: bool
    early_ok: bool
    verdict: int
    first_path: int
    phase: int
    sum_i: int
    sum_q: int

    @property
    def failed_tests(self):
        names = ("delay", "amplitude", "coherence", "early")
        flags = (self.delay_ok, self.amplitude_ok, self.coherence_ok, self.early_ok)
        return [name for name, ok in zip(names, flags) if not ok]


def frame_verdict(segments, config):
    first_paths = [segment.first_path for segment in segments]
    amplitudes = [segment.amplitude for segment in segments]
    sum_i = sum(segment.fp_i for segment in segments)
    sum_q = sum(segment.fp_q for segment in segments)
    spread = sum(abs(segment.fp_i) + abs(segment.fp_q) for segment in segments)

    delay_ok = max(first_paths) - min(first_paths) <= 1
    amplitude_ok = 8 * max(amplitudes) <= config.amp_ratio * min(amplitudes)
    coherence_ok = 16 * (abs(sum_i) + abs(sum_q)) >= config.coh * spread
    early_ok = all(segment.accepted for segment in segments)

    return Verdict(delay_ok=delay_ok,
                   amplitude_ok=amplitude_ok,
                   coherence_ok=coherence_ok,
                   early_ok=early_ok,
                   verdict=int(delay_ok and amplitude_ok and coherence_ok and early_ok),
                   first_path=min(first_paths),
                   phase=cordic(sum_i, sum_q),
                   sum_i=sum_i,
                   sum_q=sum_q)


# accepted-segment sum

def accepted_sum(bank_i, bank_q, segments):
    keep = np.array([segment.accepted for segment in segments])
    sum_i = bank_i[keep].sum(axis=0) if keep.any() else np.zeros(BANK_TAPS, dtype=np.int64)
    sum_q = bank_q[keep].sum(axis=0) if keep.any() else np.zeros(BANK_TAPS, dtype=np.int64)
    stored_i = sat16((sum_i + 2) >> 2)
    stored_q = sat16((sum_q + 2) >> 2)
    return [pack_word(i, q) for i, q in zip(stored_i, stored_q)]


# one antenna of one frame

@dataclasses.dataclass
class AntennaResult:
    acc_i: np.ndarray
    acc_q: np.ndarray
    bank_i: np.ndarray
    bank_q: np.ndarray
    segments: list
    verdict: Verdict
    sum_words: list

    @property
    def accepted(self):
        return sum(segment.accepted for segment in self.segments)


def run_antenna(frame, antenna, config):
    sample_i, sample_q = antenna_samples(frame, antenna, config)
    acc_i, acc_q = windows(frame, antenna, config, sample_i, sample_q)
    bank_i = bank_window(acc_i, config.shift)
    bank_q = bank_window(acc_q, config.shift)
    segments = [verify_segment(bank_i[s], bank_q[s], config) for s in range(SEGMENTS)]
    return AntennaResult(acc_i=acc_i,
                         acc_q=acc_q,
                         bank_i=bank_i,
                         bank_q=bank_q,
                         segments=segments,
                         verdict=frame_verdict(segments, config),
                         sum_words=accepted_sum(bank_i, bank_q, segments))


# frame sequence

def verdict_antennas(frame, config):
    """Return, for each antenna, None when it gives a verdict or the reason why it gives none.

    Arming, the broadcast's join window and polarity delivery are judged from the beat times with a margin
    of 16 core cycles. A case that falls inside a margin raises TimingError rather than guess.
    """
    rx_period = config.rx_period_ps
    last_beat = 3 * config.gap + 4 * config.pulses + 7
    margin = 16 * CORE_PERIOD_PS

    def time_of(antenna, beat):
        return (antenna.skew + beat) * rx_period

    # antennas that arm
    reasons = [None] * ANTENNAS
    armed = []
    for index, antenna in enumerate(frame.antennas):
        if antenna.flags & FLAG_BEATS == 0:
            reasons[index] = "no beats"
            continue
        if antenna.flags & FLAG_TIMING == 0:
            reasons[index] = "no preamble timing"
            continue
        if antenna.pre_beat < 4:
            raise TimingError(f"antenna {index}: preamble timing at beat {antenna.pre_beat}")
        if antenna.start <= antenna.pre_beat - 16:
            reasons[index] = "preamble timing after S, refused"
            continue
        # The timing arms the partition about two core cycles after the beat that follows its own, when
        # at most pre_beat + 1 beats have been read. Eight more beats keep 16 cycles from refusal.
        if antenna.start < antenna.pre_beat + 9:
            raise TimingError(f"antenna {index}: preamble timing at beat {antenna.pre_beat} for S = {antenna.start}")
        if frame.event == EVENT_RX_RESET and frame.event_antenna == index:
            own_beat = frame.event_beat - antenna.skew
            if own_beat < 1 or own_beat > antenna.start + last_beat:
                raise TimingError(f"antenna {index}: reset at its beat {own_beat} is outside the frame")
            if abs(own_beat - antenna.pre_beat) <= 2:
                raise TimingError(f"antenna {index}: reset at beat {own_beat} meets the preamble timing")
            if own_beat < antenna.pre_beat:
                reasons[index] = "reset before its preamble timing, no sof since"
                continue
        if frame.event == EVENT_BEATS_STOP and frame.event_antenna == index:
            own_beat = frame.event_beat - antenna.skew
            if own_beat < antenna.start or own_beat > antenna.start + last_beat - 16:
                raise TimingError(f"antenna {index}: beats stop at its beat {own_beat}, outside its STS")
        armed.append(index)

    if frame.event == EVENT_CORE_RESET:
        if frame.event_beat < 1 or frame.event_beat > frame.antennas[0].start + last_beat:
            raise TimingError("core reset outside the frame")
        return ["core reset" if reason is None else reason for reason in reasons]
    if not armed:
        return reasons

    # join window of the broadcast. The first partition to arm starts the run, and the others take
    # part when they arm before a member has used 48 pulses.
    release = 0
    if frame.event == EVENT_POLARITY_HELD:
        release = (frame.event_beat + frame.event_length) * rx_period
    arm_time = {}
    for index in armed:
        antenna = frame.antennas[index]
        arm_time[index] = time_of(antenna, antenna.pre_beat + 1) + 4 * CORE_PERIOD_PS
    window_end = min(max(time_of(frame.antennas[index], frame.antennas[index].start), release)
                     for index in armed) + 48 * rx_period
    taking_part = []
    for index in armed:
        if abs(arm_time[index] - window_end) < margin:
            raise TimingError(f"antenna {index} arms at the end of the join window")
        if arm_time[index] > window_end:
            reasons[index] = "armed after the join window"
        else:
            taking_part.append(index)

    # polarity delivery
    if not frame.pol_sent or frame.pol_frame != frame.number:
        for index in taking_part:
            reasons[index] = "no polarity, FIFO overflow"
        return reasons
    running = []
    for index in taking_part:
        need = time_of(frame.antennas[index], frame.antennas[index].start)
        first_word = max(arm_time[index], release) + 4 * CORE_PERIOD_PS
        if first_word <= need - 2 * rx_period:
            running.append(index)
        elif first_word >= need + 12 * rx_period:
            reasons[index] = "polarity late, FIFO overflow"
        else:
            raise TimingError(f"antenna {index}: polarity arrives close to its S")
    starts = [time_of(frame.antennas[index], frame.antennas[index].start) for index in running]
    if starts and max(starts) - min(starts) > 64 * rx_period:
        raise TimingError("antennas more than 64 pulses apart share the polarity stream")

    if frame.event == EVENT_RX_RESET and frame.event_antenna in running:
        reasons[frame.event_antenna] = "receive reset while armed"
    if frame.event == EVENT_BEATS_STOP and frame.event_antenna in running:
        reasons[frame.event_antenna] = "beats stop while armed, FIFO empty"
    return reasons


@dataclasses.dataclass
class FrameExpectation:
    reason: str
    result: AntennaResult
    bank_known: bool
    bank_words: list

    @property
    def gives_verdict(self):
        return self.reason is None


def check_cut(frame, config):
    """A frame cut after its segment 0 must have armed well before the cut, and carries no event."""
    if frame.event != EVENT_NONE:
        raise ValueError("a frame cut after its segment 0 carries no event")
    for index, antenna in enumerate(frame.antennas):
        if antenna.flags & FLAG_TIMING and antenna.pre_beat + 16 > antenna.start + config.pulses:
            raise TimingError(f"antenna {index}: preamble timing too close to the cut")


def sof_cut_antennas(frame, config, follows):
    """Return the reasons for a frame that the next frame's sof ends after its first frame.length beats.

    Each antenna with a timing must have armed at least 16 core cycles before that sof reaches it. A receive
    reset of one antenna may end the frame there first, and the bench then sends sof beats in sample cycles 1
    and 2 after it and a timing 8 cycles later, which must be refused before the next sof.

    The frame before, when there is one, is complete, so an end that falls in its segment 3 writeback leaves
    that writeback and its verdict alone.
    """
    if frame.event not in (EVENT_NONE, EVENT_RX_RESET):
        raise ValueError("a frame ended by the next sof carries no event but a receive reset")
    reasons = []
    for index, antenna in enumerate(frame.antennas):
        if antenna.flags & FLAG_BEATS == 0:
            reasons.append("no beats")
            continue
        if antenna.flags & FLAG_TIMING == 0:
            reasons.append("no preamble timing")
            continue
        if antenna.pre_beat < 4 or frame.length < antenna.pre_beat + 8:
            raise TimingError(f"antenna {index}: timing at beat {antenna.pre_beat}, "
                              f"next sof after {frame.length} beats")
        if antenna.start <= frame.length:
            raise TimingError(f"antenna {index}: STS at beat {antenna.start} before the next sof")
        reason = "ended by the next sof"
        cause = frame.length
        if frame.event == EVENT_RX_RESET and frame.event_antenna == index:
            cause = frame.event_beat - antenna.skew
            if cause < antenna.pre_beat + 8:
                raise TimingError(f"antenna {index}: reset at beat {cause} meets the preamble timing")
            if cause + max(frame.event_length, 1) + 16 > frame.length:
                raise TimingError(f"antenna {index}: reset at beat {cause} too close to the next sof")
            reason = "receive reset while armed"
        reasons.append(reason)
    return reasons


# While the last word is held, beats collect in the partition's 8-beat FIFO, two or three more than the beats that it
# is held for (up to 6 for 3 in run finish_race)
HELD_BEATS_MAX = 4


def check_held_word(frame):
    """Check a frame whose last polarity word waits until every antenna has sent frame.hold beats past its first
    pulse."""
    if frame.hold > HELD_BEATS_MAX:
        raise TimingError(f"last word held for {frame.hold} beats, the FIFO overflows")
    if not frame.pol_sent or frame.pace or frame.event != EVENT_NONE:
        raise ValueError("a frame with a held last word sends its polarity unpaced and carries no event")


def race_antennas(frame, config, before):
    """Return the reasons for a frame whose preamble timing comes frame.race core cycles after the frame before
    has handed over its held last word, so that it meets that frame's end.

    While the frame before is armed the timing is refused. After that it arms on the old beat count, and this
    frame's sof then ends it, or, once the sof is read, on this frame's own count. Its STS lies beyond the next
    sof, which ends it in any case, so it gives no verdict, and the complete frame before keeps its own.
    """
    if before is None or not before.hold or frame.follow != FOLLOW_TAIL:
        raise ValueError("a race frame follows at once a frame whose last polarity word is held")
    if frame.pol_sent or frame.event != EVENT_NONE or not frame.length:
        raise ValueError("a race frame has no polarity and no event, and the next frame's sof ends it")
    reasons = []
    for index, antenna in enumerate(frame.antennas):
        if antenna.flags & FLAG_BEATS == 0:
            reasons.append("no beats")
            continue
        if antenna.flags & FLAG_TIMING == 0:
            reasons.append("no preamble timing")
            continue
        old_count = beat_count(config, before.antennas[index]) - 8
        if antenna.start <= max(old_count, frame.length):
            raise TimingError(f"antenna {index}: STS at beat {antenna.start}, at most the {old_count} beats of the "
                              f"frame before or the {frame.length} before the next sof")
        reasons.append("timing at the end of the frame before")
    return reasons


def run_case(case):
    """Run every frame of a case and track what the top banks hold."""
    banks = {}
    expectations = []
    if case.config.refused:
        raise ValueError(f"SEG_CFG 0x{case.config.seg_cfg:05x} of the case is refused by the register")
    for position, frame in enumerate(case.frames):
        config = frame_config(case.config, frame)
        if config.refused:
            raise ValueError(f"frame {position}: SEG_CFG 0x{config.seg_cfg:05x} is refused by the register")
        if frame.follow and position > 0 and frame_config(case.config, case.frames[position - 1]) != config:
            raise ValueError(f"frame {position} follows a frame of another SEG_CFG, which cannot be written "
                             "while a partition is armed")
        following = case.frames[position + 1] if position + 1 < len(case.frames) else None
        ended_by_sof = following is not None and following.follow == FOLLOW_SOF
        if ended_by_sof != (frame.length > 0):
            raise ValueError(f"frame {position}: a length of {frame.length} beats needs a next frame that ends it")
        if frame.hold:
            check_held_word(frame)
        if frame.race:
            reasons = race_antennas(frame, config, case.frames[position - 1] if position else None)
        elif ended_by_sof:
            reasons = sof_cut_antennas(frame, config, frame.follow != FOLLOW_NONE)
        else:
            reasons = verdict_antennas(frame, config)
        if following is not None and following.follow == FOLLOW_CUT:
            check_cut(frame, config)
            reasons = ["beats lost after segment 0" if reason is None else reason for reason in reasons]
        if frame.event == EVENT_CORE_RESET:
            banks.clear()
        bank = frame.number % 2
        frame_expectations = []
        for index, antenna in enumerate(frame.antennas):
            result = run_antenna(frame, antenna, config)
            if reasons[index] is None:
                banks[(bank, index)] = result.sum_words
            words = banks.get((bank, index))
            frame_expectations.append(FrameExpectation(reason=reasons[index],
                                                       result=result,
                                                       bank_known=words is not None,
                                                       bank_words=words or [0] * BANK_TAPS))
        expectations.append(frame_expectations)
    return expectations


# case files

def _word(value):
    return value & 0xFFFFFFFF


def _signed(word):
    return word - (1 << 32) if word & 0x80000000 else word


def case_words(case, expectations):
    words = [0] * (HEADER_WORDS + FRAME_WORDS * len(case.frames))
    words[0] = CASE_MAGIC
    words[1] = CASE_VERSION
    words[2] = len(case.frames)
    words[3] = case.config.seg_cfg
    words[4] = case.config.test_cfg
    words[5] = case.config.arm_cfg
    rx_period = case.config.rx_period_ps
    words[6] = 0 if rx_period == DEFAULT_RX_PERIOD_PS else rx_period

    for index, (frame, frame_expectations) in enumerate(zip(case.frames, expectations)):
        base = HEADER_WORDS + FRAME_WORDS * index
        words[base:base + 15] = [frame.number, frame.pol_seed, frame.pol_sent, frame.pol_frame,
                                 frame.event, frame.event_antenna, frame.event_beat, frame.event_length,
                                 frame.follow, frame.pace, frame.seg_cfg, frame.length, frame.readback,
                                 frame.hold, frame.race]

        for number, (antenna, expect) in enumerate(zip(frame.antennas, frame_expectations)):
            block = base + ANTENNA_BASE + ANTENNA_WORDS * number
            if len(antenna.paths) > MAX_PATHS:
                raise ValueError("at most four paths per antenna")
            words[block:block + 8] = [antenna.flags, antenna.start, antenna.offset, antenna.skew,
                                      antenna.noise_seed, antenna.noise_amp, len(antenna.paths),
                                      antenna.pre_beat]
            for k, path in enumerate(antenna.paths):
                entry = [path.delay, path.foreign_seed] + list(path.amp_i) + list(path.amp_q)
                words[block + 8 + 10 * k:block + 18 + 10 * k] = [_word(v) for v in entry]

            verdict = expect.result.verdict
            flags = (int(expect.gives_verdict)
                     | (int(expect.gives_verdict and verdict.verdict) << 1)
                     | (int(expect.bank_known) << 2))
            words[block + EXPECT_FLAGS] = flags
            if expect.gives_verdict:
                words[block + 49] = verdict.first_path
                words[block + 50] = verdict.phase
                words[block + 51] = expect.result.accepted
                words[block + 52:block + 56] = [segment.first_path for segment in expect.result.segments]
            words[block + EXPECT_BANK:block + EXPECT_BANK + BANK_TAPS] = expect.bank_words
    return words


def write_case(path, case, expectations, generator):
    lines = [f"// generated by {generator}, do not edit"]
    lines += [f"{word:08x}" for word in case_words(case, expectations)]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_words(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def case_from_words(words):
    if words[0] != CASE_MAGIC or words[1] != CASE_VERSION:
        raise ValueError("not a case file of layout version 1")
    config = Config.from_registers(words[3], words[4], words[5], words[6])
    frames = []
    for index in range(words[2]):
        base = HEADER_WORDS + FRAME_WORDS * index
        antennas = []
        for number in range(ANTENNAS):
            block = base + ANTENNA_BASE + ANTENNA_WORDS * number
            paths = []
            for k in range(words[block + 6]):
                entry = [_signed(w) for w in words[block + 8 + 10 * k:block + 18 + 10 * k]]
                paths.append(Path(delay=entry[0], foreign_seed=entry[1],
                                  amp_i=tuple(entry[2:6]), amp_q=tuple(entry[6:10])))
            antennas.append(Antenna(flags=words[block], start=words[block + 1], offset=words[block + 2],
                                    skew=words[block + 3], noise_seed=words[block + 4],
                                    noise_amp=words[block + 5], pre_beat=words[block + 7], paths=paths))
        frames.append(Frame(number=words[base], pol_seed=words[base + 1], pol_sent=words[base + 2],
                            pol_frame=words[base + 3], event=words[base + 4], event_antenna=words[base + 5],
                            event_beat=words[base + 6], event_length=words[base + 7], follow=words[base + 8],
                            pace=words[base + 9], seg_cfg=words[base + 10], length=words[base + 11],
                            readback=words[base + 12], hold=words[base + 13], race=words[base + 14],
                            antennas=antennas))
    return Case(config=config, frames=frames)


# command line

def describe_frame(case, expectations, index):
    frame = case.frames[index]
    lines = [f"frame {index}: number {frame.number}, polarity seed {frame.pol_seed}, event {frame.event}"]
    lines.append("antenna  verdict  first  phase  accepted  failed tests         first paths   peaks  early counts")
    for number, expect in enumerate(expectations[index]):
        result = expect.result
        fps = " ".join(f"{s.first_path:2d}" for s in result.segments)
        peaks = " ".join(str(s.peak) for s in result.segments)
        early = " ".join(str(s.early_count) for s in result.segments)
        if expect.gives_verdict:
            failed = ",".join(result.verdict.failed_tests) or "-"
            lines.append(f"{number:7d}  {result.verdict.verdict:7d}  {result.verdict.first_path:5d}  "
                         f"{result.verdict.phase:5d}  {result.accepted:8d}  {failed:19s}  {fps}  {peaks}  {early}")
        else:
            lines.append(f"{number:7d}  none ({expect.reason}), bank known: {int(expect.bank_known)}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Hatfield-STSV model on a case file.")
    parser.add_argument("case", help="case file (tests/cases/NAME.hex)")
    parser.add_argument("--frame", type=int, help="frame to print (default: all)")
    args = parser.parse_args(argv)

    words = read_words(args.case)
    case = case_from_words(words)
    expectations = run_case(case)
    frames = [args.frame] if args.frame is not None else range(len(case.frames))
    for index in frames:
        print(describe_frame(case, expectations, index))

    expected = case_words(case, expectations)
    mismatches = [i for i, (a, b) in enumerate(zip(words, expected)) if a != b]
    if len(words) != len(expected) or mismatches:
        print(f"file and model differ in {len(mismatches)} words, first at word {mismatches[:1]}")
        return 1
    print(f"all {len(words)} words of the file agree with the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
