# Elbe-TRK reference model tests

import math
import random
from pathlib import Path

import numpy as np
import pytest

import gen_cases
from elbe_trk_model import (
    CMD_CLEAR_VALID, CMD_READ, CMD_SET_VALID, CMD_WRITE, COS, CTRL, FLL_CFG, ID, IRQ_STATUS,
    LATE, LEAD, MASK32, MASK60, MEAS_DROP, MEAS_POP, MISSED, RATE_LSB_HZ_PER_S, SIN, STATUS,
    TRACK_CMD, TRACK_SEL, TRACK_STAT, TRACK_W0, Chip, DspConfig, FllLane, HostAction,
    SampleStream, Timing, TrackState, fit_rate, freq_to_hz, hz_per_s_to_rate, hz_to_freq,
    LARGEST_STABLE_GAIN, Record, loop_gain, predict, read_samples, run_burst, run_case, saturate,
    shift_error, to_signed, update_track,
)

SYNC_WORD = gen_cases.SYNC_WORD
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FREQ_WORD_HZ = 80e6 / 2 ** 32


def quiet_config(**changes):
    settings = dict(burst_len=4096, pilot_len=1024, decim=0, dump=2, sync_word=SYNC_WORD,
                    eshift=0, kf=0, kr=0, k1=0, k2=0)
    settings.update(changes)
    return DspConfig(**settings)


# NCO and mixer
def test_sine_table_rounding_is_clear_of_half_steps():
    for k in range(256):
        for value in (127 * math.cos(2 * math.pi * k / 256), 127 * math.sin(2 * math.pi * k / 256)):
            distance = abs(value - math.floor(value) - 0.5)
            assert distance > 1e-6 or abs(value) < 1e-9
    assert (COS[0], SIN[0], COS[64], SIN[64], COS[32], SIN[32]) == (127, 0, 0, 127, 90, 90)


def test_mixer_formula_and_range():
    for k in range(256):
        for xi in (-32, -17, 0, 9, 31):
            for xq in (-32, -5, 0, 22, 31):
                yi = (xi * COS[k] + xq * SIN[k] + 64) >> 7
                yq = (xq * COS[k] - xi * SIN[k] + 64) >> 7
                assert -64 <= yi <= 64 and -64 <= yq <= 64

    # One derotated sample against the formula, seen through a 64-sample pilot dump
    cfg = quiet_config(burst_len=64, pilot_len=64, dump=0)
    phase = 37 << 24
    result = run_burst([31] + [0] * 63, [-32] + [0] * 63, 0, 0, phase, cfg, trace=True)
    pilot = result.dumps[0]
    assert pilot[3] == (31 * COS[37] - 32 * SIN[37] + 64) >> 7
    assert pilot[4] == (-32 * COS[37] - 31 * SIN[37] + 64) >> 7


def test_nco_rate_lsb():
    assert RATE_LSB_HZ_PER_S == pytest.approx(0.00555, rel=1e-3)
    rate = hz_per_s_to_rate(390.0)
    assert rate == 70256
    assert rate * 80_000_000 * freq_to_hz(1) == pytest.approx(390.0, abs=0.01)

    # With the loop off, the frequency ramps by exactly R a sample
    cfg = quiet_config()
    start = hz_to_freq(-12345.0)
    result = run_burst([0] * 4096, [0] * 4096, start, rate, 0, cfg)
    assert result.freq == (start + 4096 * rate) & MASK60
    assert (result.freq >> 28) - (start >> 28) < 2
    assert to_signed(result.rate, 24) == rate

    # The phase advances by the integer word of every step
    phase = 0
    freq = start
    for _ in range(4096):
        phase = (phase + (freq >> 28)) & MASK32
        freq = (freq + rate) & MASK60
    assert result.phase == phase


def test_rate_below_one_integer_lsb_still_accumulates():
    rate = hz_per_s_to_rate(1.0)
    result = run_burst([0] * 4096, [0] * 4096, 0, rate, 0, quiet_config())
    assert result.freq >> 28 == 0
    assert result.freq == 4096 * rate


def test_predicted_frequency():
    state = TrackState(freq=hz_to_freq(1000.0), rate=-70260, last=0x10, next=0x10 + 80_000)
    elapsed = 80_000 >> 8
    assert predict(state) == (state.freq + ((-70260 * elapsed) << 8)) & MASK60
    change = freq_to_hz(predict(state)) - 1000.0
    assert change == pytest.approx(-390.0 * 312 * 256 / 80e6, abs=1e-3)

    # Time differences wrap at 32 bits
    wrapped = TrackState(freq=0, rate=1000, last=MASK32 - 255, next=256)
    assert predict(wrapped) == (1000 * 2) << 8


# Dumps, loop and correlator
def test_dumps_of_a_constant_input():
    cfg = quiet_config(burst_len=1024, pilot_len=512, decim=1, dump=1)
    result = run_burst([10] * 1024, [-3] * 1024, 0, 0, 0, cfg, trace=True)
    yi = (10 * 127 + 64) >> 7
    yq = (-3 * 127 + 64) >> 7
    pilots = [dump for dump in result.dumps if dump[1] == 0]
    symbols = [dump for dump in result.dumps if dump[1] == 1]
    assert len(pilots) == 4 and len(symbols) == 8
    assert pilots[0][3:5] == ((128 * yi) >> 1, (128 * yq) >> 1)
    assert symbols[0][3:5] == (4 * ((16 * yi) >> 4), 4 * ((16 * yq) >> 4))
    assert [dump[2] for dump in result.dumps] == [True, False, False, False,
                                                   True] + [False] * 7


def test_discriminator_signs_and_first_flag():
    cfg = quiet_config(k1=1, k2=1, kf=0, kr=0)
    lane = FllLane(cfg)
    assert lane.correction(1000, 0, 0, True)[0] == 0
    error, delta_freq, delta_rate = lane.correction(1000, 10, 0, False)
    assert error == 10000 and delta_freq == 10000 and delta_rate == 10000

    # Fourth power maps every QPSK point to the same place
    outputs = set()
    for si, sq in ((80, 80), (-80, 80), (80, -80), (-80, -80)):
        lane = FllLane(cfg)
        lane.correction(si, sq, 1, True)
        outputs.add(lane.last)
    assert len(outputs) == 1
    assert outputs.pop()[0] < 0


def test_correction_timing():
    cfg = quiet_config(burst_len=512, pilot_len=256, dump=0, k1=1, kf=0)
    tone = [round(20 * math.cos(2 * math.pi * 0.002 * n)) for n in range(512)]
    quad = [round(20 * math.sin(2 * math.pi * 0.002 * n)) for n in range(512)]
    result = run_burst(tone, quad, 0, 0, 0, cfg, trace=True)
    dumps = result.dumps
    previous = 0
    for index, dump in enumerate(dumps):
        applied = dump[8] - previous
        previous = dump[8]
        if index >= 1:
            assert applied == dumps[index - 1][6]
    assert result.freq == dumps[-1][8]


def test_correlator_finds_the_sync_word():
    cfg = quiet_config(burst_len=2048, pilot_len=1024, decim=0)
    sample_i = [16] * 1024
    sample_q = [16] * 1024
    for k in range(32):
        bit_i = (SYNC_WORD >> (2 * k)) & 1 if k < 24 else k & 1
        bit_q = (SYNC_WORD >> (2 * k + 1)) & 1 if k < 24 else (k >> 1) & 1
        sample_i += [16 * (1 - 2 * bit_i)] * 32
        sample_q += [16 * (1 - 2 * bit_q)] * 32
    result = run_burst(sample_i, sample_q, 0, 0, 0, cfg)
    assert result.peak_index == 1024 // 8 + 95
    assert result.peak_mag == 96 * 2 * 8

    short = run_burst([5] * 512, [5] * 512, 0, 0, 0, quiet_config(burst_len=512, pilot_len=256))
    assert (short.peak_mag, short.peak_index) == (0, 0)


def test_loop_converges_and_finds_sync():
    case = gen_cases.basic(4, 1000 + gen_cases.CASE_SEEDS["basic"])
    words = case.synthesize()
    result, _ = gen_cases.resolve(case, words)
    lines, errors, index_ok, sync_ok = gen_cases.summarize(case, result)
    print()
    print("track    start  start error  end error  points")
    for track, start, start_error, error, points, *_ in lines:
        print(f"{track:5d} {start:8d} {start_error:10.1f} Hz {error:7.1f} Hz {points:5d}")
    firsts = {}
    for track, start, start_error, error, *_ in lines:
        firsts.setdefault(track, (start_error, error))
    for start_error, error in firsts.values():
        assert abs(error) < 0.6 * abs(start_error)
    later = [abs(line[3]) for line in lines[2:]]
    assert np.median(later) < 6.0 and max(later) < 20.0
    assert index_ok == sync_ok == len(lines) == len(result.records)


# Loop gain with a signed ESHIFT
def fll_fields(word):
    return dict(eshift=word & 0x1F, kf=(word >> 8) & 0xF, kr=(word >> 12) & 0xF,
                k1=(word >> 16) & 0xFF, k2=word >> 24)


def test_error_shift_is_twos_complement():
    for cross in (12345, -12345, 1, -1, 0):
        for eshift in range(16):
            assert shift_error(cross, eshift) == cross >> eshift
        for eshift in range(16, 32):
            assert shift_error(cross, eshift) == cross * 2 ** (32 - eshift)

    # Saturate a left-shifted error as a right-shifted one
    for eshift, dump_q, expected in ((31, 10, 20000), (16, 10, 32767), (16, -10, -32768)):
        lane = FllLane(quiet_config(k1=1, eshift=eshift))
        lane.correction(1000, 0, 0, True)
        assert lane.correction(1000, dump_q, 0, False)[0] == expected


def test_rate_path_follows_the_shifted_error():
    lane = FllLane(quiet_config(k1=3, kf=2, k2=200, kr=3, eshift=30))
    lane.correction(1000, 0, 0, True)
    error, delta_freq, delta_rate = lane.correction(1000, -7, 0, False)
    assert error == -28000
    assert delta_freq == (-28000 * 3) << 2
    assert delta_rate == saturate((-28000 * 200) >> 3, 24)

    # One bit left and one more bit of KR give the rate path of ESHIFT 0 and KR 0
    tone_i, tone_q = tone(12345.0, 8192)
    load = hz_to_freq(12345.0 + 40.0)
    results = [run_burst(tone_i, tone_q, load, 0, 0, quiet_config(
        burst_len=8192, pilot_len=8192, dump=4, k2=255, eshift=eshift, kr=kr))
        for eshift, kr in ((0, 0), (31, 1))]
    assert results[0] == results[1]
    assert to_signed(results[0].rate, 24) < 0


def tone(freq, count, amplitude=28.0, phase=0.3):
    angle = 2 * math.pi * freq / 80e6 * np.arange(count) + phase
    sample_i = np.clip(np.rint(amplitude * np.cos(angle)), -32, 31).astype(int)
    sample_q = np.clip(np.rint(amplitude * np.sin(angle)), -32, 31).astype(int)
    return sample_i.tolist(), sample_q.tolist()


def pilot_errors(word, start_error, dumps=16, freq=12345.0):
    cfg = quiet_config(burst_len=1024 * dumps, pilot_len=1024 * dumps, dump=4, **fll_fields(word))
    tone_i, tone_q = tone(freq, cfg.burst_len)
    result = run_burst(tone_i, tone_q, hz_to_freq(freq + start_error), 0, 0, cfg, trace=True)
    amplitude = abs(complex(*result.dumps[0][3:5]))
    return amplitude, [freq_to_hz(dump[8]) - freq for dump in result.dumps]


def first_burst_removal(case):
    words = case.synthesize()
    _, result = run_case(case.n_lanes, words, case.actions)
    removal = {}
    for track, _, loaded, true_start, true_end, measured in gen_cases.first_bursts(case, result):
        start_error = to_signed(loaded - true_start, 32)
        end_error = to_signed(measured - true_end, 32)
        removal[track] = (start_error * FREQ_WORD_HZ, 1 - abs(end_error) / abs(start_error))
    return removal


def test_recommended_setting_pulls_in_within_one_burst():
    seed = 1000 + gen_cases.CASE_SEEDS["basic"]
    case = gen_cases.pull_in(3, seed)
    assert case.noise == 0 and case.registers[FLL_CFG] == gen_cases.PULL_IN_FLL == 0xFFC01F1F
    removal = first_burst_removal(case)
    print()
    for track, (start_error, removed) in removal.items():
        print(f"track {track}: start error {start_error:+.1f} Hz, {100 * removed:.1f}% removed")
    assert sorted(round(start_error) for start_error, _ in removal.values()) == [-30, 40]
    assert all(removed >= 0.9 for _, removed in removal.values())

    # The largest gain of release 1.0 does not pull in
    case = gen_cases.basic(3, seed)
    case.noise = 0.0
    assert all(removed < 0.9 for _, removed in first_burst_removal(case).values())


def test_loop_stability_follows_the_gain_formula():
    amplitude, _ = pilot_errors(0, 0.0)
    assert amplitude == pytest.approx(64 * 127 / 128 * 28, rel=0.01)
    fields = fll_fields(gen_cases.PULL_IN_FLL)
    gain = loop_gain(amplitude, 1024, fields["k1"], fields["kf"], fields["eshift"])
    assert 0.2 < gain < LARGEST_STABLE_GAIN / 3

    # Converge at the recommended setting, to the noise-free floor of a few hertz
    for start_error in (40.0, -30.0):
        _, errors = pilot_errors(gen_cases.PULL_IN_FLL, start_error)
        assert math.sqrt(np.mean(np.square(errors[-8:]))) < 0.15 * abs(start_error)

    # Grow at twice the largest stable gain, from an error that e does not saturate
    k1 = round(2 * LARGEST_STABLE_GAIN / loop_gain(amplitude, 1024, 1, 15, 28))
    unstable = gen_cases.fll_word(eshift=28, kf=15, kr=0, k1=k1, k2=0)
    assert loop_gain(amplitude, 1024, k1, 15, 28) == pytest.approx(2 * LARGEST_STABLE_GAIN, rel=0.01)
    for start_error in (5.0, -5.0):
        _, errors = pilot_errors(unstable, start_error)
        assert math.sqrt(np.mean(np.square(errors[-8:]))) > abs(start_error)


def test_release_1p0_cases_regenerate_exactly(tmp_path):
    for name in ("basic", "workload", "contention", "fifo_full", "reassign"):
        gen_cases.generate(name, 3, 1, tmp_path, verbose=False)
        for file in ("samples.hex", "host.txt", "expect.txt", "case.txt"):
            assert (tmp_path / name / file).read_bytes() == (CASES_DIR / name / file).read_bytes(), \
                f"{name}/{file} differs from the committed case"


# Rate fit
FC_OVER_C = 1.6e9 / 299792458.0
SPEED = 7400.0
CLOSEST = FC_OVER_C * SPEED * SPEED / 390.0


def pass_frequency(time):
    along = SPEED * time
    return -FC_OVER_C * SPEED * along / math.hypot(CLOSEST, along)


def simulate_pass(seed):
    rng = random.Random(seed)
    time = rng.uniform(-250.0, -100.0)
    sample = rng.randrange(1 << 32)
    state = TrackState(freq=hz_to_freq(pass_frequency(time)), rate=12345)
    history = [None, None, None]
    points = []
    fits = []
    while time < 250.0:
        gap = rng.uniform(0.05, 1.2) if rng.random() > 0.1 else rng.uniform(1.7, 5.0)
        time += gap
        sample += round(gap * 80e6)
        freq = hz_to_freq(pass_frequency(time) + rng.gauss(0.0, 2.0))
        new, history, kept = update_track(state, history, freq, 0, sample - 8192,
                                          sample & MASK32, 1)
        points = [(sample, to_signed(freq, 60))] + (points if state.points else [])
        if kept:
            used = points[:kept + 1]
            times = np.array([point[0] - used[0][0] for point in used], dtype=float)
            freqs = np.array([point[1] - used[0][1] for point in used], dtype=float)
            slope = np.polyfit(times, freqs, 1)[0]
            span = -times[-1] / 80e6
            fits.append((kept + 1, span, (new.rate - slope) * RATE_LSB_HZ_PER_S))
        elif state.points:
            assert new.rate == state.rate
        state = new
    return fits


def test_rate_fit_precision_on_leo_passes():
    fits = []
    for seed in range(20):
        fits += simulate_pass(seed)
    errors = np.array([fit[2] for fit in fits])
    spans = np.array([fit[1] for fit in fits])
    points = np.array([fit[0] for fit in fits])
    scaled = np.abs(errors) * spans
    print()
    print(f"{len(fits)} fits, rate error max {np.abs(errors).max():.2f} Hz/s, "
          f"rms {np.sqrt(np.mean(errors ** 2)):.2f} Hz/s, error x span max {scaled.max():.2f} Hz")
    for count in (2, 3, 4):
        chosen = points == count
        print(f"{count} points: {chosen.sum()} fits, rms {np.sqrt(np.mean(errors[chosen] ** 2)):.2f} "
              f"Hz/s, error x span max {scaled[chosen].max():.2f} Hz")
        assert chosen.sum() > 100
    long = spans >= 1.0
    print(f"spans of 1 s or more: max error {np.abs(errors[long]).max():.2f} Hz/s")
    assert scaled.max() < 3.6
    assert np.abs(errors[long]).max() < 3.6


def test_fit_formula():
    assert fit_rate(1, [], 77) == 77
    assert fit_rate(2, [(-1, 4)], 77) == 1 << 19
    assert fit_rate(2, [(-10, 1)], 77) == saturate(10 << 21, 24)
    assert fit_rate(2, [(10, 1)], 77) == -(1 << 23)
    assert fit_rate(3, [(0, 0), (0, 0)], 77) == 77
    assert fit_rate(3, [(-1, 2), (-1, 3)], 0) == 748982
    assert fit_rate(3, [(1, 2), (1, 3)], 0) == -748982


def test_history_saturation_cuts_the_fit():
    base = TrackState(freq=hz_to_freq(1000.0), points=4, rate=555, interval=1000, last=0)
    history = [(-3, 9000), (-5, 12000), (-8, 16000)]

    # A jump beyond the 18-bit offset keeps no history
    far = hz_to_freq(1000.0 - 200000.0)
    state, _, kept = update_track(base, history, far, 0, 0, 8192 * 5, 1)
    assert kept == 0 and state.points == 1 and state.rate == 555

    # A gap beyond 1.68 s keeps no history
    state, _, kept = update_track(base, history, base.freq, 0, 0, 8192 * 20000, 1)
    assert kept == 0 and state.rate == 555

    # An older entry that saturates in time cuts the fit there
    state, entries, kept = update_track(base, history, base.freq, 0, 0, 8192 * 5000, 1)
    assert kept == 2 and entries == [(0, 5000), (-3, 14000), (0, 0)]
    state, entries, kept = update_track(base, history, base.freq, 0, 0, 8192 * 8000, 1)
    assert kept == 1 and state.points == 2 and entries == [(0, 8000), (0, 0), (0, 0)]
    state, entries, kept = update_track(base, history, base.freq, 0, 0, 8192 * 100, 1)
    assert kept == 3 and state.points == 4


def test_new_track_keeps_host_rate_until_two_points():
    state = TrackState(freq=0, points=0, rate=4321, interval=1000, last=0, next=0)
    stale = [(500, 3), (900, 6), (1400, 9)]
    first, history, kept = update_track(state, stale, hz_to_freq(3.0), 0, 0, 16384, 1)
    assert kept == 0 and first.points == 1 and first.rate == 4321
    assert history == [(0, 0)] * 3
    second, history, kept = update_track(first, history, hz_to_freq(5.0), 0, 16000, 32768, 1)
    assert kept == 1 and second.points == 2 and second.rate != 4321


# Scheduler, table and registers
def make_chip(n_lanes=2, timing=Timing()):
    stream = SampleStream([0] * 400_000)
    chip = Chip(n_lanes, stream, timing)
    for address, value in ((0x08, 1024), (0x09, 512), (0x0A, 0x00),
                           (FLL_CFG, 0x01010100)):
        chip.write(address, value)
    return chip


def host_track(track, next_time, interval=4096, last=0):
    state = TrackState(freq=hz_to_freq(500.0), rate=100, interval=interval // 16, phase=7,
                       last=last, next=next_time)
    actions = [HostAction(0, "W", TRACK_SEL, track)]
    actions += [HostAction(0, "W", TRACK_W0 + index, word)
                for index, word in enumerate(state.staging())]
    actions += [HostAction(0, "W", TRACK_CMD, CMD_WRITE), HostAction(0, "W", TRACK_CMD, CMD_SET_VALID)]
    return actions


def test_reset_values_and_register_masks():
    chip = make_chip(n_lanes=3)
    assert chip.read(ID)[0] == 0x45540103
    chip.write(FLL_CFG, MASK32)
    assert chip.read(FLL_CFG)[0] == 0xFFFFFF1F
    assert chip.read(STATUS)[0] == 0
    assert chip.read(MEAS_POP)[0] == 0
    assert chip.read(0x7F)[0] == 0
    assert chip.read(IRQ_STATUS)[0] == 1


def test_track_due_again_in_flight_is_missed_once():
    chip = make_chip()
    chip.write(0x08, 3072)
    actions = host_track(9, 5000, interval=2048)
    actions += [HostAction(0, "W", CTRL, 2), HostAction(20000, "R", MISSED),
                HostAction(20000, "END")]
    result = chip.run(actions)
    starts = [burst.start for burst in result.bursts]
    assert starts[:3] == [5000, 5000 + 4096, 5000 + 8192]
    assert [miss.next for miss in result.misses][:3] == [5000 + 2048, 5000 + 6144, 5000 + 10240]
    assert all(miss.time > burst.end for miss, burst in zip(result.misses, result.bursts))
    read = len(actions) - 2
    assert result.reads[read][0] == sum(miss.time < result.effects[read] for miss in result.misses)


def test_late_track_advances_until_due():
    chip = make_chip()
    actions = host_track(3, 100, interval=2048)
    actions += [HostAction(0, "W", CTRL, 2), HostAction(9000, "END")]
    result = chip.run(actions)
    nexts = [miss.next for miss in result.misses]
    assert nexts == [100 + 2048 * k for k in range(len(nexts))]
    assert result.bursts[0].start == nexts[-1] + 2048
    assert all(miss.next - miss.time < LATE for miss in result.misses)
    assert all(burst.commit <= burst.start - LATE for burst in result.bursts)
    assert all(burst.commit >= burst.start - LEAD for burst in result.bursts)


def test_lowest_free_lane_and_missed_when_all_busy():
    chip = make_chip(n_lanes=2)
    actions = host_track(1, 6000) + host_track(2, 6100) + host_track(3, 6500)
    actions += [HostAction(0, "W", CTRL, 2), HostAction(6300, "R", STATUS),
                HostAction(12000, "END")]
    result = chip.run(actions)
    lanes = {burst.track: burst.lane for burst in result.bursts if burst.start < 7000}
    assert lanes == {1: 0, 2: 1}
    assert result.misses[0].track == 3
    assert result.reads[len(actions) - 2][0] & 0x1F == 0x3


def test_refused_write_and_cancel():
    chip = make_chip()
    chip.write(0x08, 3072)
    actions = host_track(4, 4000)
    actions += [HostAction(0, "W", CTRL, 2)]
    actions += [HostAction(4200, "W", TRACK_CMD, CMD_WRITE), HostAction(4200, "R", IRQ_STATUS),
                HostAction(4200, "R", TRACK_STAT), HostAction(4300, "W", TRACK_CMD, CMD_CLEAR_VALID),
                HostAction(4300, "R", TRACK_STAT), HostAction(9000, "W", TRACK_CMD, CMD_READ),
                HostAction(9000, "R", TRACK_W0 + 5), HostAction(9000, "R", TRACK_STAT),
                HostAction(10000, "END")]
    result = chip.run(actions)
    reads = [result.reads[index][0] for index in sorted(result.reads)]
    assert reads[0] & 0x10 and reads[1] == 0x3 and reads[2] == 0x2
    assert reads[3] == 4000 and reads[4] == 0
    assert [record.cancelled for record in result.popped] == [1]
    assert result.refused and result.popped[0].track == 4


def test_fifo_full_drops_and_empty_pop():
    chip = make_chip()
    for index in range(3):
        chip.queue_record(sample_record(index))
    chip.fifo.extend([sample_record(9)] * 253)
    chip.queue_record(sample_record(7))
    assert len(chip.fifo) == 256 and len(chip.result.dropped) == 1
    assert chip.read(MEAS_DROP)[0] == 1 and chip.read(IRQ_STATUS)[0] & 0x08
    value = chip.read(MEAS_POP)[0]
    assert value == 1 << 31 | 256
    words = [chip.read(0x29 + index)[0] for index in range(4)]
    assert words == list(sample_record(0).words())[::-1]
    chip.fifo.clear()
    assert chip.read(MEAS_POP)[0] == 0
    assert [chip.read(0x29 + index)[0] for index in range(4)] == words
    chip.write(MEAS_DROP, 0)
    chip.write(IRQ_STATUS, 0x08)
    assert chip.read(MEAS_DROP)[0] == 0 and chip.read(IRQ_STATUS)[0] & 0x08 == 0


def sample_record(index):
    return Record(track=index, lane=1, sync_ok=1, cancelled=0, pps_seen=1, pps_count=2,
                  start_offset=100 + index, freq_word=0x1234, peak_mag=777, peak_index=300,
                  start=1000 * index)


# Case generator
def test_generator_rejects_a_race():
    case = gen_cases.basic(4, 11)
    window = next(action for action in case.actions if action.kind == "W" and action.addr == CTRL
                  and action.data == 0)
    index = case.actions.index(window)
    held = gen_cases.align(window.time + LEAD + 700)
    case.actions[index] = HostAction(held - LEAD - 120, "W", CTRL, 0)
    case.actions.sort(key=lambda action: action.time)
    with pytest.raises(gen_cases.AmbiguousTiming):
        gen_cases.resolve(case, case.synthesize())


def test_variant_comparison_rejects_a_changed_record():
    case = gen_cases.basic(4, 11)
    words = case.synthesize()
    reference, _ = gen_cases.resolve(case, words)
    _, other = gen_cases.run_case(4, words, case.actions)
    gen_cases.compare_runs(case.actions, reference, other, "same")
    record = other.records[3]
    other.records[3] = type(record)(**{**record.__dict__, "peak_index": record.peak_index ^ 1})
    with pytest.raises(gen_cases.AmbiguousTiming):
        gen_cases.compare_runs(case.actions, reference, other, "changed")


def test_generated_files(tmp_path):
    gen_cases.generate("reassign", 4, 1, tmp_path, verbose=False)
    folder = tmp_path / "reassign"
    for name in ("samples.hex", "host.txt", "expect.txt", "case.txt"):
        lines = (folder / name).read_text().splitlines()
        assert lines[0].startswith("# generated by model/gen_cases.py")
    samples = (folder / "samples.hex").read_text().splitlines()[1:]
    assert all(len(line) == 4 and int(line, 16) >> 13 == 0 for line in samples)
    settings = dict(line.split() for line in (folder / "case.txt").read_text().splitlines()[1:])
    assert int(settings["samples"]) == len(samples) and settings["n_lanes"] == "4"
    times = [int(line.split()[0]) for line in (folder / "host.txt").read_text().splitlines()[1:]]
    assert times == sorted(times)
    records = (folder / "expect.txt").read_text().splitlines()[1:]
    assert len(records) == int(settings["records"])
    assert any(int(line.split()[2], 16) >> 19 & 1 for line in records)


def test_sample_path_reset_aborts_bursts():
    chip = make_chip()
    actions = host_track(6, 4000) + [HostAction(0, "W", CTRL, 2)]
    actions += [HostAction(4500, "W", CTRL, 3), HostAction(4500, "R", STATUS),
                HostAction(4500, "R", MISSED), HostAction(6000, "W", CTRL, 2),
                HostAction(16000, "END")]
    result = chip.run(actions)
    reads = [result.reads[index][0] for index in sorted(result.reads)]
    held = result.effects[len(actions) - 2] - result.effects[len(actions) - 5]
    assert reads[0] == 1 << 8
    assert result.bursts[0].aborted and result.bursts[0].record is None

    # The aborted burst counts once, and its start, now in the past, once more
    assert reads[1] == 2 and result.misses[0].next == 4000
    assert result.bursts[1].start == 4000 + 4096
    assert chip.sample_time() == result.finish - held
    assert chip.read(0x10)[0] == chip.sample_time()
    assert len(result.records) == 2 and chip.status_pins() == (1, 0)


def test_interrupt_pin_follows_enabled_bits():
    chip = make_chip()
    assert chip.irq() == 0
    chip.write(0x04, 0x01)
    assert chip.irq() == 1
    chip.write(0x05, 1)
    assert chip.irq() == 0
    chip.queue_record(sample_record(0))
    assert chip.irq() == 1 and chip.status_pins() == (0, 1)


# Sparse samples, the sample time base and the long cases
def test_sparse_samples_read_back(tmp_path):
    path = tmp_path / "samples.hex"
    path.write_text("# sparse\n@00000010\n1041\n0fff\n@00000100\n1002\n0003\n")
    stream = read_samples(path)
    assert stream.span == 0x102
    sample_i, sample_q = stream.window(0x0F, 4)
    assert sample_i == [0, 1, -1, 0] and sample_q == [0, 1, -1, 0]
    sample_i, sample_q = stream.window(0xFF, 4)
    assert sample_i == [0, 0, 0, 0] and sample_q == [0, 2, 3, 0]
    assert [stream.overrange_count(time) for time in (0, 0x11, 0x12, 0x100, 0x101, 0x200)] == \
        [0, 1, 1, 1, 2, 2]

    # A dense file reads as one segment from sample 0
    dense = read_samples(CASES_DIR / "basic" / "samples.hex")
    words = [int(line, 16) for line in
             (CASES_DIR / "basic" / "samples.hex").read_text().splitlines()[1:]]
    assert dense.span == len(words)
    assert dense.window(5000, 300) == SampleStream(words).window(5000, 300)

    path.write_text("@00000010\n0001\n@00000008\n0001\n")
    with pytest.raises(ValueError):
        read_samples(path)


def test_sample_time_base_wraps():
    base = (1 << 32) - 3000
    chip = Chip(2, SampleStream([0] * 20_000), Timing(), time_base=base)
    for address, value in ((0x08, 1024), (0x09, 512), (0x0A, 0x00)):
        chip.write(address, value)
    actions = host_track(9, (base + 2500) & MASK32, interval=4096, last=(base - 5000) & MASK32)
    actions += [HostAction(0, "W", CTRL, 2), HostAction(200, "R", 0x10),
                HostAction(9000, "R", 0x10), HostAction(12000, "END")]
    result = chip.run(actions)
    reads = [result.reads[index][0] for index in sorted(result.reads)]
    assert reads[0] >> 16 == 0xFFFF and reads[1] < 10000
    starts = [burst.start for burst in result.bursts]
    assert starts[:2] == [base + 2500, base + 2500 + 4096]
    assert starts[0] < 1 << 32 < starts[0] + 1024
    assert chip.table[9].last == max(burst.end for burst in result.bursts if burst.record) & MASK32
    offsets = [record.start_offset for record in result.records][:2]
    assert offsets == [start & MASK32 for start in starts[:2]]


def test_long_cases_regenerate_exactly(tmp_path):
    for name in ("gaps", "wrap"):
        gen_cases.generate(name, 3, 1, tmp_path, verbose=False)
        for file in ("samples.hex", "host.txt", "expect.txt", "case.txt", "truth.txt"):
            made = (tmp_path / name / file).read_bytes()
            assert made == (CASES_DIR / name / file).read_bytes(), \
                f"{name}/{file} differs from the committed case"
        assert read_samples(tmp_path / name / "samples.hex").span == \
            int(dict(line.split() for line in
                     (tmp_path / name / "case.txt").read_text().splitlines()[1:])["samples"])


def time_offset_wraps(update):
    # The history time offset taken modulo 2^14 with no saturation, as if the clip were lost
    def faulty(state, history, f_end, p_end, start, end, sync_ok):
        span = ((end - state.last) & MASK32) % (1 << 27)
        moved = TrackState(**{**state.__dict__, "last": (end - span) & MASK32})
        return update(moved, history, f_end, p_end, start, end, sync_ok)
    return faulty


def test_generator_rejects_a_gap_prediction_off_the_carrier(monkeypatch):
    import elbe_trk_model
    faulty = time_offset_wraps(elbe_trk_model.update_track)
    monkeypatch.setattr(elbe_trk_model, "update_track", faulty)
    with pytest.raises(AssertionError, match="from the carrier"):
        gen_cases.generate("gaps", 3, 1, None, verbose=False)


def test_generator_rejects_a_burst_without_its_sync_word():
    case = gen_cases.wrap(3, 1000 + gen_cases.CASE_SEEDS["wrap"])
    segments = case.synthesize_segments()
    result, _ = gen_cases.resolve(case, segments, SampleStream(segments=segments))
    gen_cases.check_bursts(case, result, gen_cases.GAPS_LIMIT_HZ)
    burst = next(burst for burst in result.bursts if burst.record is not None)
    burst.record = Record(**{**burst.record.__dict__, "sync_ok": 0})
    with pytest.raises(AssertionError, match="sync word"):
        gen_cases.check_bursts(case, result, gen_cases.GAPS_LIMIT_HZ)
