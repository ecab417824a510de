#!/usr/bin/env python3
"""Self-checks of the reference model."""

import dataclasses
import math
import pathlib
import re
import sys
import tempfile
import traceback

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import stsv_model as model  # noqa: E402


# independent stimulus, chip by chip

def next_value(x):
    x = (x ^ (x << 13)) & 0xFFFFFFFF
    x = x ^ (x >> 17)
    return (x ^ (x << 5)) & 0xFFFFFFFF


def sequence(seed, count):
    values = []
    x = seed
    for _ in range(count):
        x = next_value(x)
        values.append(x)
    return values


def sign_of(seed, bit):
    word = 0 if seed == 0 else sequence(seed, bit // 32 + 1)[bit // 32]
    return 1 if (word >> (bit % 32)) & 1 else -1


def direct_samples(frame, antenna, config):
    pulses = config.pulses
    period = pulses + config.gap
    chips = 8 * (antenna.start + 3 * config.gap + 4 * pulses + 16)
    span = 2 * antenna.noise_amp + 1
    draws = sequence(antenna.noise_seed, chips)
    sample_i = []
    sample_q = []
    for n in range(chips):
        value_i = (draws[n] & 0xFF) % span - antenna.noise_amp
        value_q = ((draws[n] >> 8) & 0xFF) % span - antenna.noise_amp
        for path in antenna.paths:
            m = n - 8 * antenna.start - antenna.offset - path.delay
            if m < 0 or m % 8:
                continue
            segment, q = divmod(m // 8, period)
            if segment < 4 and q < pulses:
                sign = sign_of(path.foreign_seed or frame.pol_seed, segment * pulses + q)
                value_i += sign * path.amp_i[segment]
                value_q += sign * path.amp_q[segment]
        sample_i.append(min(max(value_i, -32), 31))
        sample_q.append(min(max(value_q, -32), 31))
    return sample_i, sample_q


def direct_window(frame, antenna, config, samples, taps):
    pulses = config.pulses
    acc = np.zeros((4, 64), dtype=np.int64)
    for segment in range(4):
        for tap in range(taps):
            total = 0
            for p in range(pulses):
                beat = antenna.start + segment * (pulses + config.gap) + p
                chip = samples[8 * beat + antenna.offset + tap]
                total += sign_of(frame.pol_seed, segment * pulses + p) * max(chip, -31)
            acc[segment, tap] = total
    return acc


def small_frame():
    config = model.Config(words=2, gap=40, shift=1)
    antenna = model.Antenna(start=41, offset=5, noise_seed=0x2545F491, noise_amp=9, pre_beat=12,
                            paths=[model.Path(7, (20, 20, -18, 22), (-11, -11, 9, -12)),
                                   model.Path(62, (30,) * 4, (-30,) * 4),
                                   model.Path(2, (0, 25, 0, 0), (0, -25, 0, 0), foreign_seed=77)])
    frame = model.Frame(number=3, pol_seed=0x9E3779B9, antennas=[antenna] * 4)
    return config, frame, antenna


# checks

def test_samples_follow_the_stimulus_rule():
    config, frame, antenna = small_frame()
    sample_i, sample_q = model.antenna_samples(frame, antenna, config)
    direct_i, direct_q = direct_samples(frame, antenna, config)
    assert sample_i.tolist() == direct_i
    assert sample_q.tolist() == direct_q
    assert min(direct_i) == -32 and max(direct_q) == 31


def test_taps_match_the_partition():
    text = (ROOT / "rtl" / "stsv_corr.sv").read_text()
    found = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", text)
    assert found, "no TAPS parameter in stsv_corr"
    assert model.TAPS == int(found.group(1)), (model.TAPS, found.group(1))
    assert 40 <= model.TAPS <= model.BANK_TAPS == 64


def test_window_matches_direct_loop():
    config, frame, antenna = small_frame()
    sample_i, sample_q = model.antenna_samples(frame, antenna, config)
    acc_i, acc_q = model.windows(frame, antenna, config, sample_i, sample_q)
    direct_i, direct_q = direct_samples(frame, antenna, config)
    assert np.array_equal(acc_i, direct_window(frame, antenna, config, direct_i, model.TAPS))
    assert np.array_equal(acc_q, direct_window(frame, antenna, config, direct_q, model.TAPS))

    # the path at tap 62 is in the samples but outside the window
    full_i = direct_window(frame, antenna, config, direct_i, 64)
    assert np.all(np.abs(full_i[:, 62]) > 1000)
    assert not acc_i[:, model.TAPS:].any() and not acc_q[:, model.TAPS:].any()


def pseudocode_cordic(x, y):
    table = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    i = 0
    while i <= 13:
        old_x = x
        old_y = y
        if old_y >= 0:
            x = old_x + (old_y >> i)
            y = old_y - (old_x >> i)
            z = z + table[i]
        else:
            x = old_x - (old_y >> i)
            y = old_y + (old_x >> i)
            z = z - table[i]
        i += 1
    return z % 65536


def test_cordic_matches_pseudocode_and_atan2():
    table = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14)]
    assert list(model.CORDIC_TABLE) == table

    vectors = [(x, y) for x in (-131072, -1, 0, 1, 131071) for y in (-131072, -1, 0, 1, 131071)]
    for radius in (64, 300, 5000, 126976, 131071):
        for step in range(720):
            angle = 2 * math.pi * step / 720
            vectors.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))

    for x, y in vectors:
        phase = model.cordic(x, y)
        assert phase == pseudocode_cordic(x, y), (x, y)
        if math.hypot(x, y) >= 64:
            turns = phase / 65536 - math.atan2(y, x) / (2 * math.pi)
            assert abs(turns - round(turns)) <= 0.01, (x, y, phase)


def test_accumulator_range_with_seed_0():
    config = model.Config()
    antenna = model.Antenna(start=40, offset=3, noise_seed=1, noise_amp=0, pre_beat=12,
                            paths=[model.Path(9, (40,) * 4, (-40,) * 4)])
    frame = model.Frame(number=0, pol_seed=0, antennas=[antenna] * 4)
    sample_i, sample_q = model.antenna_samples(frame, antenna, config)
    acc_i, acc_q = model.windows(frame, antenna, config, sample_i, sample_q)

    assert sample_i.min() == -32
    for acc in (acc_i, acc_q):
        assert acc.min() >= -2 ** 17 and acc.max() <= 2 ** 17 - 1
    assert np.all(acc_i[:, 9] == 4096 * 31) and np.all(acc_q[:, 9] == -4096 * 31)


def test_segment_rules_by_hand():
    config = model.Config()
    window_i = np.zeros(64, dtype=np.int64)
    window_q = np.zeros(64, dtype=np.int64)
    window_i[[1, 2, 3, 5, 10, 39]] = [30, 24, 25, 20, -60, 100]
    window_q[[5, 10]] = [-30, 40]
    result = model.verify_segment(window_i, window_q, config)
    assert (result.peak, result.peak_tap, result.first_path) == (100, 10, 5)
    assert (result.early_count, result.accepted, result.amplitude) == (2, True, 50)
    assert (result.fp_i, result.fp_q) == (20, -30)

    window_i[0] = 25
    assert not model.verify_segment(window_i, window_q, config).accepted


def test_accepted_sum_rounding_and_range():
    def segment(accepted):
        return model.SegmentResult(0, 0, 0, 0, accepted, 0, 0, 0)

    bank_i = np.zeros((4, 64), dtype=np.int64)
    bank_q = np.zeros((4, 64), dtype=np.int64)
    bank_i[:, 0] = 20000
    bank_i[:, 1] = 32767
    bank_i[0, 2:6] = [1, 2, -3, -32768]
    bank_q[:, 6] = -32768
    bank_q[3, 7] = 4000

    words = model.accepted_sum(bank_i, bank_q, [segment(True)] * 3 + [segment(False)])
    assert words[0] >> 16 == 15000
    words = model.accepted_sum(bank_i, bank_q, [segment(True)] * 4)
    assert [w >> 16 for w in words[:6]] == [20000, 32767, 0, 1, 0xFFFF, 0xE000]
    assert words[6] & 0xFFFF == 0x8000 and words[7] == 1000
    assert model.accepted_sum(bank_i, bank_q, [segment(False)] * 4) == [0] * 64


def test_missing_antenna_and_late_polarity():
    config = model.Config(words=2, gap=40, wait=48)
    _, frame, antenna = small_frame()
    antennas = [model.Antenna(**{**antenna.__dict__, "start": 60 + k, "skew": k}) for k in range(4)]
    frame = model.Frame(number=0, pol_seed=5, antennas=antennas)
    assert model.verdict_antennas(frame, config) == [None] * 4

    antennas[1].flags = model.FLAG_BEATS
    assert model.verdict_antennas(frame, config) == [None, "no preamble timing", None, None]

    frame.event = model.EVENT_POLARITY_HELD
    frame.event_length = 70
    try:
        model.verdict_antennas(frame, config)
    except model.TimingError:
        pass
    else:
        raise AssertionError("a release next to S must be refused")
    frame.event_length = 200
    assert model.verdict_antennas(frame, config).count("polarity late, FIFO overflow") == 3


def test_late_timing_and_stopped_beats():
    config = model.Config(words=2, gap=40, wait=48)
    _, _, antenna = small_frame()
    antennas = [model.Antenna(**{**antenna.__dict__, "start": 60 + k, "skew": k}) for k in range(4)]
    frame = model.Frame(number=0, pol_seed=5, antennas=antennas)

    antennas[2].pre_beat = antennas[2].start + 16
    assert model.verdict_antennas(frame, config) == [None, None, "preamble timing after S, refused", None]
    antennas[2].pre_beat = antennas[2].start
    try:
        model.verdict_antennas(frame, config)
    except model.TimingError:
        pass
    else:
        raise AssertionError("the model must refuse a timing next to S")
    antennas[2].pre_beat = 12

    frame.event = model.EVENT_BEATS_STOP
    frame.event_antenna = 1
    frame.event_beat = antennas[1].skew + antennas[1].start + 100
    assert model.verdict_antennas(frame, config) == [None, "beats stop while armed, FIFO empty", None, None]
    frame.event_beat = antennas[1].skew + 20
    try:
        model.verdict_antennas(frame, config)
    except model.TimingError:
        pass
    else:
        raise AssertionError("the model must refuse beats that stop before S")


def test_cut_after_segment_0():
    config, frame, antenna = small_frame()
    early = model.Antenna(**{**antenna.__dict__, "start": 13, "pre_beat": 4})
    after = model.Frame(number=4, pol_seed=6, antennas=[early] * 4, follow=model.FOLLOW_CUT)
    expectations = model.run_case(model.Case(config=config, frames=[frame, after]))
    assert [e.reason for e in expectations[0]] == ["beats lost after segment 0"] * 4
    assert not any(e.bank_known for e in expectations[0])
    assert all(e.gives_verdict and e.bank_known for e in expectations[1])

    after.antennas = [model.Antenna(**{**early.__dict__, "start": 12})] * 4
    try:
        model.verdict_antennas(after, config)
    except model.TimingError:
        pass
    else:
        raise AssertionError("the model must refuse an STS start fewer than 9 beats after the timing")


def test_frame_ended_by_the_next_sof():
    config, frame, antenna = small_frame()
    late = model.Antenna(**{**antenna.__dict__, "start": 80, "pre_beat": 36})
    cut = model.Frame(number=4, pol_seed=6, pol_sent=0, antennas=[late] * 4, follow=model.FOLLOW_TAIL, length=44,
                      readback=2)
    after = model.Frame(number=5, pol_seed=7, antennas=[antenna] * 4, follow=model.FOLLOW_SOF, readback=2)
    case = model.Case(config=config, frames=[frame, cut, after])
    expectations = model.run_case(case)
    assert [e.reason for e in expectations[1]] == ["ended by the next sof"] * 4
    assert all(e.gives_verdict for e in expectations[0] + expectations[2])

    # no frame before has written the top bank of the aborted one
    assert not any(e.bank_known for e in expectations[1])

    words = model.case_words(case, expectations)
    assert words[16 + 512 + 11:16 + 512 + 13] == [44, 2] and words[16 + 11:16 + 13] == [0, 0]
    assert model.case_from_words(words) == case

    cut.antennas = [late, late, model.Antenna(**{**late.__dict__, "flags": model.FLAG_BEATS}), late]
    cut.event = model.EVENT_RX_RESET
    cut.event_antenna = 1
    cut.event_beat = 44
    cut.event_length = 3
    cut.length = 63
    assert [e.reason for e in model.run_case(case)[1]] == ["ended by the next sof", "receive reset while armed",
                                                            "no preamble timing", "ended by the next sof"]

    # A frame that ends in the segment 3 writeback of the complete frame before leaves that frame's verdict
    early = model.Antenna(**{**late.__dict__, "pre_beat": 4})
    inside = dataclasses.replace(cut, antennas=[early] * 4, length=20, event=model.EVENT_NONE)
    outcome = model.run_case(model.Case(config=config, frames=[frame, inside, after]))
    assert all(e.gives_verdict for e in outcome[0] + outcome[2])
    assert [e.reason for e in outcome[1]] == ["ended by the next sof"] * 4

    # A reset too close to the next sof and a length with no frame to end it are refused
    for changes in ({"length": 62},):
        trial = dataclasses.replace(cut, **changes)
        try:
            model.run_case(model.Case(config=config, frames=[frame, trial, after]))
        except model.TimingError:
            pass
        else:
            raise AssertionError(f"the model must refuse {changes}")
    try:
        model.run_case(model.Case(config=config, frames=[frame, cut]))
    except ValueError:
        pass
    else:
        raise AssertionError("a length needs a frame after it")


def test_case_file_round_trip():
    config, frame, _ = small_frame()
    case = model.Case(config=config, frames=[frame, model.Frame(number=4, pol_seed=6, antennas=frame.antennas,
                                                                follow=1, pace=2)])
    expectations = model.run_case(case)
    with tempfile.TemporaryDirectory() as folder:
        name = pathlib.Path(folder) / "round.hex"
        model.write_case(name, case, expectations, "test")
        text = name.read_text()
        words = model.read_words(name)
    assert text.startswith("// generated by test, do not edit\n")
    assert len(words) == 16 + 2 * 512
    assert words[16 + 512] == 4 and words[16 + 512 + 16 + 120 * 3 + 1] == 41
    assert words[16 + 512 + 8:16 + 512 + 10] == [1, 2]
    assert model.case_from_words(words) == case
    assert model.case_words(case, expectations) == words

    bank = words[16 + 16 + 56:16 + 16 + 120]
    assert words[16 + 16 + 48] & 4 and bank[7] != 0
    assert not any(bank[model.TAPS:])


def test_frame_seg_cfg():
    config, frame, antenna = small_frame()
    single = model.Config(words=1, gap=104, shift=1)
    own = model.Frame(number=1, pol_seed=7, antennas=[antenna] * 4, seg_cfg=single.seg_cfg)
    case = model.Case(config=config, frames=[frame, own])
    expectations = model.run_case(case)
    assert model.frame_config(config, own).pulses == 32 and model.frame_config(config, frame) == config
    assert expectations[1][0].result.bank_i.shape == (4, 64)
    direct = model.run_antenna(own, antenna, dataclasses.replace(config, words=1, gap=104, shift=1))
    assert expectations[1][0].bank_words == direct.sum_words
    words = model.case_words(case, expectations)
    assert words[16 + 512 + 10] == 0x16801 and words[16 + 10] == 0
    assert model.case_from_words(words) == case

    for refused in (model.Config(words=1, gap=103), model.Config(words=2, gap=39), model.Config(words=0, gap=0)):
        assert refused.refused
        try:
            model.run_case(model.Case(config=config, frames=[
                model.Frame(number=0, pol_seed=7, antennas=[antenna] * 4, seg_cfg=refused.seg_cfg)]))
        except ValueError:
            pass
        else:
            raise AssertionError(f"the model must refuse SEG_CFG 0x{refused.seg_cfg:05x}")
    assert not model.Config(words=1, gap=104).refused and not model.Config(words=2, gap=40).refused

    own.follow = model.FOLLOW_TAIL
    try:
        model.run_case(case)
    except ValueError:
        pass
    else:
        raise AssertionError("a frame that follows must keep the SEG_CFG of the frame before")


def main():
    checks = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for check in checks:
        try:
            check()
            print(f"PASS {check.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc()
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
