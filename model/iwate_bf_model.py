import math

import numpy as np

BINS = 512
DIRECTIONS = 512
CHANNELS = 32
ELEMENTS = 32
RECORD_SAMPLES = 2048

KIND_ECHO = 0
KIND_REFERENCE = 1
KIND_DELAYS = 2
KIND_MARKER = 3

RECORD_BEATS = {KIND_ECHO: 512, KIND_REFERENCE: 512, KIND_DELAYS: 16, KIND_MARKER: 1}


# rounding and saturation

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    clamped = (x < low) | (x > high)
    return np.clip(x, low, high), clamped


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def round_half_up(value):
    return math.floor(value + 0.5)


# twiddle and sine tables

def twiddle_table(points):
    cosine = [round_half_up(16384 * math.cos(2 * math.pi * e / points)) for e in range(points)]
    sine = [round_half_up(16384 * math.sin(2 * math.pi * e / points)) for e in range(points)]
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


FFT_COSINE, FFT_SINE = twiddle_table(1024)
SPLIT_COSINE, SPLIT_SINE = twiddle_table(2048)
IFFT_COSINE, IFFT_SINE = twiddle_table(512)

QUARTER_SINE = np.array([round_half_up(2047 * math.sin(2 * math.pi * i / 1024)) for i in range(257)],
                        dtype=np.int64)


def sine(phase):
    phase = np.asarray(phase, dtype=np.int64)
    quadrant = phase >> 8
    index = phase & 255
    rising = QUARTER_SINE[index]
    falling = QUARTER_SINE[256 - index]
    value = np.where((quadrant & 1) == 0, rising, falling)
    return np.where(quadrant >= 2, -value, value)


def cosine(phase):
    return sine((np.asarray(phase, dtype=np.int64) + 256) & 1023)


# forward transform

def reverse_digits4(n):
    result = 0
    for _ in range(5):
        result = (result << 2) | (n & 3)
        n >>= 2
    return result


REVERSE4 = np.array([reverse_digits4(n) for n in range(1024)], dtype=np.int64)


def fft_bank(address):
    digit_sum = 0
    for digit in range(5):
        digit_sum += (address >> (2 * digit)) & 3
    return digit_sum & 3, address >> 2


def cmul14(real, imag, cosine_value, sine_value):
    out_real = rnd(real * cosine_value + imag * sine_value, 14)
    out_imag = rnd(imag * cosine_value - real * sine_value, 14)
    return out_real, out_imag


def fft1024(z_real, z_imag, cosine_table=FFT_COSINE, sine_table=FFT_SINE):
    z_real = np.asarray(z_real, dtype=np.int64)
    z_imag = np.asarray(z_imag, dtype=np.int64)
    x_real = np.zeros_like(z_real)
    x_imag = np.zeros_like(z_imag)
    x_real[..., REVERSE4] = z_real
    x_imag[..., REVERSE4] = z_imag

    for stage in range(5):
        q = 4 ** stage
        bases = np.arange(0, 1024, 4 * q)
        offsets = np.arange(q)
        first = (bases[:, None] + offsets[None, :]).ravel()
        exponent = np.tile(offsets * (1024 // (4 * q)), len(bases))
        b_real = [x_real[..., first]]
        b_imag = [x_imag[..., first]]
        for m in range(1, 4):
            e = m * exponent
            real, imag = cmul14(x_real[..., first + m * q], x_imag[..., first + m * q],
                                cosine_table[e], sine_table[e])
            b_real.append(real)
            b_imag.append(imag)

        # y1 = b0 - j b1 - b2 + j b3, y3 = b0 + j b1 - b2 - j b3
        y_real = [b_real[0] + b_real[1] + b_real[2] + b_real[3],
                  b_real[0] + b_imag[1] - b_real[2] - b_imag[3],
                  b_real[0] - b_real[1] + b_real[2] - b_real[3],
                  b_real[0] - b_imag[1] - b_real[2] + b_imag[3]]
        y_imag = [b_imag[0] + b_imag[1] + b_imag[2] + b_imag[3],
                  b_imag[0] - b_real[1] - b_imag[2] + b_real[3],
                  b_imag[0] - b_imag[1] + b_imag[2] - b_imag[3],
                  b_imag[0] + b_real[1] - b_imag[2] - b_real[3]]
        for m in range(4):
            x_real[..., first + m * q] = y_real[m]
            x_imag[..., first + m * q] = y_imag[m]

        # the butterflies never grow past 28 bits, so the stores need no clamp
        limit = 1 << 27
        assert np.all((x_real >= -limit) & (x_real < limit) & (x_imag >= -limit) & (x_imag < limit))

    return x_real, x_imag


def split_pass(z_real, z_imag, k0):
    k = k0 + np.arange(BINS)
    mirror = (1024 - k) % 1024
    a_real = z_real[..., k]
    a_imag = z_imag[..., k]
    b_real = z_real[..., mirror]
    b_imag = -z_imag[..., mirror]
    e_real = a_real + b_real
    e_imag = a_imag + b_imag
    o_real = a_real - b_real
    o_imag = a_imag - b_imag
    p_real, p_imag = cmul14(o_real, o_imag, SPLIT_COSINE[k], SPLIT_SINE[k])

    # the output is X[k] / 128, so a strong narrow-band record can clamp
    x_real, clamped_real = sat(rnd(e_real + p_imag, 8), 19)
    x_imag, clamped_imag = sat(rnd(e_imag - p_real, 8), 19)
    return x_real, x_imag, int(np.count_nonzero(clamped_real | clamped_imag))


def echo_spectrum(samples, k0):
    samples = np.asarray(samples, dtype=np.int64)
    z_real = samples[..., 0::2]
    z_imag = samples[..., 1::2]
    spectrum_real, spectrum_imag = fft1024(z_real, z_imag)
    return split_pass(spectrum_real, spectrum_imag, k0)


# spectrum and store words

def parity(value):
    return bin(int(value)).count("1") & 1


def spectrum_word(real, imag):
    word = (int(real) & 0x7FFFF) | ((int(imag) & 0x7FFFF) << 19)
    return word | (parity(word) << 38)


def spectrum_fields(word):
    return int(to_signed(word & 0x7FFFF, 19)), int(to_signed((word >> 19) & 0x7FFFF, 19)), parity(word) == 0


def echo_store_location(channel, bin_index):
    return channel % 8, ((channel >> 3) << 9) | bin_index


def reference_store_location(element, bin_index):
    return element % 8, ((element >> 3) << 9) | bin_index


def delay_lane_fields(transmit, receive, lane, lanes=4):
    groups = CHANNELS // lanes
    fields = [int(transmit[lane + lanes * i]) for i in range(groups)]
    fields += [int(receive[lane + lanes * i]) for i in range(groups)]
    return fields


def delay_lane_words(transmit, receive, lane, lanes=4):
    fields = delay_lane_fields(transmit, receive, lane, lanes)
    words = []
    for first in range(0, len(fields), 16):
        word = 0
        for f, value in enumerate(fields[first:first + 16]):
            word |= (value & 0xFFFF) << (16 * f)
        words.append(word)
    return words


def delay_store_location(lane, direction, word, lanes=4):
    per_lane = 8 // lanes
    upper = direction >> 8
    if lanes == 4:
        return per_lane * lane + upper, direction & 255
    return per_lane * lane + 2 * upper + word, direction & 255


def delay_beat_fields(beat_index, beat_data, lane, lanes=4):
    groups = CHANNELS // lanes
    fields = {}
    for f in range(4):
        element = 4 * beat_index + f
        position = element % 32
        if position % lanes != lane:
            continue
        field = position // lanes + (groups if element >= 32 else 0)
        fields[field] = (beat_data >> (16 * f)) & 0xFFFF
    return fields


# phase and rotators

def phase(k, delay):
    k = np.asarray(k, dtype=np.int64)
    delay = np.asarray(delay, dtype=np.int64)
    return ((k * delay) & 0xFFFF) >> 6


def rotate_receive(real, imag, cosine_value, sine_value):
    return (rnd(real * cosine_value - imag * sine_value, 11),
            rnd(real * sine_value + imag * cosine_value, 11))


def rotate_reference(real, imag, cosine_value, sine_value):
    return (rnd(real * cosine_value + imag * sine_value, 11),
            rnd(imag * cosine_value - real * sine_value, 11))


# trees and matching

def beam_sum(real, imag):
    beam_real = real.sum(axis=-2)
    beam_imag = imag.sum(axis=-2)
    limit = 1 << 24
    assert np.all((np.abs(beam_real) < limit) & (np.abs(beam_imag) < limit))
    return beam_real, beam_imag


def match(receive_real, receive_imag, reference_real, reference_imag):
    s_real = receive_real * reference_real + receive_imag * reference_imag
    s_imag = receive_imag * reference_real - receive_real * reference_imag
    m_real, clamped_real = sat(rnd(s_real, 12), 32)
    m_imag, clamped_imag = sat(rnd(s_imag, 12), 32)
    return m_real, m_imag, int(np.count_nonzero(clamped_real | clamped_imag))


# inverse transform

def reverse_bits9(n):
    return int(format(n, "09b")[::-1], 2)


REVERSE9 = np.array([reverse_bits9(n) for n in range(512)], dtype=np.int64)


def ifft512(m_real, m_imag, cosine_table=IFFT_COSINE, sine_table=IFFT_SINE):
    x_real = np.array(m_real, dtype=np.int64)
    x_imag = np.array(m_imag, dtype=np.int64)
    addresses = np.arange(512)
    clamped_words = 0

    for stage in range(8, -1, -1):
        h = 1 << stage
        a = addresses[(addresses & h) == 0]
        e = (a % h) * (256 // h)
        u_real = x_real[..., a]
        u_imag = x_imag[..., a]
        v_real = x_real[..., a + h]
        v_imag = x_imag[..., a + h]

        sum_real, clamped_sum_real = sat(rnd(u_real + v_real, 1), 32)
        sum_imag, clamped_sum_imag = sat(rnd(u_imag + v_imag, 1), 32)

        d_real = u_real - v_real
        d_imag = u_imag - v_imag
        c = cosine_table[e]
        s = sine_table[e]
        difference_real, clamped_difference_real = sat(rnd(d_real * c - d_imag * s, 15), 32)
        difference_imag, clamped_difference_imag = sat(rnd(d_real * s + d_imag * c, 15), 32)

        x_real[..., a] = sum_real
        x_imag[..., a] = sum_imag
        x_real[..., a + h] = difference_real
        x_imag[..., a + h] = difference_imag
        clamped_words += int(np.count_nonzero(clamped_sum_real | clamped_sum_imag))
        clamped_words += int(np.count_nonzero(clamped_difference_real | clamped_difference_imag))

    return x_real[..., REVERSE9], x_imag[..., REVERSE9], clamped_words


def voxels(x_real, x_imag, shift):
    voxel_real, clamped_real = sat(rnd(x_real, shift), 16)
    voxel_imag, clamped_imag = sat(rnd(x_imag, shift), 16)
    return voxel_real, voxel_imag, int(np.count_nonzero(clamped_real | clamped_imag))


# line formation

def form_lines(echo_real, echo_imag, reference_real, reference_imag, transmit_delays, receive_delays, k0, shift):
    k = k0 + np.arange(BINS, dtype=np.int64)
    transmit_delays = np.asarray(transmit_delays, dtype=np.int64)
    receive_delays = np.asarray(receive_delays, dtype=np.int64)

    receive_phase = phase(k[None, None, :], receive_delays[:, :, None])
    rr, ri = rotate_receive(echo_real[None], echo_imag[None], cosine(receive_phase), sine(receive_phase))
    receive_real, receive_imag = beam_sum(rr, ri)

    transmit_phase = phase(k[None, None, :], transmit_delays[:, :, None])
    hr, hi = rotate_reference(reference_real[None], reference_imag[None], cosine(transmit_phase),
                              sine(transmit_phase))
    reference_beam_real, reference_beam_imag = beam_sum(hr, hi)

    m_real, m_imag, sat_match = match(receive_real, receive_imag, reference_beam_real, reference_beam_imag)
    x_real, x_imag, sat_ifft = ifft512(m_real, m_imag)
    voxel_real, voxel_imag, sat_voxel = voxels(x_real, x_imag, shift)
    counts = {"sat_match": sat_match, "sat_ifft": sat_ifft, "sat_voxel": sat_voxel}
    return voxel_real, voxel_imag, counts, (x_real, x_imag)


def line_list(first, last):
    if last < first:
        return [first]
    return list(range(first, last + 1))


# stream beats

def tuser(kind, index):
    return (kind << 9) | index


def echo_record(channel, samples):
    samples = np.asarray(samples, dtype=np.int64) & 0xFFFF
    beats = []
    for b in range(512):
        data = 0
        for f in range(4):
            data |= int(samples[4 * b + f]) << (16 * f)
        beats.append((data, int(b == 511), tuser(KIND_ECHO, channel)))
    return beats


def reference_record(element, real, imag, filler=None):
    # filler bits go into the ignored bits [31:19] and [63:51] of each beat
    beats = []
    for b in range(512):
        if filler is None:
            low = int(real[b]) & 0xFFFFFFFF
            high = int(imag[b]) & 0xFFFFFFFF
        else:
            low = (int(real[b]) & 0x7FFFF) | ((filler[b] & 0x1FFF) << 19)
            high = (int(imag[b]) & 0x7FFFF) | (((filler[b] >> 13) & 0x1FFF) << 19)
        beats.append((low | (high << 32), int(b == 511), tuser(KIND_REFERENCE, element)))
    return beats


def delay_record(direction, transmit, receive):
    elements = [int(v) & 0xFFFF for v in transmit] + [int(v) & 0xFFFF for v in receive]
    beats = []
    for b in range(16):
        data = 0
        for f in range(4):
            data |= elements[4 * b + f] << (16 * f)
        beats.append((data, int(b == 15), tuser(KIND_DELAYS, direction)))
    return beats


def shot_marker(shot):
    return [(0, 1, tuser(KIND_MARKER, shot))]


def voxel_beats(line, voxel_real, voxel_imag):
    beats = []
    for t in range(256):
        data = 0
        for v in range(2):
            data |= (int(voxel_real[2 * t + v]) & 0xFFFF) << (32 * v)
            data |= (int(voxel_imag[2 * t + v]) & 0xFFFF) << (32 * v + 16)
        beats.append((data, int(t == 255), line))
    return beats


def beat_hex(beat):
    data, last, user = beat
    return format(data | (last << 64) | (user << 65), "019x")


# memory test march

MARCH_WORDS = 2048
BACKGROUND_OPERATIONS = 10 * MARCH_WORDS
MARCH_FIRST_COUNT = 5
FAIL_ROUND_TRIP = 6

# macro number to (depth, width): echo, reference, delay, fft, ifft
BIST_MACROS = [(2048, 39)] * 16 + [(256, 256)] * 8 + [(256, 64)] * 8 + [(128, 64)] * 8

# march c-, each element as (descending, its operations as (write, value))
MARCH_ELEMENTS = (
    (False, ((True, 0),)),
    (False, ((False, 0), (True, 1))),
    (False, ((False, 1), (True, 0))),
    (True, ((False, 0), (True, 1))),
    (True, ((False, 1), (True, 0))),
    (False, ((False, 0),)),
)


def march_operations():
    operations = []
    for background in range(2):
        for element, (descending, steps) in enumerate(MARCH_ELEMENTS):
            addresses = range(MARCH_WORDS - 1, -1, -1) if descending else range(MARCH_WORDS)
            for address in addresses:
                for write, value in steps:
                    operations.append((background, element, address, write, value))
    return operations


def march_pattern(background, value, address, width):
    word = 0
    for bit in range(width):
        word |= (value ^ (background & ((bit + address) & 1))) << bit
    return word


def march_decode(index):
    background, step = divmod(index, BACKGROUND_OPERATIONS)
    if step < MARCH_WORDS:
        return background, 0, step, True
    element, offset = divmod(step - MARCH_WORDS, 2 * MARCH_WORDS)
    element += 1
    if element == 5:
        return background, element, offset, False
    word = offset >> 1
    address = MARCH_WORDS - 1 - word if element in (3, 4) else word
    return background, element, address, offset & 1 == 1


# the flag of operation n is in the controller's flag register while the cycle count reads n + 11
def failing_operation(count):
    return count - MARCH_FIRST_COUNT - FAIL_ROUND_TRIP


def first_fail_word(macro, background, element, address):
    return (1 << 31) | (macro << 24) | (background << 20) | (element << 17) | address


def march_first_failure(depth, width, stuck_bit, stuck_value):
    memory = [0] * depth
    for index, (background, _, address, write, value) in enumerate(march_operations()):
        if address >= depth:
            continue
        pattern = march_pattern(background, value, address, width)
        if write:
            memory[address] = (pattern & ~(1 << stuck_bit)) | (stuck_value << stuck_bit)
        elif memory[address] != pattern:
            return index
    return None


# register view

REVISION = 2
STATUS_FIELDS = ("core_ready", "run_pending", "form_busy", "bist_busy", "bist_done", "delays_valid", "shot_open",
                 "shot_complete", "command_refused", "config_pending", "bist_failed")


def identity(lanes, revision=REVISION):
    return 0x1BF00000 + (revision << 8) + lanes


def status_word(**fields):
    word = 0
    for name, value in fields.items():
        word |= int(bool(value)) << STATUS_FIELDS.index(name)
    return word


def status_field(word, name):
    return (word >> STATUS_FIELDS.index(name)) & 1


# STATUS bit 10 is the valid bit of the held first-failure record
def bist_failed(first_fail):
    return (first_fail >> 31) & 1


# production go rule on the STATUS reads since the start write
def bist_go(reads):
    busy_seen = False
    for word in reads:
        if status_field(word, "bist_busy"):
            busy_seen = True
        elif busy_seen and status_field(word, "bist_done"):
            return not status_field(word, "bist_failed")
    return False


# stream behaviour of the whole block

# the testbench gives a run command for every shot, so the model forms a shot as soon as it is
# complete and the delays are valid. its saturation counters count clamped words (a word whose I or
# Q clamps counts once), where the block counts cycles with any clamp.
class Beamformer:

    def __init__(self):
        self.delays = np.zeros((DIRECTIONS, 64), dtype=np.int64)
        self.delays_valid = False
        self.delay_load_count = 0
        self.echo_real = np.zeros((CHANNELS, BINS), dtype=np.int64)
        self.echo_imag = np.zeros((CHANNELS, BINS), dtype=np.int64)
        self.reference_real = np.zeros((ELEMENTS, BINS), dtype=np.int64)
        self.reference_imag = np.zeros((ELEMENTS, BINS), dtype=np.int64)
        self.counters = dict.fromkeys(
            ["lost_shots", "parity_errors", "sat_fft", "sat_match", "sat_ifft", "sat_voxel", "lines_done"], 0)
        self.shadow = (0, 0, 0, 511)
        self.shot = None
        self.output = []
        self.formed_lines = {}
        self.record = []

    def configure(self, k0, shift, first, last):
        # the register file stores k0 above 512 as 512
        self.shadow = (min(k0, 512), shift, first, last)

    def consume(self, beats):
        for beat in beats:
            self.record.append(beat)
            if beat[1]:
                self.end_record(self.record)
                self.record = []

    def make_bad(self):
        if self.shot is not None and self.shot["open"] and not self.shot["bad"]:
            self.shot["bad"] = True
            self.counters["lost_shots"] += 1

    def end_record(self, beats):
        kind = beats[0][2] >> 9
        index = beats[0][2] & 511
        good_length = len(beats) == RECORD_BEATS[kind]

        if kind == KIND_DELAYS:
            self.delay_record(index, beats, good_length)
        elif kind == KIND_MARKER:
            # a marker longer than one beat is not defined, so the model refuses it
            if not good_length:
                raise ValueError("shot marker without tlast on its only beat")
            self.marker()
        else:
            self.data_record(kind, index, beats, good_length)
        self.try_form()

    def delay_record(self, direction, beats, good_length):
        if not good_length:
            self.delays_valid = False
            self.delay_load_count = 0
            return
        for b, beat in enumerate(beats):
            for f in range(4):
                self.delays[direction, 4 * b + f] = (beat[0] >> (16 * f)) & 0xFFFF
        if not self.delays_valid and direction == self.delay_load_count:
            self.delay_load_count += 1
            if self.delay_load_count == DIRECTIONS:
                self.delays_valid = True

    def marker(self):
        if self.shot is not None and self.shot["open"] and not self.shot["bad"]:
            self.counters["lost_shots"] += 1
        k0, shift, first, last = self.shadow
        self.shot = {"open": True, "bad": False, "echo": set(), "reference": set(),
                     "k0": k0, "shift": shift, "first": first, "last": last}

    def data_record(self, kind, index, beats, good_length):
        shot = self.shot
        if shot is None or not shot["open"] or shot["bad"]:
            return
        received = shot["echo"] if kind == KIND_ECHO else shot["reference"]
        if index >= 32 or index in received:
            self.make_bad()
            return

        # a record with an index or repeat error is known bad from its first beat and writes nothing.
        # a reference record is written beat by beat as it arrives, so a short one still overwrites
        # its first bins.
        if kind == KIND_REFERENCE:
            for b, beat in enumerate(beats[:BINS]):
                self.reference_real[index, b] = to_signed(beat[0] & 0x7FFFF, 19)
                self.reference_imag[index, b] = to_signed((beat[0] >> 32) & 0x7FFFF, 19)
            if not good_length:
                self.make_bad()
                return
            received.add(index)
            return

        if not good_length:
            self.make_bad()
            return
        samples = np.zeros(RECORD_SAMPLES, dtype=np.int64)
        for b, beat in enumerate(beats):
            for f in range(4):
                samples[4 * b + f] = (beat[0] >> (16 * f)) & 0xFFFF
        real, imag, clamped = echo_spectrum(to_signed(samples, 16), shot["k0"])
        self.echo_real[index] = real
        self.echo_imag[index] = imag
        self.counters["sat_fft"] += clamped
        received.add(index)

    def try_form(self):
        shot = self.shot
        if shot is None or not shot["open"] or shot["bad"] or not self.delays_valid:
            return
        if len(shot["echo"]) < 32 or len(shot["reference"]) < 32:
            return
        lines = line_list(shot["first"], shot["last"])
        transmit = self.delays[lines, :32]
        receive = self.delays[lines, 32:]
        voxel_real, voxel_imag, counts, _ = form_lines(self.echo_real, self.echo_imag, self.reference_real,
                                                       self.reference_imag, transmit, receive, shot["k0"],
                                                       shot["shift"])
        for name, value in counts.items():
            self.counters[name] += value
        for n, line in enumerate(lines):
            self.output.extend(voxel_beats(line, voxel_real[n], voxel_imag[n]))
            self.formed_lines[line] = (voxel_real[n], voxel_imag[n])
        self.counters["lines_done"] += len(lines)
        shot["open"] = False
