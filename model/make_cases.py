import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import iwate_bf_model as model

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"

# the probe has 32 transmit and 32 receive elements and the echoes are 16-bit samples, as in
# "Three-Dimensional Ultrasound Imaging Utilizing Hardware Accelerator Based on FPGA" (Satoh et al.),
# section 6. the volume has 64 x 64 directions (section 4), and the 2,048-sample record reaches
# about 79 mm, near the 70 mm cube of section 1.
SAMPLE_RATE = 20e6
CARRIER = 3e6
SOUND_SPEED = 1540.0
PITCH = SOUND_SPEED / CARRIER / 2
FOCAL_DEPTH = 40e-3
DELAY_UNIT = 1 / (32 * SAMPLE_RATE)

# 64 x 64 directions on a grid of direction sines, of which this slice holds rows 24 to 31
SINE_STEP = 1 / 64
SLICE_FIRST_ROW = 24

# each element sends 32 chips of one carrier cycle, signed by the row of a 32 x 32 Hadamard
# matrix that is the element number XOR the shot number, as in section 2 of the same document.
# the coding keeps the transmit beams of different directions apart.
CHIP = 1 / CARRIER
CODE_START = 0.2e-6
PULSE_AMPLITUDE = 30000
NOISE = 40.0

RANGE_PER_VOXEL = 4 / SAMPLE_RATE * SOUND_SPEED / 2


# probe and directions

def probe():
    transmit = []
    receive = []
    for row in range(8):
        for column in range(8):
            position = ((column - 3.5) * PITCH, (row - 3.5) * PITCH)
            if (row + column) % 2 == 0:
                transmit.append(position)
            else:
                receive.append(position)
    return np.array(transmit), np.array(receive)


def direction_sines(direction):
    row = direction // 64
    column = direction % 64
    return (column - 31.5) * SINE_STEP, (SLICE_FIRST_ROW + row - 31.5) * SINE_STEP


def geometric_delays(positions, direction):
    u, v = direction_sines(direction)
    x = positions[:, 0]
    y = positions[:, 1]
    seconds = (-(x * u + y * v) + (x * x + y * y) / (2 * FOCAL_DEPTH)) / SOUND_SPEED
    return np.round(seconds / DELAY_UNIT).astype(np.int64)


def delay_table(seed):
    # a random offset per direction is added to the transmit delays and taken from the receive
    # delays. it leaves every line unchanged, because only their sum sets the lag, and it makes
    # the delays use all sixteen bits.
    rng = np.random.default_rng(seed)
    transmit_positions, receive_positions = probe()
    transmit = np.zeros((model.DIRECTIONS, 32), dtype=np.int64)
    receive = np.zeros((model.DIRECTIONS, 32), dtype=np.int64)
    for direction in range(model.DIRECTIONS):
        offset = int(rng.integers(0, 65536))
        transmit[direction] = (geometric_delays(transmit_positions, direction) + offset) & 0xFFFF
        receive[direction] = (geometric_delays(receive_positions, direction) - offset) & 0xFFFF
    return transmit, receive


# transmitted pulses and echoes

def element_spread(seed):
    rng = np.random.default_rng(seed)
    weights = rng.uniform(0.85, 1.0, 32)
    shifts = rng.uniform(-4e-9, 4e-9, 32)
    gains = rng.uniform(0.9, 1.0, 32)
    return weights, shifts, gains


def hadamard(size):
    matrix = np.ones((1, 1), dtype=np.int64)
    while matrix.shape[0] < size:
        matrix = np.block([[matrix, matrix], [matrix, -matrix]])
    return matrix


WALSH = hadamard(32)


def pulse(t, weight, shift, code):
    t = t - CODE_START - shift
    chip = np.floor(t / CHIP).astype(np.int64)
    inside = (chip >= 0) & (chip < 32)
    phase = t / CHIP - chip
    carrier = np.sin(2 * np.pi * phase) * np.sin(np.pi * phase) ** 2
    return np.where(inside, weight * code[np.clip(chip, 0, 31)] * carrier, 0.0)


def pulse_records(spread, shot):
    weights, shifts, _ = spread
    t = np.arange(model.RECORD_SAMPLES) / SAMPLE_RATE
    records = [np.round(PULSE_AMPLITUDE * pulse(t, weights[e], shifts[e], WALSH[e ^ (shot % 32)]))
               for e in range(32)]
    return np.array(records, dtype=np.int64)


def scatterer_position(direction, distance):
    u, v = direction_sines(direction)
    return distance * np.array([u, v, np.sqrt(1 - u * u - v * v)])


def echo_records(scatterers, spread, shot, peak, seed):
    weights, shifts, gains = spread
    transmit_positions, receive_positions = probe()
    transmit_points = np.column_stack([transmit_positions, np.zeros(32)])
    receive_points = np.column_stack([receive_positions, np.zeros(32)])
    t = np.arange(model.RECORD_SAMPLES) / SAMPLE_RATE
    echoes = np.zeros((32, model.RECORD_SAMPLES))

    for direction, distance, strength in scatterers:
        point = scatterer_position(direction, distance)
        outward = np.linalg.norm(point - transmit_points, axis=1)
        inward = np.linalg.norm(point - receive_points, axis=1)
        for channel in range(32):
            for element in range(32):
                delay = (outward[element] + inward[channel]) / SOUND_SPEED
                echoes[channel] += strength / distance ** 2 * gains[channel] * pulse(
                    t - delay, weights[element], shifts[element], WALSH[element ^ (shot % 32)])

    rng = np.random.default_rng(seed)
    echoes *= peak * 32768 / np.abs(echoes).max()
    echoes += rng.normal(0, NOISE, echoes.shape)
    return np.clip(np.round(echoes), -32768, 32767).astype(np.int64)


def reference_spectra(pulses, k0):
    # the host scales the spectra of the pulse records by a power of two to fill half the 19-bit
    # range, since a pulse uses far less of it than a full-scale tone.
    real, imag, clamped = model.echo_spectrum(pulses, k0)
    assert clamped == 0
    peak = max(np.abs(real).max(), np.abs(imag).max())
    gain = 0
    while peak << (gain + 1) < 1 << 17:
        gain += 1
    return real << gain, imag << gain


# stream assembly

def delay_prefix(transmit, receive):
    beats = []
    for direction in range(model.DIRECTIONS):
        beats += model.delay_record(direction, transmit[direction], receive[direction])
    return beats


def shot_records(echoes, reference_real, reference_imag, seed, filler=False):
    rng = np.random.default_rng(seed)
    records = [model.echo_record(channel, echoes[channel]) for channel in range(32)]
    for element in range(32):
        junk = [int(v) for v in rng.integers(0, 1 << 26, 512)] if filler else None
        records.append(model.reference_record(element, reference_real[element], reference_imag[element], junk))
    beats = []
    for n in rng.permutation(len(records)):
        beats += records[n]
    return beats


def choose_shift(echoes, reference_real, reference_imag, transmit, receive, k0, lines):
    _, _, _, (x_real, x_imag) = model.form_lines(*spectra_of(echoes, k0), reference_real, reference_imag,
                                                 transmit[lines], receive[lines], k0, 0)
    peak = max(np.abs(x_real).max(), np.abs(x_imag).max())
    shift = 0
    while model.rnd(peak, shift) >= 1 << 14:
        shift += 1
    return shift


def spectra_of(echoes, k0):
    real, imag, _ = model.echo_spectrum(echoes, k0)
    return real, imag


# beam figures

def beam_figures(name, echoes, reference_real, reference_imag, transmit, receive, k0, scatterers):
    echo_real, echo_imag = spectra_of(echoes, k0)
    magnitude = np.zeros((model.DIRECTIONS, model.BINS))
    for first in range(0, model.DIRECTIONS, 64):
        lines = list(range(first, first + 64))
        _, _, _, (x_real, x_imag) = model.form_lines(echo_real, echo_imag, reference_real, reference_imag,
                                                     transmit[lines], receive[lines], k0, 0)
        magnitude[first:first + 64] = np.hypot(x_real, x_imag)

    line, voxel = np.unravel_index(np.argmax(magnitude), magnitude.shape)
    print(f"  {name}: strongest voxel on line {line} (row {line // 64}, column {line % 64}),"
          f" voxel {voxel} ({voxel * RANGE_PER_VOXEL * 1e3:.1f} mm)")
    for direction, distance, _ in scatterers:
        voxel = int(round(distance / RANGE_PER_VOXEL))
        window = magnitude[:, max(voxel - 3, 0):voxel + 4].max(axis=1)
        best = int(np.argmax(window))
        print(f"    scatterer on line {direction} at {distance * 1e3:.0f} mm (voxel {voxel}):"
              f" brightest line at that range {best} (row {best // 64}, column {best % 64}),"
              f" {20 * np.log10(window[best] / magnitude.max()):.1f} dB")


# case files

def write_case(cases, name, stream, expected, meta):
    folder = cases / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stream.hex").write_text("".join(model.beat_hex(beat) + "\n" for beat in stream))
    (folder / "expected.hex").write_text("".join(model.beat_hex(beat) + "\n" for beat in expected))
    (folder / "meta.hex").write_text("".join(format(value, "08x") + "\n" for value in meta))


def run_case(cases, name, block, stream, config, prefix_beats):
    k0, shift, first, last = config
    before = dict(block.counters)
    start = len(block.output)
    block.configure(k0, shift, first, last)
    block.consume(stream)
    expected = block.output[start:]
    delta = {key: block.counters[key] - before[key] for key in before}
    meta = [len(stream), len(expected), k0, shift, first, last, delta["lost_shots"], delta["parity_errors"],
            delta["sat_fft"], delta["sat_match"], delta["sat_ifft"], delta["sat_voxel"], prefix_beats]
    write_case(cases, name, stream, expected, meta)
    peak = max(max(abs(value) for value in block.formed_lines[line][part]) for line in model.line_list(first, last)
               for part in range(2))
    print(f"{name}: {len(stream)} input beats ({prefix_beats} of delays), {len(expected)} output beats,"
          f" k0 {k0}, shift {shift}, lines {first}..{last}, largest voxel {peak}, lost {delta['lost_shots']},"
          f" sat fft/match/ifft/voxel {delta['sat_fft']}/{delta['sat_match']}/{delta['sat_ifft']}"
          f"/{delta['sat_voxel']}")
    return expected


def saturating_shot(transmit, receive, seed):
    # echo channels carry a dc level and a tone at bin 256, phased so that line 0 adds them
    # coherently, and every reference element is full scale at bins 0 and 256 with opposite
    # signs. the match then clamps at both bins with opposite signs, and the first inverse-FFT
    # stage clamps on their difference. channel 0 holds -32768 throughout, which gives the largest
    # split output that does not clamp.
    rng = np.random.default_rng(seed)
    n = np.arange(model.RECORD_SAMPLES)
    echoes = np.zeros((32, model.RECORD_SAMPLES), dtype=np.int64)
    echoes[0] = -32768
    for channel in range(1, 32):
        angle = 2 * np.pi * int(model.phase(256, receive[0, channel])) / 1024
        echoes[channel] = -16384 + np.round(16383 * np.cos(2 * np.pi * 256 * n / 2048 - angle)).astype(np.int64)

    reference_real = rng.integers(-(1 << 18), 1 << 18, (32, model.BINS))
    reference_imag = rng.integers(-(1 << 18), 1 << 18, (32, model.BINS))
    reference_real[:, 0] = -(1 << 18)
    reference_imag[:, 0] = 0
    for element in range(32):
        angle = np.pi + 2 * np.pi * int(model.phase(256, transmit[0, element])) / 1024
        reference_real[element, 256] = round(262143 * np.cos(angle))
        reference_imag[element, 256] = round(262143 * np.sin(angle))
    return echoes, reference_real, reference_imag


def main(cases=CASES):
    transmit, receive = delay_table(seed=1)
    prefix = delay_prefix(transmit, receive)
    spread = element_spread(seed=2)

    # workload
    workload_scatterers = [(2, 30e-3, 1.0), (130, 45e-3, 0.6), (300, 55e-3, 0.8)]
    workload_echoes = echo_records(workload_scatterers, spread, 0, peak=0.7, seed=3)
    k0 = 51
    workload_real, workload_imag = reference_spectra(pulse_records(spread, 0), k0)
    shift = choose_shift(workload_echoes, workload_real, workload_imag, transmit, receive, k0, [0, 1, 2, 3])
    workload_config = (k0, shift, 0, 3)
    block = model.Beamformer()
    stream = prefix + model.shot_marker(0) + shot_records(workload_echoes, workload_real, workload_imag, seed=4)
    run_case(cases, "workload", block, stream, workload_config, len(prefix))

    # second shot, same run without reset
    second_scatterers = [(101, 25e-3, 1.0), (420, 60e-3, 0.7)]
    second_echoes = echo_records(second_scatterers, spread, 1, peak=0.3, seed=5)
    second_k0 = 72
    second_real, second_imag = reference_spectra(pulse_records(spread, 1), second_k0)
    second_shift = choose_shift(second_echoes, second_real, second_imag, transmit, receive, second_k0, [100, 101])
    stream = model.shot_marker(1) + shot_records(second_echoes, second_real, second_imag, seed=6, filler=True)
    run_case(cases, "second_shot", block, stream, (second_k0, second_shift, 100, 101), 0)

    # saturation
    saturate_echoes, saturate_real, saturate_imag = saturating_shot(transmit, receive, seed=7)
    block = model.Beamformer()
    stream = prefix + model.shot_marker(2) + shot_records(saturate_echoes, saturate_real, saturate_imag, seed=8)
    run_case(cases, "saturate", block, stream, (0, 0, 0, 0), len(prefix))

    # lost shot
    # the delay record for direction 1 after the short echo record carries the delays of direction 9,
    # and the block must store it although the shot is bad
    block = model.Beamformer()
    bad_echoes = echo_records([(40, 35e-3, 1.0)], spread, 3, peak=0.3, seed=9)
    bad_real, bad_imag = reference_spectra(pulse_records(spread, 3), k0)
    good_echoes = echo_records(workload_scatterers, spread, 4, peak=0.6, seed=10)
    good_real, good_imag = reference_spectra(pulse_records(spread, 4), k0)
    good_shift = choose_shift(good_echoes, good_real, good_imag, transmit, receive, k0, [0, 1])
    stream = list(prefix) + model.shot_marker(3)
    stream += model.echo_record(7, bad_echoes[7])
    stream += model.reference_record(12, bad_real[12], bad_imag[12])
    short = model.echo_record(9, bad_echoes[9])[:511]
    short[-1] = (short[-1][0], 1, short[-1][2])
    stream += short
    stream += model.reference_record(13, bad_real[13], bad_imag[13])
    stream += model.delay_record(1, transmit[9], receive[9])
    stream += model.echo_record(9, bad_echoes[9])
    stream += model.shot_marker(4) + shot_records(good_echoes, good_real, good_imag, seed=11)
    run_case(cases, "lost_shot", block, stream, (k0, good_shift, 0, 1), len(prefix))

    print("beam figures over all 512 lines")
    beam_figures("workload", workload_echoes, workload_real, workload_imag, transmit, receive, k0,
                 workload_scatterers)
    beam_figures("second_shot", second_echoes, second_real, second_imag, transmit, receive, second_k0,
                 second_scatterers)


if __name__ == "__main__":
    main(Path(sys.argv[1]) if len(sys.argv) > 1 else CASES)
