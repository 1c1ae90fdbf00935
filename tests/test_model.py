import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import iwate_bf_model as model
import make_cases


# plain scalar transforms

def shift_round(x, s):
    return (x + (1 << (s - 1))) >> s


def twiddle(e, points):
    return (math.floor(16384 * math.cos(2 * math.pi * e / points) + 0.5),
            math.floor(16384 * math.sin(2 * math.pi * e / points) + 0.5))


def scalar_fft(samples):
    x = [0j] * 1024
    memory = [(0, 0)] * 1024
    for n in range(1024):
        digits = [(n >> (2 * d)) & 3 for d in range(5)]
        address = sum(digit << (2 * (4 - d)) for d, digit in enumerate(digits))
        memory[address] = (int(samples[2 * n]), int(samples[2 * n + 1]))
    for stage in range(5):
        q = 4 ** stage
        for base in range(0, 1024, 4 * q):
            for j in range(q):
                e = j * (1024 // (4 * q))
                b = []
                for m in range(4):
                    real, imag = memory[base + j + m * q]
                    c, s = twiddle(m * e, 1024)
                    b.append((shift_round(real * c + imag * s, 14), shift_round(imag * c - real * s, 14)))
                y = [(b[0][0] + b[1][0] + b[2][0] + b[3][0], b[0][1] + b[1][1] + b[2][1] + b[3][1]),
                     (b[0][0] + b[1][1] - b[2][0] - b[3][1], b[0][1] - b[1][0] - b[2][1] + b[3][0]),
                     (b[0][0] - b[1][0] + b[2][0] - b[3][0], b[0][1] - b[1][1] + b[2][1] - b[3][1]),
                     (b[0][0] - b[1][1] - b[2][0] + b[3][1], b[0][1] + b[1][0] - b[2][1] - b[3][0])]
                for m in range(4):
                    memory[base + j + m * q] = y[m]
    return memory


def scalar_split(memory, k0):
    out = []
    for k in range(k0, k0 + 512):
        a = memory[k]
        b = memory[(1024 - k) % 1024]
        b = (b[0], -b[1])
        e = (a[0] + b[0], a[1] + b[1])
        o = (a[0] - b[0], a[1] - b[1])
        c, s = twiddle(k, 2048)
        p = (shift_round(o[0] * c + o[1] * s, 14), shift_round(o[1] * c - o[0] * s, 14))
        clamp = lambda v: max(-(1 << 18), min((1 << 18) - 1, v))
        out.append((clamp(shift_round(e[0] + p[1], 8)), clamp(shift_round(e[1] - p[0], 8))))
    return out


def sample_records(count=6, seed=11, bins=()):
    rng = np.random.default_rng(seed)
    n = np.arange(2048)
    records = [rng.integers(-32768, 32768, 2048)]
    for index in range(count - 1):
        k = bins[index] if index < len(bins) else int(rng.integers(0, 1024))
        tone = 32767 * np.cos(2 * np.pi * k * n / 2048 + rng.uniform(0, 2 * np.pi))
        records.append(np.round(tone).astype(np.int64))
    return np.array(records)


def split_error(records, k0, cosine_table=model.FFT_COSINE, sine_table=model.FFT_SINE):
    z_real, z_imag = model.fft1024(records[:, 0::2], records[:, 1::2], cosine_table, sine_table)
    real, imag, _ = model.split_pass(z_real, z_imag, k0)
    exact = np.fft.fft(records, axis=-1)[:, k0:k0 + 512] / 128
    return max(np.abs(real - exact.real).max(), np.abs(imag - exact.imag).max())


# forward transform

@pytest.mark.parametrize("k0", [0, 51, 512])
def test_forward_fft_close_to_numpy(k0):
    # the bound is the 14-bit twiddle error on a full-scale tone over six rotations
    assert split_error(sample_records(), k0) <= 2 + 6 * (1 << 17) / 16384


@pytest.mark.parametrize("k0", [0, 300])
def test_forward_fft_bit_exact_against_scalar(k0):
    for record in sample_records(3, seed=5):
        real, imag, _ = model.echo_spectrum(record, k0)
        expected = scalar_split(scalar_fft(record), k0)
        assert [(int(r), int(i)) for r, i in zip(real, imag)] == expected


def test_mutated_twiddle_is_caught():
    sine_table = model.FFT_SINE.copy()
    sine_table[37] += 1
    record = sample_records(2, seed=5, bins=(37,))
    z_real, z_imag = model.fft1024(record[:, 0::2], record[:, 1::2], model.FFT_COSINE, sine_table)
    real, imag, _ = model.split_pass(z_real, z_imag, 0)
    expected = [scalar_split(scalar_fft(r), 0) for r in record]
    found = [[(int(a), int(b)) for a, b in zip(real[n], imag[n])] for n in range(len(record))]
    assert found != expected

    sine_table[37] += 400
    assert split_error(sample_records(bins=(37,)), 0, model.FFT_COSINE, sine_table) > 2 + 6 * (1 << 17) / 16384


def test_full_scale_dc_clamps():
    real, imag, clamped = model.echo_spectrum(np.full(2048, -32768), 0)
    assert real[0] == -(1 << 18) and imag[0] == 0 and clamped == 1
    real, imag, clamped = model.echo_spectrum(np.full(2048, 32767), 0)
    assert real[0] == (1 << 18) - 1 and clamped == 1


def test_bank_layout_is_conflict_free():
    for stage in range(5):
        q = 4 ** stage
        for base in range(0, 1024, 4 * q):
            for j in range(q):
                banks = {model.fft_bank(base + j + m * q)[0] for m in range(4)}
                assert len(banks) == 4


# inverse transform

def test_inverse_fft_close_to_numpy():
    rng = np.random.default_rng(3)
    m_real = rng.integers(-(1 << 30), 1 << 30, (4, 512))
    m_imag = rng.integers(-(1 << 30), 1 << 30, (4, 512))
    x_real, x_imag, clamped = model.ifft512(m_real, m_imag)
    exact = np.fft.ifft(m_real + 1j * m_imag, axis=-1)
    assert clamped == 0
    assert np.abs(x_real - exact.real).max() <= 8 + (1 << 30) / (1 << 17)
    assert np.abs(x_imag - exact.imag).max() <= 8 + (1 << 30) / (1 << 17)


def test_inverse_fft_mutated_twiddle_is_caught():
    rng = np.random.default_rng(3)
    m_real = rng.integers(-(1 << 30), 1 << 30, (4, 512))
    m_imag = rng.integers(-(1 << 30), 1 << 30, (4, 512))
    sine_table = model.IFFT_SINE.copy()
    sine_table[5] = -sine_table[5]
    x_real, _, _ = model.ifft512(m_real, m_imag, model.IFFT_COSINE, sine_table)
    exact = np.fft.ifft(m_real + 1j * m_imag, axis=-1)
    assert np.abs(x_real - exact.real).max() > 8 + (1 << 30) / (1 << 17)


def test_inverse_fft_clamps_difference():
    m_real = np.zeros(512, dtype=np.int64)
    m_imag = np.zeros(512, dtype=np.int64)
    m_real[0] = (1 << 31) - 1
    m_real[256] = -(1 << 31)
    _, _, clamped = model.ifft512(m_real, m_imag)
    assert clamped == 1


# phase tables

def test_sine_table():
    assert model.QUARTER_SINE[0] == 0
    assert model.QUARTER_SINE[64] == 783
    assert model.QUARTER_SINE[128] == 1447
    assert model.QUARTER_SINE[256] == 2047
    phases = np.arange(1024)
    assert np.abs(model.sine(phases) - 2047 * np.sin(2 * np.pi * phases / 1024)).max() <= 0.5
    assert np.abs(model.cosine(phases) - 2047 * np.cos(2 * np.pi * phases / 1024)).max() <= 0.5
    assert list(model.sine([0, 256, 512, 768])) == [0, 2047, 0, -2047]


def test_phase_wraps_at_sixteen_bits():
    assert model.phase(1023, 65535) == ((1023 * 65535) % 65536) >> 6
    assert model.phase(2, 32768) == 0


def test_rotators():
    rng = np.random.default_rng(8)
    real = rng.integers(-(1 << 18), 1 << 18, 256)
    imag = rng.integers(-(1 << 18), 1 << 18, 256)
    p = rng.integers(0, 1024, 256)
    c = model.cosine(p)
    s = model.sine(p)
    turn = np.exp(2j * np.pi * p / 1024) * 2047 / 2048
    rr, ri = model.rotate_receive(real, imag, c, s)
    hr, hi = model.rotate_reference(real, imag, c, s)
    bound = 2 + 2 * (1 << 18) * 0.5 / 2048
    assert np.abs(rr + 1j * ri - (real + 1j * imag) * turn).max() <= bound
    assert np.abs(hr + 1j * hi - (real + 1j * imag) * np.conj(turn)).max() <= bound


# words and stores

def test_spectrum_word_parity():
    rng = np.random.default_rng(4)
    for real, imag in rng.integers(-(1 << 18), 1 << 18, (200, 2)):
        word = model.spectrum_word(real, imag)
        assert bin(word).count("1") % 2 == 0
        assert model.spectrum_fields(word) == (real, imag, True)
        assert model.spectrum_fields(word ^ (1 << int(rng.integers(0, 39))))[2] is False


@pytest.mark.parametrize("lanes", [2, 4])
def test_delay_staging_matches_lane_words(lanes):
    rng = np.random.default_rng(lanes)
    transmit = rng.integers(0, 65536, 32)
    receive = rng.integers(0, 65536, 32)
    beats = model.delay_record(77, transmit, receive)
    for lane in range(lanes):
        fields = {}
        for b, beat in enumerate(beats):
            fields.update(model.delay_beat_fields(b, beat[0], lane, lanes))
        staged = [fields[f] for f in range(2 * 32 // lanes)]
        assert staged == model.delay_lane_fields(transmit, receive, lane, lanes)
        words = model.delay_lane_words(transmit, receive, lane, lanes)
        assert len(words) == 4 // lanes
        assert words[0] & 0xFFFF == transmit[lane]


def test_store_locations():
    assert model.echo_store_location(13, 300) == (5, (1 << 9) | 300)
    assert model.reference_store_location(31, 511) == (7, (3 << 9) | 511)
    assert model.delay_store_location(3, 300, 0, lanes=4) == (7, 44)
    assert model.delay_store_location(1, 300, 1, lanes=2) == (7, 44)


# line formation

def test_line_follows_floating_point():
    rng = np.random.default_rng(9)
    echo = rng.integers(-20000, 20000, (2, 32, 512))
    reference = rng.integers(-60000, 60000, (2, 32, 512))
    transmit = rng.integers(0, 65536, (1, 32))
    receive = rng.integers(0, 65536, (1, 32))
    k0 = 40
    _, _, counts, (x_real, x_imag) = model.form_lines(echo[0], echo[1], reference[0], reference[1], transmit,
                                                      receive, k0, 0)
    k = k0 + np.arange(512)
    rx_turn = np.exp(2j * np.pi * k[None, :] * receive[0][:, None] / 65536)
    tx_turn = np.exp(-2j * np.pi * k[None, :] * transmit[0][:, None] / 65536)
    receive_beam = ((echo[0] + 1j * echo[1]) * rx_turn).sum(0)
    reference_beam = ((reference[0] + 1j * reference[1]) * tx_turn).sum(0)
    exact = np.fft.ifft(receive_beam * np.conj(reference_beam)) / 4096
    assert counts["sat_match"] == 0 and counts["sat_ifft"] == 0
    assert np.abs(x_real + 1j * x_imag - exact).max() < 0.01 * np.abs(exact).max()


def test_match_and_voxel_clamps():
    big = np.array([1 << 23, -(1 << 23), 1000])
    m_real, m_imag, clamped = model.match(big, np.zeros(3, dtype=np.int64), big, big)
    assert list(m_real) == [(1 << 31) - 1, (1 << 31) - 1, 244] and clamped == 2
    real, imag, clamped = model.voxels(np.array([5, -5, -6, 1 << 20, -(1 << 31)]), np.zeros(5, dtype=np.int64), 1)
    assert list(real) == [3, -2, -3, 32767, -32768] and clamped == 2


def test_voxel_beat_packing():
    real = np.arange(512) - 256
    imag = 255 - np.arange(512)
    beats = model.voxel_beats(7, real, imag)
    assert len(beats) == 256 and beats[255][1] == 1 and beats[0][1] == 0
    assert beats[1] == ((-254 & 0xFFFF) | (253 << 16) | ((-253 & 0xFFFF) << 32) | (252 << 48), 0, 7)
    assert len(model.beat_hex(beats[0])) == 19


# stream rules

def shot_beats(marker, channels, elements):
    beats = model.shot_marker(marker)
    for channel in channels:
        beats += model.echo_record(channel, np.zeros(2048))
    for element in elements:
        beats += model.reference_record(element, np.zeros(512), np.zeros(512))
    return beats


def test_short_echo_loses_shot_once():
    block = model.Beamformer()
    short = model.echo_record(4, np.zeros(2048))[:511]
    short[-1] = (short[-1][0], 1, short[-1][2])
    block.consume(shot_beats(0, [3], [5]) + short + shot_beats(1, [1], []))
    assert block.counters["lost_shots"] == 1


def test_incomplete_shot_counts_lost_at_marker():
    block = model.Beamformer()
    block.consume(shot_beats(0, [3], [5]) + shot_beats(1, [], []))
    assert block.counters["lost_shots"] == 1
    block.consume(shot_beats(2, [3, 3], []))
    assert block.counters["lost_shots"] == 3


def test_records_before_marker_are_dropped():
    block = model.Beamformer()
    block.consume(model.echo_record(2, np.full(2048, 100)))
    assert not block.echo_real.any() and block.counters["lost_shots"] == 0


def test_delays_valid_after_ordered_load():
    block = model.Beamformer()
    zeros = np.zeros(32)
    for direction in range(511):
        block.consume(model.delay_record(direction, zeros, zeros))
    block.consume(model.delay_record(3, zeros, zeros))
    assert not block.delays_valid
    block.consume(model.delay_record(511, zeros, zeros))
    assert block.delays_valid
    bad = model.delay_record(5, zeros, zeros)[:15]
    bad[-1] = (bad[-1][0], 1, bad[-1][2])
    block.consume(bad)
    assert not block.delays_valid and block.delay_load_count == 0


# generated cases

def test_cases_are_current(tmp_path):
    make_cases.main(tmp_path)
    cases = Path(__file__).resolve().parent / "cases"
    for name in ["workload", "second_shot", "saturate", "lost_shot"]:
        for file in ["stream.hex", "expected.hex", "meta.hex"]:
            assert (tmp_path / name / file).read_text() == (cases / name / file).read_text(), f"{name}/{file}"
        meta = [int(line, 16) for line in (cases / name / "meta.hex").read_text().split()]
        assert meta[0] == len((cases / name / "stream.hex").read_text().split())
        assert meta[1] == len((cases / name / "expected.hex").read_text().split())
        assert meta[1] == 256 * len(model.line_list(meta[4], meta[5]))


# memory test march

def test_march_length():
    operations = model.march_operations()
    assert len(operations) == 2 * model.BACKGROUND_OPERATIONS == 40960
    assert sum(1 for operation in operations if not operation[3]) == 2 * 5 * model.MARCH_WORDS


def test_march_decode_of_every_operation():
    for index, (background, element, address, write, _) in enumerate(model.march_operations()):
        assert model.march_decode(index) == (background, element, address, write), index


@pytest.mark.parametrize("depth", [128, 256, 2048])
def test_march_decode_of_every_read(depth):
    reads = 0
    for index, (background, element, address, write, _) in enumerate(model.march_operations()):
        if write or address >= depth:
            continue
        # issued at count index + 5, flag registered at the controller six edges later
        count = index + 11
        decoded = model.march_decode(model.failing_operation(count))
        assert decoded == (background, element, address, False), count
        reads += 1
    assert reads == 2 * 5 * depth


def test_round_trip_error_is_caught():
    operations = model.march_operations()
    reads = [index for index, operation in enumerate(operations) if not operation[3]]
    early = [index for index in reads if model.march_decode(index - 1)[:3] != operations[index][:3]]
    late = [index for index in reads if model.march_decode(index + 1)[:3] != operations[index][:3]]
    assert early == reads

    # one cycle late lands on the write of the same word in elements 1 to 4
    assert {operations[index][1] for index in late} == {5}
    assert all(model.march_decode(index + 1)[3] for index in reads if operations[index][1] != 5)


def test_pattern():
    assert model.march_pattern(0, 1, 7, 39) == (1 << 39) - 1
    assert model.march_pattern(1, 0, 0, 8) == 0b10101010
    assert model.march_pattern(1, 0, 1, 8) == 0b01010101
    assert model.march_pattern(1, 1, 1, 8) == 0b10101010


@pytest.mark.parametrize("depth, width", sorted(set(model.BIST_MACROS)))
def test_stuck_bit_first_failure(depth, width):
    assert model.march_decode(model.march_first_failure(depth, width, 5, 1)) == (0, 1, 0, False)
    assert model.march_decode(model.march_first_failure(depth, width, 0, 0)) == (0, 2, 0, False)


def test_first_fail_records():
    index = model.march_first_failure(2048, 39, 5, 1)
    assert model.first_fail_word(11, *model.march_decode(index)[:3]) == 0x8B020000

    # every macro fails in the same read, and the lowest number is recorded
    first = min((model.march_first_failure(depth, width, 0, 0), macro)
                for macro, (depth, width) in enumerate(model.BIST_MACROS))
    assert first == (6144, 0)
    assert model.first_fail_word(0, *model.march_decode(first[0])[:3]) == 0x80040000

    assert model.first_fail_word(39, 1, 5, 2047) == 0xA71A07FF


# register view

def test_identity():
    assert model.identity(2) == 0x1BF00202
    assert model.identity(4) == 0x1BF00204
    assert model.identity(2, revision=1) == 0x1BF00102


def test_bist_failed_is_the_record_valid_bit():
    assert model.status_word(bist_failed=1) == 0x400
    assert model.bist_failed(model.first_fail_word(11, 0, 1, 2002)) == 1
    assert model.bist_failed(model.first_fail_word(39, 1, 5, 2047)) == 1
    assert model.bist_failed(0) == 0


READY = model.status_word(core_ready=1)
BUSY = model.status_word(core_ready=1, bist_busy=1)
BUSY_AFTER_FAIL = model.status_word(core_ready=1, bist_busy=1, bist_failed=1)
PASSED = model.status_word(core_ready=1, bist_done=1)
FAILED = model.status_word(core_ready=1, bist_done=1, bist_failed=1)
REFUSED = model.status_word(core_ready=1, command_refused=1)
IN_RESET = model.status_word(command_refused=1)
REGISTER_RESET = model.status_word()

GO_CASES = {
    "passing run": ([BUSY, BUSY, PASSED], True),
    "passing run after a failing one": ([BUSY_AFTER_FAIL, BUSY_AFTER_FAIL, PASSED], True),
    "failing run": ([BUSY, BUSY, FAILED], False),
    "failing run, new bit with bist_busy": ([BUSY, BUSY_AFTER_FAIL, FAILED], False),
    "core reset during a run": ([BUSY, BUSY, IN_RESET, READY, READY], False),
    "core reset during a run after a failing one": ([BUSY_AFTER_FAIL, IN_RESET, READY], False),
    "start refused while not ready": ([IN_RESET, IN_RESET, REFUSED], False),
    "start refused after a passing run": ([PASSED | REFUSED, PASSED | REFUSED], False),
    "read straight after the start write, after a passing run": ([PASSED], False),
    "read straight after the start write, after power-up": ([READY], False),
    "register reset alone after a failing run": ([REGISTER_RESET, REGISTER_RESET, FAILED], False),
    "failing run, then a register reset": ([BUSY, FAILED, REGISTER_RESET, FAILED], False),
    "passing run, then a register reset": ([BUSY, PASSED, REGISTER_RESET, PASSED], True),
}


@pytest.mark.parametrize("case", sorted(GO_CASES))
def test_go_rule(case):
    reads, expected = GO_CASES[case]
    assert model.bist_go(reads) == expected


# in every no-pass case that ends on bist_failed 0, that bit alone would have passed the part
def test_bist_failed_alone_is_no_pass():
    cases = [reads for reads, expected in GO_CASES.values()
             if not expected and not model.status_field(reads[-1], "bist_failed")]
    assert len(cases) == 6
    assert not any(model.bist_go(reads) for reads in cases)
