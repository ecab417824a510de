#!/usr/bin/env python3
"""Writes the testbench's case files from the reference model."""

import argparse
import dataclasses
import math
import pathlib
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import stsv_model as model  # noqa: E402

GENERATOR = "tests/cases/gen_cases.py"
TRIES = 400


class Draw:
    def __init__(self, seed):
        self.state = seed

    def word(self):
        self.state = model.xorshift32_next(self.state)
        return self.state

    def integer(self, low, high):
        return low + self.word() % (high - low + 1)

    def seed(self):
        return self.word() or 1


# configurations

def full_config(**changes):
    return model.Config(words=0, gap=64, shift=2, **changes)


def short_config(**changes):
    settings = dict(words=2, gap=40, shift=2, wait=48)
    settings.update(changes)
    return model.Config(**settings)


# channels

def vector(magnitude, degrees):
    angle = math.radians(degrees)
    return round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))


def path(delay, per_segment, foreign_seed=0):
    return model.Path(delay=delay,
                      amp_i=tuple(v[0] for v in per_segment),
                      amp_q=tuple(v[1] for v in per_segment),
                      foreign_seed=foreign_seed)


def steady(delay, magnitude, degrees, foreign_seed=0):
    return path(delay, [vector(magnitude, degrees)] * model.SEGMENTS, foreign_seed)


def later_paths(draw, first_delay, magnitude, count, last_delay=model.TAPS - 1):
    paths = []
    delay = first_delay
    for _ in range(count):
        delay += draw.integer(3, 14)
        if delay > last_delay:
            break
        paths.append(steady(delay, magnitude * draw.integer(25, 60) // 100, draw.integer(0, 359)))
    return paths


def multipath(draw, first_delay, count, strength=(14, 20)):
    magnitude = draw.integer(*strength)
    first = steady(first_delay, magnitude, draw.integer(0, 359))
    return [first] + later_paths(draw, first_delay, magnitude, count)


def antenna(draw, paths, noise, start=None, offset=None, skew=0, pre_beat=12, flags=3):
    return model.Antenna(start=draw.integer(48, 80) if start is None else start,
                         offset=draw.integer(0, 7) if offset is None else offset,
                         skew=skew,
                         noise_seed=draw.seed(),
                         noise_amp=draw.integer(*noise),
                         pre_beat=pre_beat,
                         paths=paths,
                         flags=flags)


def normal_frame(draw, number, noise=(3, 7), **frame_fields):
    antennas = []
    for index in range(model.ANTENNAS):
        paths = multipath(draw, draw.integer(2, 30), draw.integer(1, 3))
        skew = draw.integer(0, 3) if index else 0
        antennas.append(antenna(draw, paths, noise, skew=skew))
    return model.Frame(number=number % 16, pol_seed=draw.seed(), antennas=antennas, **frame_fields)


# outcomes

def outcome(frame, config, reasons, index):
    if reasons[index] is not None:
        return "none"
    result = model.run_antenna(frame, frame.antennas[index], config)
    failed = result.verdict.failed_tests
    return "pass" if not failed else "fail:" + ",".join(failed)


def settle(config, build, wants, draw, tries=TRIES, judge=model.verdict_antennas):
    """Build a frame again until every antenna has the outcome we want."""
    for _ in range(tries):
        frame = build(draw)
        reasons = judge(frame, config)
        if all(outcome(frame, config, reasons, i) == want for i, want in enumerate(wants)):
            return frame
    raise RuntimeError(f"no frame with outcomes {wants} in {tries} tries")


def settle_normal(config, draw, number, wants=("pass",) * 4, **frame_fields):
    def build(d):
        return normal_frame(d, number, **frame_fields)
    return settle(config, build, wants, draw)


# 1 workload

# STS starts in beats ahead of the antenna that starts last, frame by frame. That antenna holds
# back the polarity stream, and an antenna about one word ahead of it receives new words in the
# cycles in which it uses up its current word. The leads differ with the drift of each sample clock
# in the testbench, and each partition gets its turn.
WORKLOAD_LEADS = [(3, (31, 31, 31, None)), (0, (None, 28, 32, 28))]


def staggered(frame, last, leads):
    reference = frame.antennas[last]
    reference.start = 80
    for antenna, lead in zip(frame.antennas, leads):
        if lead is not None:
            antenna.start = reference.start + reference.skew - lead - antenna.skew
    return frame


def case_workload():
    config = full_config()
    draw = Draw(0x1001)
    frames = []
    for number, (last, leads) in enumerate(WORKLOAD_LEADS):
        def build(d, number=number, last=last, leads=leads):
            return staggered(normal_frame(d, number, noise=(6, 10)), last, leads)
        frames.append(settle(config, build, ["pass"] * 4, draw))
    return config, frames


# 2 rate

def case_rate():
    config = full_config(rx_period_ps=14280)
    draw = Draw(0x1002)

    # The testbench puts a false start, ended by this frame's sof, ahead of frame 0. Its STS starts
    # as early as the preamble timing allows, so the first pulses come while the partitions still
    # flush the aborted window. Antenna 0 starts two beats later than the others and so sends the last
    # tail beat of the frame, right before the sof of frame 1.
    def build_first(d):
        frame = normal_frame(d, 0, noise=(6, 10))
        for antenna in frame.antennas:
            antenna.pre_beat = 4
            antenna.start = 29
            antenna.skew = 0
        frame.antennas[0].start = 31
        return frame

    first = settle(config, build_first, ["pass"] * 4, draw)

    # Polarity seed 0 makes every sign -1. Antenna 0 then sees I = -40 (clamped to -32 by the
    # sample clamp and to -31 by the aligner) and Q = +40 (clamped to +31), antenna 1 sees -31 on
    # both, which is the full-scale accepted sum.
    full_scale = [
        antenna(draw, [path(3, [(40, -40)] * 4)], (0, 0), skew=0),
        antenna(draw, [path(5, [(31, 31)] * 4)], (0, 0), skew=2),
    ]

    # Frame 1 follows frame 0 at once, with its STS 28 beats after its sof, so its first pulses come
    # while the last window of frame 0 is still being written back
    def build_second(d):
        others = [antenna(d, [steady(d.integer(1, 7), d.integer(14, 20), d.integer(0, 359))], (6, 10),
                          skew=d.integer(0, 3))
                  for _ in range(2)]
        frame = model.Frame(number=1, pol_seed=0, antennas=full_scale + others, follow=1)
        for item in frame.antennas:
            item.pre_beat = 4
            item.start = 28
        return frame

    second = settle(config, build_second, ["pass"] * 4, draw)
    return config, [first, second]


# 3 offsets

def offsets_antenna(draw, frame_index, index):
    offset = (frame_index + 3 * index) % 8
    pattern = (frame_index // 2 + index) % 4
    magnitude = draw.integer(14, 20)
    last = model.TAPS - 1
    if pattern == 0:
        first = draw.integer(0, 2)
        paths = [steady(first, magnitude, draw.integer(0, 359)),
                 steady(draw.integer(last - 2, last), magnitude // 2, draw.integer(0, 359))]
    elif pattern == 1:
        paths = [steady(draw.integer(last - 3, last), magnitude, draw.integer(0, 359))]
    elif pattern == 2:
        first = draw.integer(0, 3)
        paths = [steady(first, magnitude, draw.integer(0, 359))]
        paths += later_paths(draw, first, magnitude, draw.integer(1, 2))
    else:
        first = draw.integer(8, 22)
        paths = [steady(first, magnitude, draw.integer(0, 359))]
        paths += later_paths(draw, first, magnitude, 1, last_delay=last - 6)
        paths.append(steady(draw.integer(last - 5, last), magnitude // 3, draw.integer(0, 359)))

    # One path past the last tap on every antenna, so that the case puts one at each delay from
    # TAPS to 63. The window must not see it, and the bank words of those taps read 0.
    beyond = model.TAPS + (frame_index + 8 * index) % (model.BANK_TAPS - model.TAPS)
    paths.append(steady(beyond, magnitude, draw.integer(0, 359)))
    return antenna(draw, paths, (3, 7), offset=offset, skew=draw.integer(0, 3) if index else 0)


def lane_antenna(draw, offset, index):
    """Four paths at delays 0 to 3 that drive I and Q past -32 on every negative pulse."""
    paths = [path(delay, [(40, 40)] * model.SEGMENTS) for delay in range(4)]
    return antenna(draw, paths, (3, 7), offset=offset, skew=draw.integer(0, 3) if index else 0)


def case_offsets():
    config = short_config(shift=0)
    draw = Draw(0x1003)
    frames = []
    for number in range(8):
        def build(d, number=number):
            antennas = [offsets_antenna(d, number, index) for index in range(model.ANTENNAS)]
            return model.Frame(number=number, pol_seed=d.seed(), antennas=antennas)
        frames.append(settle(config, build, ["pass"] * 4, draw))
    for index in range(model.ANTENNAS):
        assert sorted(f.antennas[index].offset for f in frames) == list(range(8))

    # Full-scale paths on every sample lane, in two frames whose chip offsets are four apart
    for number in (8, 9):
        def build(d, number=number):
            antennas = []
            for index in range(model.ANTENNAS):
                offset = (3 * index + 4 * (number - 8)) % 8
                antennas.append(lane_antenna(d, offset, index))
            return model.Frame(number=number, pol_seed=d.seed(), antennas=antennas)
        frames.append(settle(config, build, ["pass"] * 4, draw))
    for index in range(model.ANTENNAS):
        lanes = {(f.antennas[index].offset + p.delay) % 8 for f in frames[8:10] for p in f.antennas[index].paths}
        assert lanes == set(range(8)), lanes

    # A weak window on antenna 3 right after its full-scale taps 0 to 3, in the other bank
    def build_weak(d):
        antennas = [offsets_antenna(d, 10, index) for index in range(model.ANTENNAS - 1)]
        weak = steady(d.integer(8, 30), d.integer(8, 9), d.integer(0, 359))
        antennas.append(antenna(d, [weak], (2, 4), skew=d.integer(0, 3)))
        return model.Frame(number=10, pol_seed=d.seed(), antennas=antennas)
    frames.append(settle(config, build_weak, ["pass"] * 4, draw))
    before = model.run_antenna(frames[9], frames[9].antennas[3], config)
    strong = min(abs(int(before.bank_i[0, t])) + abs(int(before.bank_q[0, t])) for t in range(4))
    weak = model.run_antenna(frames[10], frames[10].antennas[3], config).segments[0].peak
    assert 16 * weak < config.fp_frac * strong, (strong, weak)

    # first paths at both edges of the window
    first_paths = [model.run_antenna(f, a, config).verdict.first_path for f in frames for a in f.antennas]
    assert min(first_paths) <= 2 and max(first_paths) >= model.TAPS - 4, first_paths
    return config, frames


# 4 attacks

def attack_early(draw, segment):
    first = draw.integer(model.TAPS - 12, model.TAPS - 4)
    magnitude = draw.integer(12, 16)
    foreign = draw.seed()
    extra = [vector(0, 0)] * model.SEGMENTS
    extra[segment] = vector(draw.integer(16, 26), draw.integer(0, 359))
    return [steady(first, magnitude, draw.integer(0, 359)),
            path((first + 3) % 8, extra, foreign),
            path((first + 6) % 8, extra, foreign)] + later_paths(draw, first, magnitude, 1)


def attack_cicada(draw, segment):
    first = draw.integer(model.TAPS - 12, model.TAPS - 4)
    magnitude = draw.integer(10, 14)
    foreign = draw.seed()
    return [steady(first, magnitude, draw.integer(0, 359)),
            steady((first + 3) % 8, draw.integer(18, 28), draw.integer(0, 359), foreign),
            steady((first + 6) % 8, draw.integer(18, 28), draw.integer(0, 359), foreign)]


def attack_delay(draw, segment):
    first = draw.integer(10, 30)
    move = (2, 4, -3, 5)[draw.integer(0, 3)]
    value = vector(draw.integer(14, 20), draw.integer(0, 359))
    usual = [value] * model.SEGMENTS
    usual[segment] = (0, 0)
    moved = [(0, 0)] * model.SEGMENTS
    moved[segment] = value
    return [path(first, usual), path(first + move, moved)] + later_paths(draw, first + 5, 10, 1)


def attack_amplitude(draw, segment):
    first = draw.integer(6, 30)
    degrees = draw.integer(0, 359)
    magnitude = draw.integer(8, 10)
    levels = [vector(magnitude, degrees)] * model.SEGMENTS
    levels[segment] = vector(3 * magnitude, degrees)
    return [path(first, levels)] + later_paths(draw, first, magnitude, 1)


def attack_amplitude_edge(draw, segment):
    first = draw.integer(6, 30)
    degrees = draw.integer(0, 359)
    magnitude = draw.integer(8, 10)
    levels = [vector(magnitude, degrees)] * model.SEGMENTS
    levels[segment] = vector(draw.integer(20, 28), degrees)
    return [path(first, levels)] + later_paths(draw, first, magnitude, 1)


def amplitude_excess(result, config):
    amplitudes = [segment.amplitude for segment in result.segments]
    return 8 * max(amplitudes) - config.amp_ratio * min(amplitudes)


def attack_coherence(draw, segment):
    first = draw.integer(6, 30)
    value = vector(draw.integer(14, 20), draw.integer(0, 359))
    values = [value] * model.SEGMENTS
    values[segment] = (-value[0], -value[1])
    return [path(first, values)] + later_paths(draw, first, 14, 1)


# Antennas 0 to 2 carry the attack, each in its own segment, and antenna 3 is clean. Each attack
# must fail exactly the test named here and pass the other three. The cicada must also have every
# segment rejected.
ATTACKS = [
    ("early-tap energy in one segment", attack_early, "early"),
    ("cicada in every segment", attack_cicada, "early"),
    ("first path moves in one segment", attack_delay, "delay"),
    ("amplitude ratio in one segment", attack_amplitude, "amplitude"),
    ("first-path phase flip in one segment", attack_coherence, "coherence"),
    ("clean", None, None),
    ("amplitude ratio just over the limit", attack_amplitude_edge, "amplitude"),
]

# The edge frame tests the amplitude inequality at its boundary: 8 * max(A) lies at most EDGE above
# amp_ratio * min(A) on antennas 0 to 2, and at most EDGE below it, or on it, on antenna 3.
EDGE = 768


def attacked_antenna(config, pol_seed, draw, attack, segment, test, skew, passing=False):
    """Draw the attack again until the antenna fails exactly the test it targets, or passes."""
    for _ in range(TRIES * 10):
        if attack is None:
            paths = multipath(draw, draw.integer(2, 30), draw.integer(1, 2))
        else:
            paths = attack(draw, segment)
        candidate = antenna(draw, paths, (3, 6), skew=skew)
        frame = model.Frame(number=0, pol_seed=pol_seed, antennas=[candidate] * model.ANTENNAS)
        result = model.run_antenna(frame, candidate, config)
        failed = result.verdict.failed_tests
        if attack is attack_amplitude_edge:
            excess = amplitude_excess(result, config)
            if passing and not failed and -EDGE <= excess <= 0:
                return candidate
            if not passing and failed == [test] and 0 < excess <= EDGE:
                return candidate
            continue
        if attack is None and not failed:
            return candidate
        if attack is attack_cicada and result.accepted:
            continue
        if attack is not None and failed == [test]:
            return candidate
    raise RuntimeError(f"no antenna fails exactly the {test} test")


def case_attacks():
    config = short_config(shift=1, amp_ratio=20)
    draw = Draw(0x1004)
    frames = []
    for number, (_, attack, test) in enumerate(ATTACKS):
        wants = ["pass"] * 4 if attack is None else ["fail:" + test] * 3 + ["pass"]

        def build(d, number=number, attack=attack, test=test):
            pol_seed = d.seed()
            antennas = []
            for index in range(model.ANTENNAS):
                kind = attack if index < 3 or attack is attack_amplitude_edge else None
                skew = d.integer(0, 3) if index else 0
                segment = (index + number) % model.SEGMENTS
                antennas.append(attacked_antenna(config, pol_seed, d, kind, segment, test, skew, passing=index == 3))
            return model.Frame(number=number, pol_seed=pol_seed, antennas=antennas)
        frames.append(settle(config, build, wants, draw))

    for number, (description, _, test) in enumerate(ATTACKS):
        result = f"fails the {test} test" if test else "passes"
        print(f"attacks   frame {number}: {description}, {result}")
    return config, frames


# 5 to 7 resets

def case_rst_rx():
    config = short_config()
    draw = Draw(0x1005)
    period = config.pulses + config.gap

    def build(d):
        frame = normal_frame(d, 0)
        target = frame.antennas[2]
        frame.event = model.EVENT_RX_RESET
        frame.event_antenna = 2
        frame.event_beat = target.skew + target.start + period + config.pulses // 2
        frame.event_length = 5
        return frame
    first = settle(config, build, ["pass", "pass", "none", "pass"], draw)
    return config, [first, settle_normal(config, draw, 1)]


def case_rst_core():
    config = short_config()
    draw = Draw(0x1006)
    period = config.pulses + config.gap

    def build(d):
        frame = normal_frame(d, 0)
        frame.event = model.EVENT_CORE_RESET
        frame.event_beat = frame.antennas[0].start + period + 10
        frame.event_length = 5
        return frame
    first = settle(config, build, ["none"] * 4, draw)
    return config, [first] + [settle_normal(config, draw, n) for n in (1, 2)]


def case_rst_axi():
    config = short_config()
    draw = Draw(0x1007)
    period = config.pulses + config.gap

    # The reset comes in frame 1, while the EVENT bits of frame 0 are still set
    def build(d):
        frame = normal_frame(d, 1)
        frame.event = model.EVENT_AXI_RESET
        frame.event_beat = frame.antennas[0].start + 2 * period
        frame.event_length = 5
        return frame
    first = settle_normal(config, draw, 0)
    return config, [first, settle(config, build, ["pass"] * 4, draw), settle_normal(config, draw, 2)]


# 8 silent antennas and a missing frame

def with_flags(number, index, flags):
    def build(d):
        frame = normal_frame(d, number)
        frame.antennas[index].flags = flags
        return frame
    return build


# The gap of 57 beats has bit 4 set, which the gaps of the other cases do not.
def case_silent():
    config = short_config(gap=57)
    draw = Draw(0x1008)
    period = config.pulses + config.gap

    # Antenna 3 stops sending in the middle of segment 1
    def build_stop(d):
        frame = normal_frame(d, 5)
        target = frame.antennas[3]
        frame.event = model.EVENT_BEATS_STOP
        frame.event_antenna = 3
        frame.event_beat = target.skew + target.start + period + config.pulses // 2
        return frame

    # Antenna 1 gets its preamble timing 40 beats after its S
    def build_late(d):
        frame = normal_frame(d, 6)
        frame.antennas[1].pre_beat = frame.antennas[1].start + 40
        return frame

    frames = [
        settle(config, with_flags(0, 2, 0), ["pass", "pass", "none", "pass"], draw),
        settle(config, with_flags(1, 1, model.FLAG_BEATS), ["pass", "none", "pass", "pass"], draw),
        settle_normal(config, draw, 2),
        settle_normal(config, draw, 3, wants=["none"] * 4, pol_sent=0),
        settle_normal(config, draw, 4),
        settle(config, build_stop, ["pass", "pass", "pass", "none"], draw),
        settle(config, build_late, ["pass", "none", "pass", "pass"], draw),
    ]
    return config, frames


# 9 polarity stall with skewed antennas

def case_polstall():
    config = short_config(wait=256)
    draw = Draw(0x1009)
    layouts = [((0, 20, 40, 60), (0, 12, 26, 40)), ((0, 60, 30, 45), (26, 0, 40, 12))]
    frames = []
    for number, (skews, leads) in enumerate(layouts):
        def build(d, number=number, skews=skews, leads=leads):
            antennas = []
            for index in range(model.ANTENNAS):
                paths = multipath(d, d.integer(2, 30), d.integer(1, 3))
                start = 96 + leads[index] - skews[index]
                antennas.append(antenna(d, paths, (3, 7), start=start, skew=skews[index], pre_beat=8))
            return model.Frame(number=number, pol_seed=d.seed(), antennas=antennas)
        frames.append(settle(config, build, ["pass"] * 4, draw))

    # Frame 2 is paced by antenna 1, whose STS comes first, so its partition runs out of words and
    # gets each one around the cycle in which it needs it. Frame 3 follows frame 2 at once, so it
    # writes its windows while the sums of frame 2 still read theirs from the other partition bank.
    # Its STS comes 150 beats later than usual, so that its verdicts come after the last sum of frame
    # 2 has started.
    def build_paced(d):
        antennas = []
        for index in range(model.ANTENNAS):
            paths = multipath(d, d.integer(2, 30), d.integer(1, 3))
            skew = d.integer(0, 3) if index else 0
            lead = 0 if index == 1 else d.integer(4, 20)
            antennas.append(antenna(d, paths, (3, 7), start=56 + lead - skew, skew=skew))
        return model.Frame(number=2, pol_seed=d.seed(), antennas=antennas, pace=2)
    frames.append(settle(config, build_paced, ["pass"] * 4, draw))

    def build_following(d):
        frame = normal_frame(d, 3)
        frame.follow = 1
        for item in frame.antennas:
            item.start += 150
        return frame
    frames.append(settle(config, build_following, ["pass"] * 4, draw))

    # Frames 4 to 8 come back to back, with the shortest segments and gaps and their STS 28 beats
    # after the sof, as in the rate case. The verdicts of each frame then come about 930 core cycles
    # after those of the frame before, and every antenna's sum has to keep up with them.
    def build_row(d, number):
        frame = normal_frame(d, number, follow=model.FOLLOW_TAIL if number > 4 else model.FOLLOW_NONE)
        for item in frame.antennas:
            item.start = 28
        return frame

    for number in range(4, 9):
        frames.append(settle(config, lambda d, number=number: build_row(d, number), ["pass"] * 4, draw))

    # Frames 9 to 13 come back to back with one-word segments at the shortest gap that SEG_CFG takes
    # for them, which the bench writes before frame 9. The verifier's reads of each frame then meet
    # the writebacks of the next one, and the sums have least room before the frame two later.
    single = dataclasses.replace(config, words=1, gap=104)

    def build_single(d, number):
        frame = build_row(d, number)
        frame.follow = model.FOLLOW_TAIL if number > 9 else model.FOLLOW_NONE
        frame.seg_cfg = single.seg_cfg
        return frame

    for number in range(9, 14):
        frames.append(settle(single, lambda d, number=number: build_single(d, number), ["pass"] * 4, draw))
    return config, frames


# 10 AXI traffic

def case_axi():
    config = short_config()
    draw = Draw(0x100A)
    return config, [settle_normal(config, draw, n) for n in range(8)]


# 11 lost beats

def case_loss():
    config = short_config()
    draw = Draw(0x100B)

    def build(d):
        frame = normal_frame(d, 0)
        frame.event = model.EVENT_POLARITY_HELD
        frame.event_beat = 0
        frame.event_length = frame.antennas[0].start + 120
        return frame
    first = settle(config, build, ["none"] * 4, draw)

    # Frame 2 is cut right after the last tail beat of its segment 0 by a burst of beats that
    # overflows every FIFO as the partition is about to write that window back. Frame 3 follows with
    # its STS as early as its preamble timing allows, so its first pulses come while a writeback that
    # the abort failed to stop would still hold the partition.
    def build_cut(d):
        frame = normal_frame(d, 2)
        start = d.integer(48, 80)
        for item in frame.antennas:
            item.start = start
            item.skew = 0
        return frame

    def build_after_cut(d):
        frame = normal_frame(d, 3, follow=model.FOLLOW_CUT)
        for item in frame.antennas:
            item.pre_beat = 4
            item.start = 13
            item.skew = 0
        return frame

    return config, [first, settle_normal(config, draw, 1), settle(config, build_cut, ["pass"] * 4, draw),
                    settle(config, build_after_cut, ["pass"] * 4, draw)]


# 12 receive reset before the preamble timing

def case_prereset():
    config = short_config()
    draw = Draw(0x100C)

    def build(d):
        frame = normal_frame(d, 0)
        target = frame.antennas[2]
        target.pre_beat = 16
        frame.event = model.EVENT_RX_RESET
        frame.event_antenna = 2
        frame.event_beat = target.skew + 5
        frame.event_length = 5
        return frame
    first = settle(config, build, ["pass", "pass", "none", "pass"], draw)
    return config, [first, settle_normal(config, draw, 1)]


# 5 and 12 together, for a bench list that has no room for both runs

def case_rx_resets():
    config, frames = case_rst_rx()
    prereset_config, prereset_frames = case_prereset()
    assert prereset_config == config
    return config, frames + prereset_frames


# 13 frame ended at once after arming, and the partition bank of the next one

# A row is frame f, then f + 1 right after it, armed at its beat CUT_TIMING and ended eight beats later
# by the sof of f + 2, and three frames more, all with the shortest segments and gaps and their STS 28
# beats after the sof. The sum of f still reads its partition bank when f + 2 writes its segment 0, so
# f + 2 must take the bank of f + 1. Each row reads every sum of one antenna in full while the frames
# run. The end of f + 1 comes after the last writeback of f (case wb_abort ends frames inside it).
ROW_START = 28
CUT_TIMING = 36
ROW_CUT = CUT_TIMING + 8

# The reset row ends f + 1 at the same beat, and its next sof comes once the timing after the reset has
# been refused. Frame f + 2 then starts its STS as early as its timing allows, as frame 3 of the loss case
# does, so that its segment 0 is written back at about the same time after the verdict of f as in the
# other rows.
RESET_ANTENNA = 1
RESET_LENGTH = 3
RESET_CUT = ROW_CUT + RESET_LENGTH + 16
EARLY_TIMING = 4
EARLY_START = 13


def case_abort_bank():
    config = short_config()
    draw = Draw(0x100D)
    frames = []

    def build_row_frame(d, number, follow, readback):
        frame = normal_frame(d, number, follow=follow, readback=readback)
        for item in frame.antennas:
            item.start = ROW_START
        return frame

    def build_cut(d, number, length, readback, timed):
        frame = normal_frame(d, number, follow=model.FOLLOW_TAIL, pol_sent=0, length=length, readback=readback)
        for index, item in enumerate(frame.antennas):
            item.start = length + 40
            item.pre_beat = CUT_TIMING
            if index not in timed:
                item.flags = model.FLAG_BEATS
        return frame

    def row(number, readback, cut_length, timed, reset_antenna=None):
        follows = [model.FOLLOW_NONE, None, model.FOLLOW_SOF, model.FOLLOW_TAIL, model.FOLLOW_TAIL]
        for position, follow in enumerate(follows):
            if follow is None:
                frame = build_cut(draw, number + position, cut_length, readback, timed)
                if reset_antenna is not None:
                    target = frame.antennas[reset_antenna]
                    frame.event = model.EVENT_RX_RESET
                    frame.event_antenna = reset_antenna
                    frame.event_beat = target.skew + ROW_CUT
                    frame.event_length = RESET_LENGTH
                frames.append(frame)
                continue

            def build(d, position=position, follow=follow):
                frame = build_row_frame(d, number + position, follow, readback)
                if follow == model.FOLLOW_SOF and reset_antenna is not None:
                    for item in frame.antennas:
                        item.pre_beat = EARLY_TIMING
                        item.start = EARLY_START
                        item.skew = 0
                return frame
            frames.append(settle(config, build, ["pass"] * 4, draw))

    # A sof ends frame f + 1 on every antenna, eight beats after its timing
    for antenna_index in range(model.ANTENNAS):
        row(5 * antenna_index, 1 << antenna_index, ROW_CUT, range(model.ANTENNAS))

    # Only one antenna arms for f + 1, and its receive reset ends that frame
    row(20, 1 << RESET_ANTENNA, RESET_CUT, [RESET_ANTENNA], reset_antenna=RESET_ANTENNA)
    return config, frames


# 14 and 15 arming of the polarity broadcast

# These cases are judged by the frame protocol of the integration notes, not by the model's join window,
# which is what they check. An antenna with beats and a preamble timing gives a verdict when the timing reaches
# the block at least 24 beats before its S and the frame's STS reaches every such antenna within 64 beats of the
# first one. The timing reaches the block about a beat after its own beat, and a sof may come up to a beat after
# the skew of its antenna, so we count one beat more on each rule.
TIMING_LEAD = 24
STS_SPREAD = 64
ARM_START = 70


def arm_config():
    return model.Config(words=4, gap=40, shift=2)


def protocol_antennas(frame, config):
    if frame.event != model.EVENT_NONE or not frame.pol_sent or frame.pol_frame != frame.number:
        raise ValueError("an arming case has no event and sends the polarity of every frame")
    if frame.seg_cfg or frame.length or frame.pace:
        raise ValueError("an arming case uses the SEG_CFG of its header and whole, unpaced frames")
    reasons = []
    arrivals = []
    for index, antenna in enumerate(frame.antennas):
        if antenna.flags & model.FLAG_BEATS == 0:
            reasons.append("no beats")
            continue
        if antenna.flags & model.FLAG_TIMING == 0:
            reasons.append("no preamble timing")
            continue
        lead = antenna.start - antenna.pre_beat - 2
        if lead < TIMING_LEAD:
            raise model.TimingError(f"antenna {index}: timing at beat {antenna.pre_beat} for S = {antenna.start}")
        reasons.append(None)
        arrivals.append(antenna.skew + antenna.start)
    if arrivals and max(arrivals) - min(arrivals) + 1 > STS_SPREAD:
        raise model.TimingError(f"STS reaches the antennas {max(arrivals) - min(arrivals)} beats apart")
    return reasons


def protocol_expectations(case):
    """The expectations of model.run_case, with the verdicts of protocol_antennas."""
    banks = {}
    expectations = []
    for frame in case.frames:
        reasons = protocol_antennas(frame, case.config)
        bank = frame.number % 2
        frame_expectations = []
        for index, antenna in enumerate(frame.antennas):
            result = model.run_antenna(frame, antenna, case.config)
            if reasons[index] is None:
                banks[(bank, index)] = result.sum_words
            words = banks.get((bank, index))
            frame_expectations.append(model.FrameExpectation(reason=reasons[index],
                                                             result=result,
                                                             bank_known=words is not None,
                                                             bank_words=words or [0] * model.BANK_TAPS))
        expectations.append(frame_expectations)
    return expectations


# Antennas 0 to 2 get their sof 0, 14 and 27 beats apart, and the bench gives their three timings in one core
# cycle, once the timing of antenna 2 is due 14 beats after its sof. The timings then lead S by 29, 43 and 56
# beats. Antenna 3 sends beats but gets no timing, and the three must not wait for it.
SILENT_SKEWS = (0, 14, 27, 9)
SILENT_TIMING = 40


def case_arm_silent():
    config = arm_config()
    draw = Draw(0x100E)

    def build(d):
        frame = normal_frame(d, 0)
        for antenna, skew in zip(frame.antennas, SILENT_SKEWS):
            antenna.skew = skew
            antenna.start = ARM_START
            antenna.pre_beat = SILENT_TIMING - skew
        frame.antennas[3].flags = model.FLAG_BEATS
        return frame
    return config, [settle(config, build, ["pass"] * 3 + ["none"], draw, judge=protocol_antennas)]


# The STS of frame 0 reaches antennas 0 to 3 0, 21, 42 and 63 beats apart through their sof, and that of frame 1,
# which follows at once, in the other order through S. Each timing reaches the block 30 beats before the S of its
# antenna, so the first antenna reaches S well before the last one arms. Frame 2 follows with the usual small skews.
SKEW_STEP = 21
SKEW_LEAD = 30


def case_arm_skew():
    config = arm_config()
    draw = Draw(0x100F)

    def build_forward(d):
        frame = normal_frame(d, 0)
        for index, antenna in enumerate(frame.antennas):
            antenna.skew = SKEW_STEP * index
            antenna.start = ARM_START
            antenna.pre_beat = ARM_START - SKEW_LEAD - 1
        return frame

    def build_reverse(d):
        frame = normal_frame(d, 1, follow=model.FOLLOW_TAIL)
        for index, antenna in enumerate(frame.antennas):
            antenna.skew = 0
            antenna.start = ARM_START + SKEW_STEP * (model.ANTENNAS - 1 - index)
            antenna.pre_beat = antenna.start - SKEW_LEAD - 1
        return frame

    def build_after(d):
        return normal_frame(d, 2, follow=model.FOLLOW_TAIL)

    frames = [settle(config, build, ["pass"] * 4, draw, judge=protocol_antennas)
              for build in (build_forward, build_reverse, build_after)]
    return config, frames


# 16 SEG_CFG written as soon as STATUS shows nothing armed

# One antenna per frame, in turn. Right after the first STATUS read that shows no partition armed, the
# bench writes the next frame's SEG_CFG, or frame 0's after the last frame, while segment 3 is still being
# written back. Every shift differs from the one before it.
SEG_CFG_SHIFTS = (0, 2, 1, 3, 0, 3, 2, 0, 1, 2, 3, 1)


def late_shift_outcome(frame, antenna, config, shift):
    """Verdict and sum of an antenna whose segment 3 is scaled with another shift."""
    result = model.run_antenna(frame, antenna, config)
    bank_i = result.bank_i.copy()
    bank_q = result.bank_q.copy()
    bank_i[3] = model.bank_window(result.acc_i[3], shift)
    bank_q[3] = model.bank_window(result.acc_q[3], shift)
    segments = [model.verify_segment(bank_i[s], bank_q[s], config) for s in range(model.SEGMENTS)]
    verdict = model.frame_verdict(segments, config)
    return verdict.verdict, model.accepted_sum(bank_i, bank_q, segments)


def case_seg_cfg():
    config = short_config()
    draw = Draw(0x100E)

    settings = []
    for shift in SEG_CFG_SHIFTS:
        while True:
            words = draw.integer(2, 6)
            gap = draw.integer(40, 80)
            if not settings or (words != settings[-1].words and gap != settings[-1].gap):
                break
        settings.append(dataclasses.replace(config, words=words, gap=gap, shift=shift))
    assert settings[0].words != settings[-1].words and settings[0].gap != settings[-1].gap

    frames = []
    for number, own in enumerate(settings):
        active = number % model.ANTENNAS
        later = settings[(number + 1) % len(settings)]
        wants = ["none"] * model.ANTENNAS
        wants[active] = "pass"

        def build(d, number=number, active=active, own=own):
            frame = normal_frame(d, number)
            frame.seg_cfg = own.seg_cfg
            for index, item in enumerate(frame.antennas):
                if index != active:
                    item.flags = 0
            return frame

        # The later shift must change the verdict or the sum, or the frame could not show it
        for _ in range(TRIES):
            frame = settle(own, build, wants, draw)
            result = model.run_antenna(frame, frame.antennas[active], own)
            late = late_shift_outcome(frame, frame.antennas[active], own, later.shift)
            if late != (result.verdict.verdict, result.sum_words):
                break
        else:
            raise RuntimeError(f"frame {number}: no antenna that the shift of the next SEG_CFG changes")
        frames.append(frame)
    return config, frames


# 17 abort of a frame armed in the last writeback of a complete frame

# Frame f completes and f + 1 follows on the beat after its last tail beat. Only antenna 0 times f + 1, at its
# beat 3 with S at 300, so that partition arms while the segment 3 window of f is still being written back. The
# sof of f + 2 ends f + 1 after the number of beats in WRITEBACK_CUTS, which puts the cause 47 to 67 core cycles
# after the last tail beat of f, up to the end of that writeback some 68 cycles after the tail beat. One pair ends
# f + 1 by a pulse on rx0_rst_n instead, and two more end it after the writeback. Each f + 2 is the f of the next
# pair.
#
# Antenna 0 starts its STS two beats after the others, so that it sends the last tail beat of f and gets the next
# sof right after it. The other antennas send nothing in f + 1, so they never hold back the sof of f + 2. Frame
# numbers go up by three: the complete frames then alternate between the top banks, and the first word of f + 2
# is newer than f + 1 and waits at the broadcast while f + 1 is armed.
WRITEBACK_CUTS = tuple(range(20, 30))
WRITEBACK_RESET = 24
WRITEBACK_LATE = (30, 32)
WRITEBACK_TIMING = 3
WRITEBACK_START = 300


def case_wb_abort():
    config = short_config(wait=24)
    draw = Draw(0x100E)
    frames = []

    def build_complete(d, number, follow):
        frame = normal_frame(d, number, follow=follow)
        for index, item in enumerate(frame.antennas):
            item.start = ROW_START + (2 if index == 0 else 0)
            item.skew = 0
        return frame

    def build_cut(d, number, length):
        frame = normal_frame(d, number, follow=model.FOLLOW_TAIL, pol_sent=0, length=length)
        for index, item in enumerate(frame.antennas):
            item.start = WRITEBACK_START
            item.pre_beat = WRITEBACK_TIMING
            item.skew = 0
            if index:
                item.flags = 0
        return frame

    ends = [(length, None) for length in WRITEBACK_CUTS]
    ends.append((WRITEBACK_RESET + RESET_LENGTH + 16, WRITEBACK_RESET))
    ends += [(length, None) for length in WRITEBACK_LATE]
    follow = model.FOLLOW_NONE
    for pair, (length, reset_beat) in enumerate(ends):
        number = 3 * pair
        frames.append(settle(config, lambda d, number=number, follow=follow: build_complete(d, number, follow),
                             ["pass"] * 4, draw))
        cut = build_cut(draw, number + 1, length)
        if reset_beat is not None:
            cut.event = model.EVENT_RX_RESET
            cut.event_antenna = 0
            cut.event_beat = reset_beat
            cut.event_length = RESET_LENGTH
        frames.append(cut)
        follow = model.FOLLOW_SOF
    last = 3 * len(ends)
    frames.append(settle(config, lambda d: build_complete(d, last, model.FOLLOW_SOF), ["pass"] * 4, draw))
    return config, frames


# 18 timing of the next frame right at the end of a complete one

# Frame f completes and f + 1 follows on the beat after its last tail beat. The bench holds the last polarity word
# of f until every antenna has sent RACE_HOLD beats past that word's first pulse, so that each partition waits for it
# with beats in its FIFO. Then all four read the rest of f in step, one beat every two cycles, and find the sof of
# f + 1 waiting when they read the last tail beat of f, so they read the sof two cycles later. At 62.4 Mbeat/s the
# partitions would catch up about four beats by the end of f, so the case runs its beats at 69.4 Mbeat/s, as the
# rate case does.
#
# The timing of f + 1 reaches every antenna a number of core cycles from RACE_CYCLES after the bench hands over the
# held word, which moves it over the end of f: refused while f is armed, armed on the count of f and ended by the
# sof of f + 1 in the next cycle, or armed on the count of f + 1. On the RTL, 80 cycles arm f + 1 in the cycle after
# the one in which f completes, and the sweep reaches from six cycles before that to five after. The STS of f + 1
# lies beyond the beats of f, so that an early timing arms, and beyond the sof of f + 2, which ends f + 1 if it is
# armed. f + 1 lasts RACE_LENGTH beats, past the verdict deadline of f. Frame numbers go up by three, as in wb_abort.
RACE_HOLD = 3
RACE_CYCLES = tuple(range(74, 86))
RACE_LENGTH = 180
RACE_START = 600


def case_finish_race():
    config = short_config(rx_period_ps=14400)
    draw = Draw(0x1012)
    frames = []

    def build_complete(d, number, follow, hold):
        frame = normal_frame(d, number, follow=follow, hold=hold)
        for item in frame.antennas:
            item.start = ROW_START
            item.skew = 0
        return frame

    def build_race(d, number, cycles):
        frame = normal_frame(d, number, follow=model.FOLLOW_TAIL, pol_sent=0, length=RACE_LENGTH, race=cycles)
        for item in frame.antennas:
            item.start = RACE_START
            item.skew = 0
        return frame

    follow = model.FOLLOW_NONE
    for pair, cycles in enumerate(RACE_CYCLES):
        number = 3 * pair
        frames.append(settle(config, lambda d, number=number, follow=follow: build_complete(d, number, follow,
                                                                                            RACE_HOLD),
                             ["pass"] * 4, draw))
        frames.append(build_race(draw, number + 1, cycles))
        follow = model.FOLLOW_SOF
    last = 3 * len(RACE_CYCLES)
    frames.append(settle(config, lambda d: build_complete(d, last, model.FOLLOW_SOF, 0), ["pass"] * 4, draw))
    return config, frames


CASES = {
    "workload": case_workload,
    "rate": case_rate,
    "offsets": case_offsets,
    "attacks": case_attacks,
    "rst_rx": case_rst_rx,
    "rst_core": case_rst_core,
    "rst_axi": case_rst_axi,
    "silent": case_silent,
    "polstall": case_polstall,
    "axi": case_axi,
    "loss": case_loss,
    "prereset": case_prereset,
    "rx_resets": case_rx_resets,
    "abort_bank": case_abort_bank,
    "arm_silent": case_arm_silent,
    "arm_skew": case_arm_skew,
    "seg_cfg": case_seg_cfg,
    "wb_abort": case_wb_abort,
    "finish_race": case_finish_race,
}

PROTOCOL_CASES = {"arm_silent", "arm_skew"}


def summary(name, case, expectations):
    lines = []
    for frame, frame_expectations in zip(case.frames, expectations):
        cells = []
        for expect in frame_expectations:
            if not expect.gives_verdict:
                cells.append("-")
            elif expect.result.verdict.verdict:
                cells.append("1")
            else:
                cells.append("0 " + ",".join(expect.result.verdict.failed_tests))
        lines.append(f"{name:10s} frame {frame.number:2d}  " + " | ".join(f"{c:12s}" for c in cells))
    return lines


# The cut frames of wb_abort get their timing at beat 3, about 8 core cycles after the sof is captured and 4 after
# the partition has read it, so for the model's check we take it as beat 4, the earliest that its rule allows.
EARLY_TIMING_CASES = ("wb_abort",)


def expect(name, case):
    if name not in EARLY_TIMING_CASES:
        return model.run_case(case)
    rule = model.sof_cut_antennas

    def cut_reasons(frame, config, follows):
        antennas = [dataclasses.replace(item, pre_beat=max(item.pre_beat, 4)) for item in frame.antennas]
        return rule(dataclasses.replace(frame, antennas=antennas), config, follows)

    model.sof_cut_antennas = cut_reasons
    try:
        return model.run_case(case)
    finally:
        model.sof_cut_antennas = rule


def main():
    parser = argparse.ArgumentParser(description="Write the case files tests/cases/NAME.hex.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    began = time.time()
    for name in args.names or CASES:
        config, frames = CASES[name]()
        case = model.Case(config=config, frames=frames)
        expectations = protocol_expectations(case) if name in PROTOCOL_CASES else expect(name, case)
        model.write_case(HERE / f"{name}.hex", case, expectations, GENERATOR)
        print("\n".join(summary(name, case, expectations)))
    print(f"generated in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
