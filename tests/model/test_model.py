"""Reference model tests"""

import cmath
import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import maloja_model as model  # noqa: E402


# CRC and packets

def test_crc_check_value():
    assert model.crc16_bytes(b"123456789") == 0xAEE7


def test_crc_over_words_is_big_endian_bytes():
    generator = random.Random(1)
    for _ in range(50):
        words = [generator.getrandbits(32) for _ in range(generator.randint(1, 33))]
        data = b"".join(word.to_bytes(4, "big") for word in words)
        assert model.crc16_words(words) == model.crc16_bytes(data)


def test_write_packet_layout():
    words = model.write_packet(model.REG_SLOT_PERIOD, [4608, 42949673])
    assert words[0] == 0x10200003
    assert words[1:3] == [4608, 42949673]
    assert words[3] == model.crc16_words(words[:3])
    assert words[3] >> 16 == 0


def test_read_packet_and_response():
    words = model.read_packet(model.REG_WORD, 12)
    assert words[0] == 0x20C00030
    assert len(words) == 2
    response = model.response_word(4, 12, 0x1400)
    assert model.decode_response(response) == (4, 12, 0x1400)


# Sine table

def test_quarter_table_ends():
    assert model.QUARTER_TABLE[0] == 101
    assert model.QUARTER_TABLE[255] == 32767
    assert all(a < b for a, b in zip(model.QUARTER_TABLE, model.QUARTER_TABLE[1:]))


def test_sine_table_symmetry():
    for k in range(1024):
        theta = k << 22
        sine, cosine = model.sine_cosine(theta)
        half_sine, half_cosine = model.sine_cosine(((k + 512) % 1024) << 22)
        assert (half_sine, half_cosine) == (-sine, -cosine)
        mirror_sine, mirror_cosine = model.sine_cosine((1023 - k) << 22)
        assert (mirror_sine, mirror_cosine) == (-sine, cosine)
        quarter_sine, _ = model.sine_cosine(((k + 256) % 1024) << 22)
        assert quarter_sine == cosine


def test_sine_table_accuracy():
    for k in range(1024):
        sine, cosine = model.sine_cosine((k << 22) | 0x3FFFFF)
        angle = 2 * math.pi * (k + 0.5) / 1024
        assert abs(sine - 32767 * math.sin(angle)) <= 0.5
        assert abs(cosine - 32767 * math.cos(angle)) <= 0.5


# Farrow interpolator

def test_farrow_mu_zero_returns_two_samples_back():
    generator = random.Random(2)
    farrow = model.FarrowStream()
    inputs = [(generator.randint(-16384, 16383), generator.randint(-16384, 16383)) for _ in range(200)]
    outputs = [farrow.step(model.pack_sample(*sample), 0) for sample in inputs]
    for n in range(2, len(inputs)):
        assert model.unpack_sample(outputs[n]) == inputs[n - 2]


def test_farrow_mu_zero_above_half_scale():
    # The output scale 6 * 10923 / 65536 is 1 + 2^-15, so mu = 0 adds one LSB from half scale up
    assert model.FarrowStream.interpolate(0, 16383, 0, 0, 0) == 16383
    assert model.FarrowStream.interpolate(0, 16384, 0, 0, 0) == 16385
    assert model.FarrowStream.interpolate(0, -16385, 0, 0, 0) == -16386
    assert model.FarrowStream.interpolate(0, 32767, 0, 0, 0) == 32767
    assert model.FarrowStream.interpolate(0, -32768, 0, 0, 0) == -32768


def test_farrow_delays_a_ramp_by_two_minus_mu():
    for mu in (0x0000, 0x4000, 0x8000, 0xC000, 0xFFFF):
        farrow = model.FarrowStream()
        outputs = [farrow.step(model.pack_sample(100 * n - 5000, 0), mu) for n in range(20)]
        for n in range(4, 20):
            expected = 100 * (n - 2 + mu / 65536) - 5000
            assert abs(model.unpack_sample(outputs[n])[0] - expected) <= 1


def test_farrow_cubic_is_exact_at_mu_half():
    # Cubic Lagrange reproduces a cubic through the four points
    def cubic(t):
        return 2 * t ** 3 - 30 * t ** 2 + 100 * t - 400

    farrow = model.FarrowStream()
    points = [cubic(n) for n in range(4)]
    for value in points:
        output = farrow.step(model.pack_sample(value, 0), 0x8000)
    assert abs(model.unpack_sample(output)[0] - cubic(1.5)) <= 1


def test_farrow_saturates():
    farrow = model.FarrowStream()
    for value in (-32768, 32767, 32767, -32768):
        output = farrow.step(model.pack_sample(value, -value - 1), 0x8000)
    assert model.unpack_sample(output) == (32767, -32768)


# Phase accumulator and rotator

def test_phase_accumulator_load_and_rate():
    accumulator = model.PhaseAccumulator()
    frequency = 0x01000000
    rate = 3
    adj = model.unsigned(-2 * frequency, 32)
    step = model.unsigned(frequency + adj, 32)
    accumulator.phase[1] = 0x10000000
    thetas = [accumulator.step(1, n == 0, adj, step, frequency, rate) for n in range(6)]
    assert thetas[0] == model.unsigned(0x10000000 + adj, 32)
    increment = (frequency << 16) + rate
    theta = thetas[0]
    for n in range(1, 6):
        theta = model.unsigned(theta + (increment >> 16), 32)
        assert thetas[n] == theta
        increment += rate
    assert accumulator.phase[0] == 0 and accumulator.frequency[0] == 0


def test_phase_accumulator_wraps():
    accumulator = model.PhaseAccumulator()
    accumulator.step(0, True, 0, 0xFFFFFFFF, 0xFFFFFFFF, -1)
    assert accumulator.phase[0] == 0xFFFFFFFF
    assert accumulator.frequency[0] == 0xFFFFFFFEFFFF


def test_rotation_by_quarter_turn():
    sine, cosine = model.sine_cosine(0x40000000)
    assert (sine, cosine) == (32767, -101)
    rotated = model.unpack_sample(model.rotate(model.pack_sample(10000, 0), cosine, sine))
    assert abs(rotated[0]) <= 40 and abs(rotated[1] - 10000) <= 1
    back = model.unpack_sample(model.derotate(model.pack_sample(*rotated), cosine, sine))
    assert abs(back[0] - 10000) <= 2 and abs(back[1]) <= 62


def test_rotator_equations():
    generator = random.Random(3)
    for _ in range(500):
        x_i, x_q = generator.randint(-32768, 32767), generator.randint(-32768, 32767)
        sine, cosine = model.sine_cosine(generator.getrandbits(32))
        rotated = model.unpack_sample(model.rotate(model.pack_sample(x_i, x_q), cosine, sine))
        exact = complex(x_i, x_q) * complex(cosine, sine) / 32768
        assert abs(rotated[0] - max(-32768, min(32767, exact.real))) <= 1
        assert abs(rotated[1] - max(-32768, min(32767, exact.imag))) <= 1


def test_rotator_saturates():
    sine, cosine = model.sine_cosine(0x20000000)
    rotated = model.unpack_sample(model.rotate(model.pack_sample(32767, 32767), cosine, sine))
    assert rotated[1] == 32767


# Uplink word latch

def make_word(whole, fraction=0, frequency=0, rate=0):
    return model.CorrectionWord((whole << 16) | fraction, frequency, rate)


def test_word_latch_and_adjustment():
    corrector = model.UplinkCorrector()
    carrier = corrector.carriers[0]
    corrector.push_words(make_word(5, 0x1234, 1000), make_word(-3, 0, 2000))
    corrector.beat(0, True, 0)
    assert carrier.word == make_word(5, 0x1234, 1000)
    assert carrier.fresh
    assert carrier.adj == model.unsigned(-5 * 1000, 32)
    assert carrier.step == model.unsigned(1000 - 5 * 1000, 32)
    corrector.beat(1, True, 0)
    assert carrier.word == make_word(5, 0x1234, 1000)
    corrector.beat(2, True, 0)
    corrector.beat(3, True, 0)
    assert corrector.carriers[1].adj == model.unsigned(3 * 2000, 32)

    # Take the next word with a change of two samples
    corrector.push_words(make_word(7, 0, 1000), make_word(-3, 0, 2000))
    for stream in range(4):
        corrector.beat(stream, True, 0)
    assert carrier.word == make_word(7, 0, 1000)
    assert carrier.adj == model.unsigned(-2 * 1000, 32)
    assert corrector.carriers[1].adj == 0
    assert not corrector.events

    # Keep the word when the queue is empty
    for stream in range(4):
        corrector.beat(stream, True, 0)
    assert not carrier.fresh
    assert corrector.events == {model.STATUS_UL_LATE_A, model.STATUS_UL_LATE_B}
    assert carrier.word == make_word(7, 0, 1000)


def test_second_tuser_of_one_stream_takes_next_word():
    corrector = model.UplinkCorrector()
    carrier = corrector.carriers[0]
    corrector.push_words(make_word(1), make_word(0))
    corrector.beat(0, True, 0)
    corrector.beat(1, False, 0)
    corrector.beat(2, True, 0)
    corrector.beat(3, True, 0)
    assert carrier.word == make_word(1)
    corrector.push_words(make_word(2), make_word(0))
    corrector.beat(0, True, 0)
    assert carrier.word == make_word(2)
    assert carrier.fresh


def test_newest_word_replaces_waiting_word():
    corrector = model.UplinkCorrector()
    carrier = corrector.carriers[0]

    # Three strobes pass without a slot start, as in an uplink pause
    for whole in (1, 2, 3):
        corrector.push_words(make_word(whole), make_word(-whole))
    for stream in range(4):
        corrector.beat(stream, True, 0)
    assert carrier.word == make_word(3)
    assert corrector.carriers[1].word == make_word(-3)
    assert carrier.fresh and not corrector.events

    # One word per slot afterwards keeps the slot starts on the newest strobe
    for whole in (4, 5):
        corrector.push_words(make_word(whole), make_word(-whole))
        for stream in range(4):
            corrector.beat(stream, True, 0)
        assert carrier.word == make_word(whole)

    # A second slot start without a new word finds none waiting
    for stream in range(4):
        corrector.beat(stream, True, 0)
    assert carrier.word == make_word(5) and not carrier.fresh
    assert corrector.events == {model.STATUS_UL_LATE_A, model.STATUS_UL_LATE_B}


def test_interleave_and_range_events():
    corrector = model.UplinkCorrector()
    corrector.push_words(make_word(100), make_word(0))
    corrector.beat(0, True, 0)
    assert model.STATUS_ADV_RANGE in corrector.events
    assert model.STATUS_INTERLEAVE not in corrector.events
    corrector.beat(2, True, 0)
    assert model.STATUS_INTERLEAVE in corrector.events


def test_integer_advance_clamp():
    assert model.integer_advance(70 << 16) == (64, True)
    assert model.integer_advance(model.unsigned(-65 << 16, 32)) == (-64, True)
    assert model.integer_advance(model.unsigned((-3 << 16) | 0x8000, 32)) == (-3, False)


# RF uplink reader

def fill_reader(reader, slots):
    """Write ramps into all four FIFOs, one slot per (length, advance) pair."""
    value = 0
    for length, whole in slots:
        for word in range(length):
            for stream in range(4):
                first_sample = model.pack_sample(value, stream)
                second_sample = model.pack_sample(value + 1, stream)
                reader.write(stream, model.pack_pair(first_sample, second_sample), word == 0, whole)
            value += 2


def drain(reader):
    outputs = []
    while True:
        samples = reader.cycle()
        if samples is None:
            return outputs
        outputs.append(samples)


def test_rf_reader_skip_and_zero_gap():
    reader = model.RfUplinkReader()
    fill_reader(reader, [(50, 0), (50, 3), (50, -2), (50, -2)])
    outputs = drain(reader)
    values = [model.unpack_sample(samples[0])[0] for samples in outputs]
    assert values[:100] == list(range(100))
    assert values[100:197] == list(range(103, 200))
    assert values[197:202] == [0] * 5
    assert values[202:402] == list(range(200, 400))
    assert len(values) == 402
    assert reader.offset == [-2, -2]
    assert model.STATUS_UL_UNDERRUN in reader.events
    assert model.STATUS_ADV_CLAMP not in reader.events


def test_rf_reader_waits_for_forty_words():
    reader = model.RfUplinkReader()
    fill_reader(reader, [(39, 0)])
    assert reader.cycle() is None
    fill_reader(reader, [(1, 0)])
    assert reader.cycle() is not None


def test_rf_reader_clamps_skip_at_write_pointer():
    reader = model.RfUplinkReader()
    fill_reader(reader, [(40, 0), (20, 64)])
    outputs = drain(reader)
    assert len(outputs) == 81
    assert model.unpack_sample(outputs[-1][0])[0] == 119
    assert model.STATUS_ADV_CLAMP in reader.events
    assert reader.offset[0] == 39


def phase_steps(outputs, stream):
    angles = [cmath.phase(complex(*model.unpack_sample(samples[stream]))) for samples in outputs]
    return [(b - a) % (2 * math.pi) for a, b in zip(angles, angles[1:])]


def test_phase_continuous_across_advance_change():
    frequency = 0x02000000
    step = 2 * math.pi * frequency / 2 ** 32
    corrector = model.UplinkCorrector()
    reader = model.RfUplinkReader()
    length = 60
    for whole in (2, 6, 1):
        corrector.push_words(make_word(whole, 0, frequency), make_word(0, 0, frequency))
        for word in range(length):
            for stream in range(4):
                data = model.pack_pair(model.pack_sample(8000, 0), model.pack_sample(8000, 0))
                output, used = corrector.beat(stream, word == 0, data)
                reader.write(stream, output, word == 0, used)
    outputs = drain(reader)
    live = [samples for samples in outputs if samples[0] != 0]
    zeros = len(outputs) - len(live)
    assert zeros == 5

    # Expect one step of a sample everywhere, and six across the five zeros
    steps = phase_steps(live[3:], 0)
    across_gap = [difference for difference in steps if abs(difference - 6 * step) < 0.01]
    assert len(across_gap) == 1
    assert all(abs(difference - step) < 0.01 for difference in steps if difference not in across_gap)


# Downlink tracker

def sync_codes():
    generator = random.Random(4)
    return [generator.getrandbits(2) for _ in range(model.CORR_TAPS)]


def test_round8():
    assert model.round8(127) == 0
    assert model.round8(128) == 1
    assert model.round8(-129) == -1
    assert model.round8(32767) == 127
    assert model.round8(-32768) == -128


def test_tap_registers_round_trip():
    codes = sync_codes()
    assert model.taps_from_registers(model.taps_to_registers(codes)) == codes


def test_correlator_peak_on_sync_sequence():
    codes = sync_codes()
    stream = model.TrackerStream(codes)
    amplitude = 40 * 256
    samples = [model.pack_sample(0, 0)] * 10
    samples += [model.pack_sample(amplitude * model.tap_value(code)[0], amplitude * model.tap_value(code)[1])
                for code in codes]
    samples += [model.pack_sample(0, 0)] * 10
    stream.sample(samples[0], True)
    for sample in samples[1:]:
        stream.sample(sample, False)
    peak = stream.close()
    assert peak["index"] == 10 + model.CORR_TAPS - 1
    assert peak["m"] == 2 * 40 * model.CORR_TAPS
    assert peak["c1"] == (2 * 40 * model.CORR_TAPS // 2, 0)
    assert peak["c2"] == (2 * 40 * model.CORR_TAPS // 2, 0)


def test_residuals_sign_with_frequency_offset():
    codes = sync_codes()
    tracker = model.DownlinkTracker(codes)
    rotation = 0.02
    amplitude = 60 * 256
    for stream in (0, 1):
        beats = []
        signal = [complex(0, 0)] * 12
        signal += [complex(*model.tap_value(code)) * cmath.exp(1j * rotation * k) for k, code in enumerate(codes)]
        signal += [complex(0, 0)] * 12
        for n in range(0, len(signal), 2):
            pair = [model.pack_sample(round(amplitude * s.real), round(amplitude * s.imag)) for s in signal[n:n + 2]]
            beats.append(model.pack_pair(*pair))
        for index, data in enumerate(beats):
            tracker.beat(stream, index == 0, data)
    for stream in (0, 1):
        tracker.beat(stream, True, 0)
    error_t, error_f = tracker.residuals[0]
    assert error_f > 0
    assert abs(error_t) < tracker.peaks[0]["m"]


def noise_beats(generator, count):
    beats = []
    for _ in range(count):
        pair = [model.pack_sample(generator.randint(-12000, 12000), generator.randint(-12000, 12000))
                for _ in range(2)]
        beats.append(model.pack_pair(*pair))
    return beats


def track_slots(slots, codes, lost=None):
    """Residuals of carrier A after each slot; `lost` is the (slot, stream) whose tuser beat is cut."""
    tracker = model.DownlinkTracker(codes)
    seen = []
    for slot, windows in enumerate(slots):
        tracker.strobe()
        for stream in (0, 1):
            for index, data in enumerate(windows[stream]):
                tracker.beat(stream, index == 0 and (slot, stream) != lost, data)
        seen.append(tracker.residuals[0])
    return seen


def test_residuals_pair_windows_of_one_strobe():
    codes = sync_codes()
    generator = random.Random(11)
    slots = [[noise_beats(generator, 40), noise_beats(generator, 40)] for _ in range(7)]
    clean = track_slots(slots, codes)
    cut = track_slots(slots, codes, lost=(2, 0))
    for slot, (got, want) in enumerate(zip(cut, clean)):
        print("slot %d residuals %s, without the cut %s" % (slot, got, want))
    assert len(set(clean[1:])) == len(clean) - 1

    # The slot of the cut keeps the residuals before it, the next one is spoiled, and later ones pair
    # the two windows of one slot
    assert cut[:2] == clean[:2]
    assert cut[2] == clean[1]
    assert cut[3] != clean[3]
    assert cut[4:] == clean[4:]


# Orbit propagator

def leo_case(cross_track=5.0, along_track=-5.0, tau=2.0):
    geometry = model.CircularPass(46.4, 9.7, 30.0, cross_track, along_track, tau)
    epoch = 3600 * 65536
    words = geometry.coefficients() + [epoch, 0, 0, 0]
    fix = geometry.receiver() + [epoch + round(tau * 65536)]
    ephemeris = [[0] * 16 for _ in range(32)]
    ephemeris[0] = words
    registers = dict(model.RESET_VALUES)
    registers[model.REG_CONTROL] = 0
    return geometry, ephemeris, fix, registers


def test_isqrt_is_exact():
    generator = random.Random(5)
    for _ in range(2000):
        value = generator.getrandbits(generator.randint(1, 96))
        root = model.isqrt(value)
        assert root * root <= value < (root + 1) * (root + 1)
    for root in (1, 2 ** 20, 2 ** 31 - 1, 2 ** 32 - 1):
        assert model.isqrt(root * root) == root
        assert model.isqrt(root * root - 1) == root - 1


def test_reciprocal():
    assert model.reciprocal(0) == 2 ** 48 - 1
    assert model.reciprocal(1) == 2 ** 48
    assert model.reciprocal(3) == 2 ** 48 // 3


def test_leo_advance_and_doppler_match_double_precision():
    geometry, ephemeris, fix, registers = leo_case()
    propagator = model.OrbitPropagator()
    words = propagator.strobe(registers, ephemeris, fix)
    distance, range_rate, elevation = geometry.look(2.0, fix)
    print("elevation %.2f deg, range %.3f km, range rate %.3f m/s" % (elevation, distance / 1000, range_rate))

    advance = model.advance_from_range(distance)
    frequency = model.frequency_from_range_rate(range_rate, 1980e6)
    print("TA %d, double %.1f" % (propagator.advance, advance))
    print("frequency UL A %d, double %.1f" % (words[0].frequency, frequency))
    assert propagator.advance == pytest.approx(advance, rel=1e-3)
    assert words[0].frequency == pytest.approx(frequency, rel=1e-3)
    assert propagator.range_rate / 64 == pytest.approx(range_rate, rel=1e-3)
    for index, carrier_hz in enumerate((1990e6, 2170e6, 2180e6)):
        expected = model.frequency_from_range_rate(range_rate, carrier_hz) * (-1 if index else 1)
        assert words[index + 1].frequency == pytest.approx(expected, rel=1e-3)


def test_rate_follows_doppler_change():
    geometry, ephemeris, fix, registers = leo_case(0.0, 0.0, 0.0)
    registers[model.REG_SLOT_TIME_LO] = 42949673
    registers[model.REG_K_RATE] = 1748
    propagator = model.OrbitPropagator()
    words = propagator.strobe(registers, ephemeris, fix)
    _, rate_now, _ = geometry.look(0.0, fix)
    _, rate_later, _ = geometry.look(0.01, fix)
    change = model.frequency_from_range_rate(rate_later - rate_now, 1980e6)
    assert words[0].rate == pytest.approx(change * 2 ** 16 / 2457600, abs=1.5)


def test_time_advances_by_slot_time():
    _, ephemeris, fix, registers = leo_case()
    propagator = model.OrbitPropagator()
    propagator.strobe(registers, ephemeris, fix)
    first = propagator.advance
    propagator.strobe(registers, ephemeris)
    assert propagator.time_next == (fix[3] << 16) + 2 * 4294967
    assert propagator.advance < first


def test_manual_strobe_advances_time():
    _, ephemeris, fix, registers = leo_case()
    registers[model.REG_SLOT_TIME_LO] = 1 << 26
    manual = {**registers, model.REG_CONTROL: model.CONTROL_MANUAL}
    propagator = model.OrbitPropagator()
    propagator.strobe(registers, ephemeris, fix)
    propagator.strobe(manual, ephemeris)
    propagator.strobe(manual, ephemeris)
    assert propagator.time_next == (fix[3] << 16) + 3 * (1 << 26)
    words = propagator.strobe(registers, ephemeris)

    # Slot times of 2^26 are 1024 units of the fix time word
    reference = model.OrbitPropagator()
    expected = reference.strobe(registers, ephemeris, fix[:3] + [fix[3] + 3 * 1024])
    assert words == expected
    assert propagator.advance == reference.advance
    stalled = model.OrbitPropagator()
    stalled.strobe(registers, ephemeris, fix[:3] + [fix[3] + 1024])
    assert stalled.advance != propagator.advance

    # A fix taken at a manual strobe counts from that strobe
    propagator.strobe(manual, ephemeris, fix)
    words = propagator.strobe(registers, ephemeris)
    assert words == model.OrbitPropagator().strobe(registers, ephemeris, fix[:3] + [fix[3] + 1024])


def test_negative_tau():
    geometry, ephemeris, fix, registers = leo_case(3.0, -10.0, -20.0)
    propagator = model.OrbitPropagator()
    propagator.strobe(registers, ephemeris, fix)
    assert propagator.last[0]["tau"] == -20 * 65536
    distance, _, _ = geometry.look(-20.0, fix)
    assert propagator.advance == pytest.approx(model.advance_from_range(distance), rel=1e-6)


def test_words_use_base_advance_and_saturate():
    _, ephemeris, fix, registers = leo_case()
    registers[model.REG_BASE_ADVANCE] = 0
    propagator = model.OrbitPropagator()
    words = propagator.strobe(registers, ephemeris, fix)
    assert words[0].advance == 2 ** 31 - 1
    registers[model.REG_BASE_ADVANCE] = (propagator.advance >> 16) - 4
    propagator = model.OrbitPropagator()
    words = propagator.strobe(registers, ephemeris, fix)
    assert words[0].advance >> 16 == 4
    assert words[2].advance == words[0].advance
    readback = propagator.readback()
    assert readback[model.REG_ADV_REPORT] == propagator.advance >> 16
    assert readback[model.REG_ADV_FRACTION] == propagator.advance & 0xFFFF


def test_loops_trim_words():
    _, ephemeris, fix, registers = leo_case()
    registers[model.REG_BASE_ADVANCE] = 0
    registers[model.REG_CONTROL] = model.CONTROL_LOOPS
    registers[model.REG_LOOP_GAIN] = 2 | 4 << 5 | 1 << 10 | 3 << 15
    propagator = model.OrbitPropagator()
    plain = model.OrbitPropagator().strobe({**registers, model.REG_CONTROL: 0}, ephemeris, fix)
    words = propagator.strobe(registers, ephemeris, fix, residuals=((10, -5), None))
    assert propagator.integrator_t == [-160, 0]
    assert propagator.trim_t == [-200, 0]
    assert propagator.integrator_f == [40, 0]
    assert propagator.trim_f == [50, 0]
    assert words[1].frequency == plain[1].frequency
    assert words[2].frequency == plain[2].frequency + 50
    assert words[2].advance == plain[2].advance

    # Without new residuals the trims hold
    propagator.strobe(registers, ephemeris)
    assert propagator.trim_t == [-200, 0]

    # Clearing LOOPS zeroes the integrators
    propagator.strobe({**registers, model.REG_CONTROL: 0}, ephemeris)
    assert propagator.integrator_t == [0, 0] and propagator.trim_f == [0, 0]


def hold_case():
    _, ephemeris, fix, registers = leo_case()
    propagator = model.OrbitPropagator()
    propagator.strobe(registers, ephemeris, fix)
    registers[model.REG_BASE_ADVANCE] = (propagator.advance >> 16) - 4
    registers[model.REG_LOOP_GAIN] = 2 | 4 << 5 | 1 << 10 | 3 << 15
    return ephemeris, fix, registers


def slot_residuals(slot):
    """Residuals measured in one slot, different for every slot and carrier."""
    return ((17 * slot - 40, 300 - 23 * slot), (5 - 11 * slot, 7 * slot + 3))


def run_slots(propagator, registers, ephemeris, fix, controls):
    """Strobe k takes the CONTROL value controls[k] and brings the residuals of slot k - 2."""
    trims = []
    for strobe, control in enumerate(controls):
        residuals = slot_residuals(strobe - 2) if strobe >= 2 else (None, None)
        propagator.strobe({**registers, model.REG_CONTROL: control}, ephemeris, fix, residuals)
        trims.append((list(propagator.trim_t), list(propagator.trim_f)))
    return trims


def test_control_hold_reads_back():
    assert model.RESET_VALUES[model.REG_CONTROL] & model.CONTROL_HOLD == 0
    assert model.register_readback(model.REG_CONTROL, model.CONTROL_HOLD) == 4
    assert model.register_readback(model.REG_CONTROL, 0xFFFFFFFF) == 7
    assert model.register_readback(model.REG_CONTROL, 0xFFFFFFF8) == 0
    assert model.register_readback(model.REG_CONTROL, 0x0000000E) == 6


def test_narrow_registers_read_zero_above_their_field():
    widths = {
        model.REG_CONTROL: 3,
        model.REG_SLOT_PERIOD: 21,
        model.REG_SLOT_TIME_HI: 16,
        model.REG_BASE_ADVANCE: 28,
        model.REG_EPH_SELECT: 5,
        model.REG_LOOP_GAIN: 20,
    }
    for address, width in widths.items():
        print("register 0x%02x keeps %d bits" % (address, width))
        assert model.register_readback(address, 0xFFFFFFFF) == (1 << width) - 1
    assert model.register_readback(model.REG_K_RATE, 0xFFFFFFFF) == 0xFFFFFFFF


def test_hold_drops_residuals_of_held_strobes():
    ephemeris, fix, registers = hold_case()
    loops = model.CONTROL_LOOPS
    hold = model.CONTROL_LOOPS | model.CONTROL_HOLD

    # HOLD is written in slot 3 and cleared in slot 4, so only the snapshot of strobe 4 has it
    controls = [loops, loops, loops, loops, hold, loops, loops, loops, hold, hold, loops, loops, loops]
    held = run_slots(model.OrbitPropagator(), registers, ephemeris, fix, controls)

    # Strobes 4 and 5 drop slots 2 and 3, and strobes 8 to 10 drop slots 6 to 8
    applied = [False, False, True, True, False, False, True, True, False, False, False, True, True]
    reference = model.OrbitPropagator()
    expected = []
    for strobe, use in enumerate(applied):
        residuals = slot_residuals(strobe - 2) if use else (None, None)
        reference.strobe({**registers, model.REG_CONTROL: loops}, ephemeris, fix, residuals)
        expected.append((list(reference.trim_t), list(reference.trim_f)))
    for strobe, (got, want) in enumerate(zip(held, expected)):
        print("strobe %d control %d trims %s" % (strobe, controls[strobe], got))
        assert got == want, "strobe %d" % strobe

    # Slot 3, in which HOLD was written, is dropped at strobe 5 although HOLD is clear there
    assert held[5] == held[3]

    # Slot 4 begins with HOLD set but ends with it clear, so strobe 6 uses it
    assert held[6] != held[5]


def test_hold_words_use_held_trims():
    ephemeris, fix, registers = hold_case()
    plain = model.OrbitPropagator().strobe(registers, ephemeris, fix)
    propagator = model.OrbitPropagator()
    controls = [model.CONTROL_LOOPS] * 4 + [model.CONTROL_LOOPS | model.CONTROL_HOLD]
    run_slots(propagator, registers, ephemeris, fix, controls)
    trim_t, trim_f = list(propagator.trim_t), list(propagator.trim_f)
    assert trim_t != [0, 0] and trim_f != [0, 0]
    held_registers = {**registers, model.REG_CONTROL: model.CONTROL_LOOPS}
    words = propagator.strobe(held_registers, ephemeris, fix, slot_residuals(3))
    assert (propagator.trim_t, propagator.trim_f) == (trim_t, trim_f)
    for w in range(4):
        carrier = w & 1
        advance_trim = trim_t[carrier] if w < 2 else 0
        assert words[w].advance == plain[w].advance + advance_trim
        assert words[w].frequency == plain[w].frequency + trim_f[carrier]


def test_loops_clear_zeroes_trims_whatever_hold():
    ephemeris, fix, registers = hold_case()
    loops = model.CONTROL_LOOPS
    hold = model.CONTROL_LOOPS | model.CONTROL_HOLD
    propagator = model.OrbitPropagator()
    trims = run_slots(propagator, registers, ephemeris, fix,
                      [loops, loops, loops, hold, model.CONTROL_HOLD, hold, loops, loops])
    assert trims[3] != ([0, 0], [0, 0])
    for strobe in (4, 5, 6):
        assert trims[strobe] == ([0, 0], [0, 0]), "strobe %d" % strobe
    assert trims[7] != ([0, 0], [0, 0])


def test_manual_strobe_leaves_trims():
    ephemeris, fix, registers = hold_case()
    loops = model.CONTROL_LOOPS
    manual = model.CONTROL_MANUAL
    propagator = model.OrbitPropagator()
    controls = [loops, loops, loops, loops, manual, manual | model.CONTROL_HOLD, loops, loops]
    trims = run_slots(propagator, registers, ephemeris, fix, controls)
    learned = trims[3]
    assert learned != ([0, 0], [0, 0])

    # LOOPS clear in manual mode does not zero, and HOLD of a manual strobe holds the next one
    assert trims[4] == learned and trims[5] == learned and trims[6] == learned

    reference = model.OrbitPropagator()
    run_slots(reference, registers, ephemeris, fix, [loops] * 4)
    reference.strobe({**registers, model.REG_CONTROL: loops}, ephemeris, fix, slot_residuals(5))
    assert trims[7] == (reference.trim_t, reference.trim_f)


def test_manual_mode():
    _, ephemeris, fix, registers = leo_case()
    registers[model.REG_CONTROL] = model.CONTROL_MANUAL
    for n in range(12):
        registers[model.REG_MANUAL + n] = n + 1
    propagator = model.OrbitPropagator()
    words = propagator.strobe(registers, ephemeris, fix)
    assert [word.fields() for word in words] == [(1, 2, 3), (4, 5, 6), (7, 8, 9), (10, 11, 12)]
    assert propagator.readback()[model.REG_WORD] == 0


def test_manual_strobe_keeps_word_readback():
    _, ephemeris, fix, registers = leo_case()
    registers[model.REG_CONTROL] = model.CONTROL_LOOPS
    registers[model.REG_LOOP_GAIN] = 2 | 4 << 5 | 1 << 10 | 3 << 15
    propagator = model.OrbitPropagator()
    computed = propagator.strobe(registers, ephemeris, fix, residuals=((10, -5), (-7, 3)))
    shown = {address: value for address, value in propagator.readback().items() if address >= model.REG_WORD}
    for n in range(12):
        registers[model.REG_MANUAL + n] = 0x100 + n
    manual = propagator.strobe({**registers, model.REG_CONTROL: model.CONTROL_MANUAL}, ephemeris)
    assert manual != computed
    readback = propagator.readback()
    for address, value in shown.items():
        assert readback[address] == value
    assert readback[model.REG_WORD + 1] == model.unsigned(computed[0].frequency, 32)


# GNSS framing

def test_gnss_framing():
    receiver = model.GnssReceiver()
    for count in (4, 3, 5, 1, 4):
        for n in range(count):
            receiver.word(0x100 * count + n, n == count - 1)
    assert receiver.fixes == [(0x400, 0x401, 0x402, 0x403)] * 2
    assert receiver.drops == 3


def test_gnss_reset_drops_partial_fix():
    receiver = model.GnssReceiver()
    receiver.word(1, False)
    receiver.word(2, False)
    receiver.reset()
    for n in range(4):
        receiver.word(n, n == 3)
    assert receiver.fixes == [(0, 1, 2, 3)]
    assert receiver.drops == 0


# Generated cases

def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        words += [int(token, 16) for token in text.split()]
    return words


@pytest.mark.parametrize("name", ["overhead", "low_elevation", "receding", "rewrite"])
def test_orbit_case_files_match_model(name):
    import gen_orbit_cases

    words = read_hex(ROOT / "tests" / "cases" / ("orbit_%s.hex" % name))
    count = words[0]
    writes = [(words[1 + 2 * n], words[2 + 2 * n]) for n in range(count)]
    position = 1 + 2 * count
    fix = words[position:position + 4]
    expected_count = words[position + 4]
    expected = [(words[position + 5 + 2 * n], words[position + 6 + 2 * n]) for n in range(expected_count)]
    assert len(words) == position + 5 + 2 * expected_count
    assert writes[-1] == (model.REG_CONTROL, 0)

    propagator = gen_orbit_cases.compute(writes, fix)
    assert gen_orbit_cases.expected_values(propagator) == expected
    whole = model.wrap(dict(expected)[model.REG_WORD], 32) >> 16
    assert -64 <= whole <= 64


@pytest.mark.parametrize("script", ["gen_orbit_cases", "gen_datapath_cases"])
def test_case_files_are_current(script, tmp_path, monkeypatch):
    generator = __import__(script)
    monkeypatch.setattr(generator, "OUTPUT", tmp_path)
    generator.main()
    for path in sorted(tmp_path.iterdir()):
        committed = ROOT / "tests" / "cases" / path.name
        assert committed.read_text() == path.read_text(), "%s is stale, rerun scripts/%s.py" % (path.name, script)
