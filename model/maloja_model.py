"""Maloja-PCE reference model"""

import math


# Register map
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_SLOT_PERIOD = 0x03
REG_SLOT_TIME_LO = 0x04
REG_SLOT_TIME_HI = 0x05
REG_K_RATE = 0x06
REG_BASE_ADVANCE = 0x07
REG_EPH_SELECT = 0x08
REG_LOOP_GAIN = 0x09
REG_K_F_UL_A = 0x0A
REG_K_F_UL_B = 0x0B
REG_K_F_DL_A = 0x0C
REG_K_F_DL_B = 0x0D
REG_CRC_ERRORS = 0x10
REG_FRAME_ERRORS = 0x11
REG_GNSS_DROPS = 0x12
REG_ADV_REPORT = 0x14
REG_ADV_FRACTION = 0x15
REG_RANGE_RATE = 0x16
REG_TRACK_A = 0x17
REG_TRACK_B = 0x18
REG_PEAK = 0x19
REG_MANUAL = 0x20
REG_WORD = 0x30
REG_GNSS = 0x40
REG_SYNC = 0x100
REG_EPHEMERIS = 0x1000

CONTROL_MANUAL = 1 << 0
CONTROL_LOOPS = 1 << 1
CONTROL_HOLD = 1 << 2

STATUS_UL_LATE_A = 0
STATUS_UL_LATE_B = 1
STATUS_DL_LATE = 2
STATUS_ADV_CLAMP = 3
STATUS_ADV_RANGE = 4
STATUS_DL_OVERFLOW = 5
STATUS_UL_UNDERRUN = 6
STATUS_INTERLEAVE = 7
STATUS_PROP_LATE = 8

RESET_VALUES = {
    REG_ID: 0x4D504345,
    REG_CONTROL: 0x00000001,
    REG_SLOT_PERIOD: 1105920,
    REG_SLOT_TIME_LO: 4294967,
    REG_SLOT_TIME_HI: 0,
    REG_K_RATE: 17476,
    REG_BASE_ADVANCE: 0,
    REG_EPH_SELECT: 0,
    REG_LOOP_GAIN: 0,
    REG_K_F_UL_A: 30257502,
    REG_K_F_UL_B: 30410318,
    REG_K_F_DL_A: -33161000 & 0xFFFFFFFF,
    REG_K_F_DL_B: -33313815 & 0xFFFFFFFF,
}

# Bits that the read-write registers keep; the bits above them read 0
FIELD_MASKS = {
    REG_CONTROL: 0x7,
    REG_SLOT_PERIOD: 0x1FFFFF,
    REG_SLOT_TIME_LO: 0xFFFFFFFF,
    REG_SLOT_TIME_HI: 0xFFFF,
    REG_K_RATE: 0xFFFFFFFF,
    REG_BASE_ADVANCE: 0x0FFFFFFF,
    REG_EPH_SELECT: 0x1F,
    REG_LOOP_GAIN: 0xFFFFF,
    REG_K_F_UL_A: 0xFFFFFFFF,
    REG_K_F_UL_B: 0xFFFFFFFF,
    REG_K_F_DL_A: 0xFFFFFFFF,
    REG_K_F_DL_B: 0xFFFFFFFF,
}


def register_readback(address, value):
    """What a read-write register returns after `value` was written to it."""
    return unsigned(value, 32) & FIELD_MASKS.get(address, 0xFFFFFFFF)


# Word order: uplink A, uplink B, downlink A, downlink B
WORD_NAMES = ("UL_A", "UL_B", "DL_A", "DL_B")
K_F_REGISTERS = (REG_K_F_UL_A, REG_K_F_UL_B, REG_K_F_DL_A, REG_K_F_DL_B)

CORR_TAPS = 16
TA_SCALE = 1719176
SAMPLE_RATE = 245.76e6
SPEED_OF_LIGHT = 299792458.0


# Integer helpers

def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    """Low `bits` bits as an unsigned number."""
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    """Clamp to the signed range of `bits` bits."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat8(value):
    """Clamp to -128..127."""
    return saturate(value, 8)


def sat16(value):
    """Clamp to -32768..32767."""
    return saturate(value, 16)


def sat32(value):
    """Clamp to the signed 32-bit range."""
    return saturate(value, 32)


def isqrt(value):
    """Floor of the square root of a non-negative integer."""
    return math.isqrt(value)


# Samples and words

def pack_sample(i, q):
    """32-bit sample word, I in [15:0] and Q in [31:16]."""
    return unsigned(q, 16) << 16 | unsigned(i, 16)


def unpack_sample(word):
    """Signed (I, Q) of a 32-bit sample word."""
    return wrap(word, 16), wrap(word >> 16, 16)


def pack_pair(first, second):
    """64-bit FIFO word or beat, the earlier sample in [31:0]."""
    return unsigned(second, 32) << 32 | unsigned(first, 32)


def unpack_pair(word):
    """(earlier, later) sample words of a 64-bit word."""
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF


def integer_advance(advance):
    """A = clamp(advance[31:16], -64, 64) in samples, and whether it was clamped."""
    whole = wrap(advance >> 16, 16)
    clamped = max(-64, min(64, whole))
    return clamped, clamped != whole


def carrier_of(stream):
    """Carrier index (0 for A, 1 for B) of a stream."""
    return stream >> 1


class CorrectionWord:
    """Advance (samples, 16.16), frequency (cycles x 2^32 per sample) and rate (x 2^16 per sample)."""

    def __init__(self, advance=0, frequency=0, rate=0):
        self.advance = wrap(advance, 32)
        self.frequency = wrap(frequency, 32)
        self.rate = wrap(rate, 32)

    def fields(self):
        """(advance, frequency, rate) as signed 32-bit values."""
        return (self.advance, self.frequency, self.rate)

    def __eq__(self, other):
        return isinstance(other, CorrectionWord) and self.fields() == other.fields()

    def __repr__(self):
        return "CorrectionWord(advance=%d, frequency=%d, rate=%d)" % self.fields()


# CRC and configuration packets

CRC_POLYNOMIAL = 0x8005
CRC_INITIAL = 0xFFFF


def crc16_bits(crc, value, width):
    """Shift `width` bits of `value` into the CRC, most significant bit first."""
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def crc16_bytes(data, crc=CRC_INITIAL):
    """CRC-16 (0x8005, init 0xFFFF, MSB first, no final XOR) over bytes."""
    for byte in data:
        crc = crc16_bits(crc, byte, 8)
    return crc


def crc16_words(words, crc=CRC_INITIAL):
    """The same CRC over 32-bit words, each most significant bit first."""
    for word in words:
        crc = crc16_bits(crc, unsigned(word, 32), 32)
    return crc


OPCODE_WRITE = 1
OPCODE_READ = 2


def packet_header(opcode, count, address):
    """Header word {opcode[3:0], count[7:0], address[19:0]}."""
    return (opcode & 0xF) << 28 | (count & 0xFF) << 20 | (address & 0xFFFFF)


def write_packet(address, values):
    """Words of a write packet (header, payload, CRC word); the last one carries cfg_last."""
    body = [packet_header(OPCODE_WRITE, len(values), address)]
    body += [unsigned(value, 32) for value in values]
    return body + [crc16_words(body)]


def read_packet(address, count):
    """Words of a read packet (header, CRC word)."""
    body = [packet_header(OPCODE_READ, count, address)]
    return body + [crc16_words(body)]


def decode_response(word):
    """(status, count, address) of a response word."""
    return (word >> 28) & 0xF, (word >> 20) & 0xFF, word & 0xFFFFF


def response_word(status, count, address):
    """Response word {status[3:0], count[7:0], address[19:0]}."""
    return (status & 0xF) << 28 | (count & 0xFF) << 20 | (address & 0xFFFFF)


def ephemeris_address(set_index, word, half):
    """Register address of one half of an ephemeris word."""
    return REG_EPHEMERIS + 32 * set_index + 2 * word + half


# Fractional delay

class FarrowStream:
    """Cubic Lagrange interpolator of one stream, I and Q, with its own history."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.history_i = [0, 0, 0]
        self.history_q = [0, 0, 0]

    @staticmethod
    def interpolate(a, b, c, d, mu):
        """y for x[n-3..n] = a, b, c, d and an unsigned 16-bit fraction mu."""
        d3 = -a + 3 * b - 3 * c + d
        d2 = 3 * a - 6 * b + 3 * c
        d1 = -2 * a - 3 * b + 6 * c - d
        h3 = (d3 * mu) >> 16
        h2 = ((h3 + d2) * mu) >> 16
        h1 = ((h2 + d1) * mu) >> 16
        return sat16(((h1 + 6 * b) * 10923 + 32768) >> 16)

    def step(self, sample, mu):
        """Interpolated sample word for the next input sample word x[n]."""
        x_i, x_q = unpack_sample(sample)
        mu = unsigned(mu, 16)
        y_i = self.interpolate(*self.history_i, x_i, mu)
        y_q = self.interpolate(*self.history_q, x_q, mu)
        self.history_i = self.history_i[1:] + [x_i]
        self.history_q = self.history_q[1:] + [x_q]
        return pack_sample(y_i, y_q)


# Phase accumulator

class PhaseAccumulator:
    """Phase P (cycles x 2^32) and frequency F (cycles x 2^48 per sample) of four streams."""

    def __init__(self, streams=4):
        self.phase = [0] * streams
        self.frequency = [0] * streams

    def step(self, stream, load, adj, step, frequency, rate):
        """Theta of this sample (cycles x 2^32), then the state update."""
        phase = self.phase[stream]
        if load:
            theta = unsigned(phase + adj, 32)
            self.phase[stream] = unsigned(phase + step, 32)
            self.frequency[stream] = unsigned((unsigned(frequency, 32) << 16) + wrap(rate, 32), 48)
        else:
            theta = phase
            self.phase[stream] = unsigned(phase + (self.frequency[stream] >> 16), 32)
            self.frequency[stream] = unsigned(self.frequency[stream] + wrap(rate, 32), 48)
        return theta


# Sine and cosine

QUARTER_TABLE = tuple(math.floor(32767 * math.sin(2 * math.pi * (j + 0.5) / 1024) + 0.5) for j in range(256))


def sine_cosine(theta):
    """(sin, cos) as signed 16-bit values for a phase in cycles x 2^32."""
    k = (unsigned(theta, 32) >> 22) & 0x3FF
    quadrant = k >> 8
    index = k & 0xFF
    low = QUARTER_TABLE[index]
    high = QUARTER_TABLE[255 - index]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


# Rotator and derotator

def rotate(sample, cosine, sine):
    """Sample word multiplied by e^(+j theta) (uplink)."""
    x_i, x_q = unpack_sample(sample)
    y_i = sat16((x_i * cosine - x_q * sine + 16384) >> 15)
    y_q = sat16((x_i * sine + x_q * cosine + 16384) >> 15)
    return pack_sample(y_i, y_q)


def derotate(sample, cosine, sine):
    """Sample word multiplied by e^(-j theta) (downlink)."""
    x_i, x_q = unpack_sample(sample)
    y_i = sat16((x_i * cosine + x_q * sine + 16384) >> 15)
    y_q = sat16((x_q * cosine - x_i * sine + 16384) >> 15)
    return pack_sample(y_i, y_q)


# Uplink corrector

class UplinkCarrier:
    """Waiting word, latch flags and current word of one carrier."""

    def __init__(self):
        self.waiting = None
        self.flags = [True, True]
        self.word = CorrectionWord()
        self.fresh = False
        self.adj = 0
        self.step = 0

    def push(self, word):
        """Enter a word from the propagator; it replaces a word that still waits."""
        self.waiting = word

    def start_slot(self, polarization):
        """Handle a tuser beat of one polarization; returns True if no word was waiting."""
        late = False
        if self.flags[polarization]:
            self.flags = [False, False]
            if self.waiting is not None:
                previous_whole, _ = integer_advance(self.word.advance)
                self.word = self.waiting
                self.waiting = None
                self.fresh = True
                new_whole, _ = integer_advance(self.word.advance)
                change = new_whole - previous_whole
                self.adj = unsigned(-change * self.word.frequency, 32)
                self.step = unsigned(self.word.frequency + self.adj, 32)
            else:
                self.fresh = False
                late = True
        self.flags[polarization] = True
        return late


class UplinkCorrector:
    """Word latch, Farrow delay, phase accumulator and rotator of the four uplink streams."""

    def __init__(self):
        self.carriers = [UplinkCarrier(), UplinkCarrier()]
        self.farrow = [FarrowStream() for _ in range(4)]
        self.accumulator = PhaseAccumulator()
        self.expected_stream = 0
        self.events = set()

    def push_words(self, word_a, word_b):
        """Enter the uplink words of carriers A and B from one propagator run."""
        self.carriers[0].push(word_a)
        self.carriers[1].push(word_b)

    def beat(self, stream, first, data):
        """Process one 64-bit beat; returns (output beat, integer advance A of the word used)."""
        if stream != self.expected_stream:
            self.events.add(STATUS_INTERLEAVE)
        self.expected_stream = (stream + 1) % 4

        carrier = self.carriers[carrier_of(stream)]
        load = False
        if first:
            if carrier.start_slot(stream & 1):
                self.events.add(STATUS_UL_LATE_A + carrier_of(stream))
            load = carrier.fresh

        word = carrier.word
        whole, out_of_range = integer_advance(word.advance)
        if out_of_range:
            self.events.add(STATUS_ADV_RANGE)
        mu = word.advance & 0xFFFF

        outputs = []
        for position, sample in enumerate(unpack_pair(data)):
            delayed = self.farrow[stream].step(sample, mu)
            theta = self.accumulator.step(stream, load and position == 0, carrier.adj, carrier.step,
                                          word.frequency, word.rate)
            sine, cosine = sine_cosine(theta)
            outputs.append(rotate(delayed, cosine, sine))
        return pack_pair(*outputs), whole


# RF uplink reader

class RfUplinkReader:
    """Sample-level RF side of the uplink FIFOs: start, advance bundles, skips, zero gaps and underrun."""

    START_WORDS = 40

    def __init__(self):
        self.samples = [[] for _ in range(4)]
        self.bundles = [dict(), dict()]
        self.position = [0, 0]
        self.offset = [0, 0]
        self.zeros = [0, 0]
        self.running = False
        self.events = set()

    def write(self, stream, data, first=False, whole_advance=0):
        """Write one FIFO word; the first word of a slot in stream 0 or 2 carries the advance bundle."""
        if first and stream in (0, 2):
            self.bundles[carrier_of(stream)][len(self.samples[stream])] = whole_advance
        self.samples[stream].extend(unpack_pair(data))

    def fill_words(self, stream):
        """FIFO fill in words against the read position."""
        return (len(self.samples[stream]) - self.position[carrier_of(stream)]) // 2

    def cycle(self):
        """One clk_rf cycle; returns four sample words, or None while rf_ul_valid is low."""
        if not self.running:
            if min(self.fill_words(stream) for stream in range(4)) < self.START_WORDS:
                return None
            self.running = True

        # Apply a bundle that the read position has reached
        for carrier in (0, 1):
            position = self.position[carrier]
            if self.zeros[carrier] or position not in self.bundles[carrier]:
                continue
            change = self.bundles[carrier].pop(position) - self.offset[carrier]
            if change > 0:
                written = min(len(self.samples[2 * carrier]), len(self.samples[2 * carrier + 1]))
                limit = max(0, written - 1 - position)
                if change > limit:
                    change = limit
                    self.events.add(STATUS_ADV_CLAMP)
                self.position[carrier] += change
            elif change < 0:
                self.zeros[carrier] = -change
            self.offset[carrier] += change

        # Stop all four streams on any underrun
        for stream in range(4):
            carrier = carrier_of(stream)
            if not self.zeros[carrier] and self.position[carrier] >= len(self.samples[stream]):
                self.running = False
                self.events.add(STATUS_UL_UNDERRUN)
                return None

        outputs = []
        for stream in range(4):
            carrier = carrier_of(stream)
            if self.zeros[carrier]:
                outputs.append(0)
            else:
                outputs.append(self.samples[stream][self.position[carrier]])
        for carrier in (0, 1):
            if self.zeros[carrier]:
                self.zeros[carrier] -= 1
            else:
                self.position[carrier] += 1
        return outputs


# Downlink tracker

def round8(value):
    """16-bit value rounded to 8 bits."""
    return sat8((value + 128) >> 8)


def round_sample8(sample):
    """(I, Q) of a sample word rounded to 8 bits."""
    x_i, x_q = unpack_sample(sample)
    return round8(x_i), round8(x_q)


def tap_value(code):
    """(I, Q) of a 2-bit tap; bit 0 is the sign of I, bit 1 the sign of Q."""
    return (-1 if code & 1 else 1), (-1 if code & 2 else 1)


def taps_from_registers(registers, taps=CORR_TAPS):
    """Tap codes from the SYNC register values."""
    return [(registers[k // 16] >> (2 * (k % 16))) & 3 for k in range(taps)]


def taps_to_registers(codes):
    """SYNC register values from tap codes."""
    registers = [0] * ((len(codes) + 15) // 16)
    for k, code in enumerate(codes):
        registers[k // 16] |= (code & 3) << (2 * (k % 16))
    return registers


def correlate(window, codes):
    """(C1, C2) as (I, Q) pairs for the last N 8-bit samples, oldest first."""
    taps = len(codes)
    c1 = [0, 0]
    c2 = [0, 0]
    for k, code in enumerate(codes):
        x_i, x_q = window[k]
        t_i, t_q = tap_value(code)
        target = c1 if k < taps // 2 else c2
        target[0] += x_i * t_i + x_q * t_q
        target[1] += x_q * t_i - x_i * t_q
    return tuple(c1), tuple(c2)


def magnitude(c1, c2):
    """M = |Ci| + |Cq| of C = C1 + C2."""
    return abs(c1[0] + c2[0]) + abs(c1[1] + c2[1])


class TrackerStream:
    """Delay line, correlator and peak window of one stream."""

    def __init__(self, codes):
        self.codes = list(codes)
        self.line = [(0, 0)] * len(self.codes)
        self.in_window = False
        self.index = 0
        self.previous_m = 0
        self.peak = None
        self.peak_waiting_late = False

    def sample(self, sample, first):
        """Take one derotated sample word; returns the closed window's peak at a window start."""
        closed = None
        if first:
            closed = self.close()
            self.in_window = True
            self.index = 0
            self.previous_m = 0
            self.peak = None

        self.line = self.line[1:] + [round_sample8(sample)]
        c1, c2 = correlate(self.line, self.codes)
        m = magnitude(c1, c2)

        if self.in_window:
            if self.peak_waiting_late:
                self.peak["late"] = m
                self.peak_waiting_late = False
            if self.peak is None or m > self.peak["m"]:
                early = self.previous_m if self.index else 0
                self.peak = {"index": self.index, "m": m, "early": early, "late": 0, "c1": c1, "c2": c2}
                self.peak_waiting_late = True
            self.previous_m = m
            self.index += 1
        return closed

    def close(self):
        """Peak of the open window (index, M, E, L, C1, C2), or None."""
        if not self.in_window or self.peak is None:
            return None
        self.peak_waiting_late = False
        return dict(self.peak)


def carrier_residuals(peaks):
    """(e_t, e_f) of a carrier from the peaks of its two streams."""
    timing = sum(peak["late"] - peak["early"] for peak in peaks)
    frequency = 0
    for peak in peaks:
        c1, c2 = peak["c1"], peak["c2"]
        frequency += (c2[1] * c1[0] - c2[0] * c1[1]) >> 11
    return sat16(timing), sat16(frequency)


class DownlinkTracker:
    """Derotator and tracker of the four downlink streams."""

    def __init__(self, codes):
        self.accumulator = PhaseAccumulator()
        self.streams = [TrackerStream(codes) for _ in range(4)]
        self.words = [CorrectionWord(), CorrectionWord()]
        self.fresh = [False, False]
        self.pending_load = [False] * 4
        self.closed = [[None, None], [None, None]]
        self.residuals = [None, None]
        self.peaks = [None] * 4
        self.strobes = 0

    def strobe(self, words=None):
        """Slot strobe; `words` are the downlink words of A and B that become active, or None."""
        self.strobes += 1
        if words is not None:
            self.words = list(words)
            self.fresh = [True, True]
        else:
            self.fresh = [False, False]
        self.pending_load = [self.fresh[carrier_of(stream)] for stream in range(4)]

    def beat(self, stream, first, data):
        """Derotate one 64-bit word; returns the output beat."""
        carrier = carrier_of(stream)
        word = self.words[carrier]
        load = first and self.pending_load[stream]
        if first:
            self.pending_load[stream] = False

        outputs = []
        for position, sample in enumerate(unpack_pair(data)):
            theta = self.accumulator.step(stream, load and position == 0, 0, word.frequency,
                                          word.frequency, word.rate)
            sine, cosine = sine_cosine(theta)
            output = derotate(sample, cosine, sine)
            outputs.append(output)
            self.track(stream, output, first and position == 0)
        return pack_pair(*outputs)

    def track(self, stream, sample, first):
        """Feed one derotated sample word to the stream's tracker."""
        closed = self.streams[stream].sample(sample, first)
        if closed is None:
            return
        self.peaks[stream] = closed
        carrier = carrier_of(stream)

        # Pair only windows closed after the same strobe, and drop a partner left from an earlier one
        polarization = stream & 1
        partner = self.closed[carrier][1 - polarization]
        if partner is None or partner[0] != self.strobes:
            self.closed[carrier] = [None, None]
            self.closed[carrier][polarization] = (self.strobes, closed)
            return
        self.residuals[carrier] = carrier_residuals([closed, partner[1]])
        self.closed[carrier] = [None, None]


# Orbit propagator

def reciprocal(value):
    """INV = floor(2^48 / R), or 2^48 - 1 for R = 0."""
    if value == 0:
        return (1 << 48) - 1
    return (1 << 48) // value


def horner_position(coefficients, tau):
    """p in 2^-24 m from c0..c3 (2^-24 m/s^k) and tau (2^-16 s)."""
    c0, c1, c2, c3 = coefficients
    value = wrap((c3 * tau) >> 16, 64)
    value = wrap(((value + c2) * tau) >> 16, 64)
    value = wrap(((value + c1) * tau) >> 16, 64)
    return value + c0


def horner_velocity(coefficients, tau):
    """v in 2^-24 m/s."""
    _, c1, c2, c3 = coefficients
    value = wrap((3 * c3 * tau) >> 16, 64)
    value = wrap(((value + 2 * c2) * tau) >> 16, 64)
    return value + c1


def ephemeris_coefficients(words):
    """Per axis (c0, c1, c2, c3) from ephemeris words 0 to 11, and the epoch (2^-16 s)."""
    axes = []
    for axis in range(3):
        axes.append(tuple(wrap(words[3 * k + axis], 64) for k in range(4)))
    return axes, unsigned(words[12], 32)


def evaluate(words, receiver, time, k_f):
    """One evaluation at `time` (2^-32 s) for a receiver in 2^-2 m; returns a dict of the results."""
    axes, epoch = ephemeris_coefficients(words)
    tau = wrap((unsigned(time, 48) >> 16) - epoch, 32)

    relative = []
    velocity = []
    for axis in range(3):
        p = horner_position(axes[axis], tau)
        v = horner_velocity(axes[axis], tau)
        r = p - (wrap(receiver[axis], 32) << 22)
        relative.append(wrap(r >> 18, 64))
        velocity.append(wrap(v >> 18, 64))

    square = sum(value * value for value in relative)
    range_value = isqrt(square)
    inverse = reciprocal(range_value)
    dot = sum(relative[axis] * velocity[axis] for axis in range(3))
    range_rate = wrap((dot * inverse) >> 48, 64)
    advance = (range_value * TA_SCALE) >> 10
    frequencies = [sat32((range_rate * wrap(scale, 32)) >> 24) for scale in k_f]
    return {
        "tau": tau,
        "relative": relative,
        "velocity": velocity,
        "square": square,
        "range": range_value,
        "inverse": inverse,
        "range_rate": range_rate,
        "advance": advance,
        "frequencies": frequencies,
    }


class OrbitPropagator:
    """Slot-by-slot propagator: time, fix, equations, loops and manual mode."""

    def __init__(self):
        self.time_next = 0
        self.receiver = [0, 0, 0]
        self.fix = [0, 0, 0, 0]
        self.integrator_t = [0, 0]
        self.integrator_f = [0, 0]
        self.trim_t = [0, 0]
        self.trim_f = [0, 0]
        self.hold_previous = False
        self.words = [CorrectionWord() for _ in range(4)]
        self.advance = 0
        self.range_rate = 0
        self.last = None

    def strobe(self, registers, ephemeris, fix=None, residuals=(None, None)):
        """Compute the four words at a strobe.

        `registers` maps addresses to values, `ephemeris` is the list of 32 sets of sixteen 64-bit
        words, `fix` is a new complete fix (x, y, z in 2^-2 m, time in 2^-16 s) or None, and
        `residuals` holds (e_t, e_f) per carrier where the strobe brought new ones.
        """
        control = registers.get(REG_CONTROL, RESET_VALUES[REG_CONTROL])

        # Hold on HOLD in this snapshot or the previous one, manual strobes included
        held = bool(control & CONTROL_HOLD) or self.hold_previous
        self.hold_previous = bool(control & CONTROL_HOLD)
        if fix is not None:
            self.fix = [unsigned(value, 32) for value in fix]
            self.receiver = [wrap(value, 32) for value in fix[:3]]
            self.time_next = unsigned(unsigned(fix[3], 32) << 16, 48)
        slot_time = unsigned(registers.get(REG_SLOT_TIME_LO, RESET_VALUES[REG_SLOT_TIME_LO]), 32)
        slot_time |= unsigned(registers.get(REG_SLOT_TIME_HI, 0), 16) << 32

        # Manual mode advances the time and leaves the readback as the last computation left it
        if control & CONTROL_MANUAL:
            self.time_next = unsigned(self.time_next + slot_time, 48)
            values = [registers.get(REG_MANUAL + n, 0) for n in range(12)]
            return [CorrectionWord(*values[3 * w:3 * w + 3]) for w in range(4)]

        k_rate = wrap(registers.get(REG_K_RATE, RESET_VALUES[REG_K_RATE]), 32)
        base = wrap(registers.get(REG_BASE_ADVANCE, 0), 28)
        k_f = [registers.get(address, RESET_VALUES[address]) for address in K_F_REGISTERS]
        words = ephemeris[unsigned(registers.get(REG_EPH_SELECT, 0), 5)]

        time = self.time_next
        first = evaluate(words, self.receiver, time, k_f)
        second = evaluate(words, self.receiver, time + slot_time, k_f)
        self.time_next = unsigned(time + slot_time, 48)
        rates = [sat32(((second["frequencies"][w] - first["frequencies"][w]) * k_rate) >> 16)
                 for w in range(4)]

        self.update_loops(control, registers.get(REG_LOOP_GAIN, 0), residuals, held)

        advance = first["advance"]
        words_out = []
        for w in range(4):
            carrier = w & 1
            trim_t = self.trim_t[carrier] if w < 2 else 0
            word_advance = sat32(advance + trim_t - (base << 16))
            frequency = sat32(first["frequencies"][w] + self.trim_f[carrier])
            words_out.append(CorrectionWord(word_advance, frequency, rates[w]))

        self.words = words_out
        self.advance = advance
        self.range_rate = first["range_rate"]
        self.last = (first, second)
        return self.words

    def update_loops(self, control, gains, residuals, held=False):
        """Second-order loop update per carrier (all 32-bit saturating).

        `held` is set when this strobe's snapshot or the one before has HOLD set. The strobe's
        residuals are then dropped for good and the integrators and trims keep their values.
        """
        if not control & CONTROL_LOOPS:
            self.integrator_t = [0, 0]
            self.integrator_f = [0, 0]
            self.trim_t = [0, 0]
            self.trim_f = [0, 0]
            return
        if held:
            return
        kp_t = gains & 0x1F
        ki_t = (gains >> 5) & 0x1F
        kp_f = (gains >> 10) & 0x1F
        ki_f = (gains >> 15) & 0x1F
        for carrier in (0, 1):
            if residuals[carrier] is None:
                continue
            error_t, error_f = residuals[carrier]
            self.integrator_t[carrier] = sat32(self.integrator_t[carrier] - sat32(error_t << ki_t))
            self.trim_t[carrier] = sat32(self.integrator_t[carrier] - sat32(error_t << kp_t))
            self.integrator_f[carrier] = sat32(self.integrator_f[carrier] - sat32(error_f << ki_f))
            self.trim_f[carrier] = sat32(self.integrator_f[carrier] - sat32(error_f << kp_f))

    def readback(self):
        """Register values that the last computation leaves, by address."""
        values = {
            REG_ADV_REPORT: (self.advance >> 16) & 0x0FFFFFFF,
            REG_ADV_FRACTION: self.advance & 0xFFFF,
            REG_RANGE_RATE: unsigned(self.range_rate, 32),
        }
        for w, word in enumerate(self.words):
            for field, value in enumerate(word.fields()):
                values[REG_WORD + 3 * w + field] = unsigned(value, 32)
        for n, value in enumerate(self.fix):
            values[REG_GNSS + n] = value
        return values


# GNSS fix framing

class GnssReceiver:
    """Frames GNSS words into fixes by gnss_last and counts the dropped sequences."""

    def __init__(self):
        self.words = []
        self.drops = 0
        self.fixes = []

    def word(self, data, last):
        """Take one gnss_data word with its gnss_last bit."""
        self.words.append(unsigned(data, 32))
        if not last:
            return
        if len(self.words) == 4:
            self.fixes.append(tuple(self.words))
        else:
            self.drops = min(self.drops + 1, 0xFFFF)
        self.words = []

    def reset(self):
        """gnss_rst_n drops a partly received fix."""
        self.words = []


# Pass geometry for stimulus

EARTH_RADIUS = 6371000.0
EARTH_GM = 3.986004418e14


def unit(vector):
    """Vector scaled to length 1."""
    length = math.sqrt(sum(value * value for value in vector))
    return [value / length for value in vector]


def cross(a, b):
    """Cross product of two 3-vectors."""
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def dot(a, b):
    """Dot product."""
    return sum(x * y for x, y in zip(a, b))


class CircularPass:
    """A circular orbit seen from a ground point, in double precision (metres, seconds).

    The orbit passes `cross_track` degrees beside the zenith of the ground point, heading
    `heading` degrees from north at its closest point. At `tau` seconds after the epoch the
    satellite is `along_track` degrees past its closest point (negative while approaching).
    """

    def __init__(self, latitude, longitude, heading, cross_track, along_track, tau, altitude=500e3):
        latitude = math.radians(latitude)
        longitude = math.radians(longitude)
        up = [math.cos(latitude) * math.cos(longitude), math.cos(latitude) * math.sin(longitude),
              math.sin(latitude)]
        east = unit(cross([0.0, 0.0, 1.0], up))
        north = cross(up, east)
        track = [math.cos(math.radians(heading)) * n + math.sin(math.radians(heading)) * e
                 for n, e in zip(north, east)]
        normal = cross(up, track)
        beta = math.radians(cross_track)

        self.ground = [EARTH_RADIUS * value for value in up]
        self.axis_p = [math.cos(beta) * u - math.sin(beta) * n for u, n in zip(up, normal)]
        self.axis_q = track
        self.radius = EARTH_RADIUS + altitude
        self.rate = math.sqrt(EARTH_GM / self.radius ** 3)
        self.angle_at_epoch = math.radians(along_track) - self.rate * tau

    def state(self, time):
        """Position and velocity (m, m/s) at `time` seconds after the epoch."""
        angle = self.angle_at_epoch + self.rate * time
        position = [self.radius * (math.cos(angle) * p + math.sin(angle) * q)
                    for p, q in zip(self.axis_p, self.axis_q)]
        velocity = [self.radius * self.rate * (-math.sin(angle) * p + math.cos(angle) * q)
                    for p, q in zip(self.axis_p, self.axis_q)]
        return position, velocity

    def coefficients(self):
        """Ephemeris words 0 to 11 (c0 to c3 of x, y, z in 2^-24 m/s^k) from the state at the epoch."""
        position, velocity = self.state(0.0)
        square_rate = self.rate ** 2
        terms = [position, velocity,
                 [-square_rate * value / 2 for value in position],
                 [-square_rate * value / 6 for value in velocity]]
        return [unsigned(round(terms[k][axis] * 2 ** 24), 64) for k in range(4) for axis in range(3)]

    def receiver(self):
        """GNSS position words (2^-2 m)."""
        return [unsigned(round(value * 4), 32) for value in self.ground]

    def look(self, time, receiver=None):
        """Range (m), range rate (m/s) and elevation (degrees) at `time`."""
        ground = self.ground if receiver is None else [wrap(value, 32) / 4 for value in receiver[:3]]
        position, velocity = self.state(time)
        relative = [p - g for p, g in zip(position, ground)]
        distance = math.sqrt(dot(relative, relative))
        elevation = math.degrees(math.asin(dot(relative, unit(ground)) / distance))
        return distance, dot(relative, velocity) / distance, elevation


def advance_from_range(distance):
    """Round-trip advance in samples x 2^16 for a range in metres."""
    return 2 * distance / SPEED_OF_LIGHT * SAMPLE_RATE * 2 ** 16


def frequency_from_range_rate(range_rate, carrier_hz):
    """Doppler frequency word (cycles x 2^32 per sample) for a range rate in m/s."""
    return range_rate / SPEED_OF_LIGHT * carrier_hz * 2 ** 32 / SAMPLE_RATE
