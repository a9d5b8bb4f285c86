# ----------------------------------------------------------------------------
# test_front_end.py : front-end model figures and RTL against the model
# ----------------------------------------------------------------------------
import os
import shutil
import subprocess
from pathlib import Path

import numpy as np
import pytest

from model import front_end as fe
from model import gen_hilbert
from model import tone
from model import transmitter as tx

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "front"
CARRIER = tx.DEFAULT_CARRIER
BAND = np.arange(1, 256)

# clk_dsp period of the bench, the base grade's unless the environment sets it
CLK_DSP_PS = float(os.environ.get("DMTRX_CLK_DSP_PS", "888.889"))


def _bring_up_bits():
    bits = np.full(tx.TONES, 7)
    bits[0] = 0
    return bits


def _fft(frames):
    """DFT of each 512-sample frame times the FFT's nominal gain."""
    return np.fft.fft(frames, axis=1) * tx.FFT_GAIN


def _floor_db(measured, reference):
    error = measured[:, BAND] - reference[:, BAND]
    signal = np.abs(reference[:, BAND]) ** 2
    per_tone = 10 * np.log10(signal.sum(axis=0) / (np.abs(error) ** 2).sum(axis=0))
    return 10 * np.log10(signal.sum() / (np.abs(error) ** 2).sum()), per_tone.min()


# ----------------------------------------------------------------------------
# Generated constants
# ----------------------------------------------------------------------------
def test_package_matches_generator():
    committed = (ROOT / "rtl" / "kk_coefficients.sv").read_text()
    assert committed == gen_hilbert.package_text(), "rerun python3 -m model.gen_hilbert"


@pytest.mark.parametrize("taps", range(gen_hilbert.TAPS_MIN, gen_hilbert.TAPS_MAX + 1, 2))
def test_hilbert_taps(taps):
    coefficients = gen_hilbert.integer_taps(taps)
    assert len(coefficients) == (fe.half_length(taps) + 1) // 2
    for value in coefficients:
        assert gen_hilbert.csd_value(gen_hilbert.csd_digits(int(value))) == value
    # Type III: zero response at DC and at half the sample rate, near one
    # across the middle of the band
    gain = fe.hilbert_gain(taps)
    assert abs(gain[0] - 0.5) < 1e-12
    assert np.all(np.abs(gain[64:193] - 1) < 0.01)


def test_cordic_ranges():
    theta = np.arange(65536)
    codes = np.full(65536, 100)
    re, im = fe.cordic(theta, codes, 0)
    exact = fe.FIELD_SCALE * np.sqrt(100) * np.exp(2j * np.pi * theta / 65536)
    assert np.max(np.abs(re + 1j * im - exact)) < 6.0


# ----------------------------------------------------------------------------
# Transmitter scaling
# ----------------------------------------------------------------------------
def test_transmitter_scaling():
    rng = np.random.default_rng(1)
    points = tx.random_points(rng, 3, _bring_up_bits())
    gains = rng.integers(128, 512, size=tx.TONES)
    values = tx.tone_values(points, gains)
    fields = tx.symbol_fields(values)
    assert np.allclose(fields[:, :32], fields[:, -32:])
    assert np.allclose(_fft(fields[:, 32:])[:, :256], values)
    assert np.allclose(_fft(fields[:, 32:])[:, 256:], 0)
    assert np.all(np.abs(points[:, 1:].real) % 128 == 64)
    assert np.all(points[:, 0] == 0)
    assert 11.0 < tx.carrier_to_signal_db(points) < 13.0


def test_transmitter_words():
    samples = np.arange(20, dtype=np.uint8)
    words = tx.pack_words(samples)
    assert words[0] == 0x0706050403020100
    assert words[2] == 0x0000000013121110


# ----------------------------------------------------------------------------
# R3: rebuilt field against the ideal KK reconstruction
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("taps", [33, 49, 63])
def test_r3_field_against_ideal(taps):
    rng = np.random.default_rng(3)
    points = tx.random_points(rng, 8, _bring_up_bits())
    samples = tx.transmit(points, rng=rng)["samples"]
    rebuilt = fe.kk_stream(samples, taps, CARRIER, carrier_phase=0x1234)
    centres, ideal = fe.kk_ideal(samples, taps, CARRIER, carrier_phase=0x1234)
    keep = centres < len(rebuilt)
    error = rebuilt[centres[keep]] - ideal[keep]
    figure = 10 * np.log10(np.sum(np.abs(ideal[keep]) ** 2) / np.sum(np.abs(error) ** 2))
    print(f"R3 TAPS={taps}: rebuilt field {figure:.1f} dB from the ideal KK reconstruction")
    assert figure >= 50.0


# ----------------------------------------------------------------------------
# R2: tone error floor on random consecutive symbols
# ----------------------------------------------------------------------------
def _fft_of_frames(frames):
    """Bins in natural order from the bit-exact FFT model."""
    from model import fft

    bins = np.zeros(frames.shape, dtype=np.complex128)
    for row, frame in enumerate(frames):
        re, im = fft.fft512_fixed(np.real(frame).astype(np.int64), np.imag(frame).astype(np.int64))
        bins[row, fft.BIN_OF_POSITION] = re + 1j * im
    return bins


def test_fft_gain_matches():
    from model import fft

    assert tx.FFT_GAIN == fft.GAIN


def _isolated_reference(samples, symbols, taps):
    """Tones of each symbol sent alone: ideal KK of its periodic waveform."""
    reference = []
    for symbol in range(symbols):
        data = samples[symbol * fe.SYMBOL_LENGTH + fe.PREFIX_LENGTH:(symbol + 1) * fe.SYMBOL_LENGTH]
        centres, field = fe.kk_ideal(np.tile(data, 3), taps, CARRIER)
        reference.append(field[(centres >= 512) & (centres < 1024)])
    return _fft(np.array(reference))


def _r2_stream(seed, symbols):
    rng = np.random.default_rng(seed)
    points = tx.random_points(rng, symbols + 1, _bring_up_bits())
    return tx.transmit(points, rng=rng)


R2_SYMBOLS = 16


@pytest.mark.parametrize("taps", [33, 49, 63])
def test_r2_tone_floor(taps):
    """Frames as the gearbox flags them, the window rotation removed."""
    samples = _r2_stream(11, R2_SYMBOLS)["samples"].astype(np.int64)
    frames = fe.receive_frames(samples, 0, taps, CARRIER)[:R2_SYMBOLS]
    measured = _fft_of_frames(frames) * np.conj(fe.window_rotation(np.arange(fe.FFT_LENGTH)))
    reference = _isolated_reference(samples, R2_SYMBOLS, taps)
    mean_db, worst_db = _floor_db(measured[1:], reference[1:])
    first_db, _ = _floor_db(measured[:1], reference[:1])
    print(f"R2 TAPS={taps}: tone error floor {mean_db:.1f} dB over tones 1 to 255, worst tone {worst_db:.1f} dB, "
          f"first frame after the restart {first_db:.1f} dB")
    assert mean_db >= 40.0


@pytest.mark.parametrize("taps", [49])
def test_r2_detects_data_window(taps):
    """The same measure on a window over the data samples (counts 32 to
    543), where the filter's forward half reaches the next prefix."""
    samples = _r2_stream(11, R2_SYMBOLS)["samples"].astype(np.int64)
    field = fe.kk_stream(samples, taps, CARRIER)
    starts = np.arange(R2_SYMBOLS) * fe.SYMBOL_LENGTH + fe.PREFIX_LENGTH
    frames = field[starts[:, None] + np.arange(fe.FFT_LENGTH)[None, :]]
    measured = _fft_of_frames(frames)
    reference = _isolated_reference(samples, R2_SYMBOLS, taps)
    mean_db, worst_db = _floor_db(measured[1:], reference[1:])
    print(f"R2 TAPS={taps}, data window: tone error floor {mean_db:.1f} dB, worst tone {worst_db:.1f} dB")
    assert mean_db < 40.0


def _equalize_and_slice(bins, bits):
    """Window taps on FFT output bins, unit gain, then the slicer: grid points."""
    tap_i, tap_q = fe.derotation_taps(np.arange(tx.TONES))
    decided = np.zeros(bins.shape, dtype=np.complex128)
    for row in range(bins.shape[0]):
        for k in range(tx.TONES):
            y_i, y_q = tone.equalize(int(tap_i[k]), int(tap_q[k]),
                                     int(bins[row, k].real), int(bins[row, k].imag))
            i_bits, q_bits = tone.axis_bits(int(bits[k]))
            a_i, _ = tone.slice_axis(tone.apply_gain(tx.UNITY_GAIN, y_i), i_bits)
            a_q, _ = tone.slice_axis(tone.apply_gain(tx.UNITY_GAIN, y_q), q_bits)
            decided[row, k] = tx.GRID_STEP * (a_i + 1j * a_q)
    return decided


def test_window_taps_ideal_field():
    """Exact field, centred window and the bit-exact FFT: every tone of every
    symbol lands on its grid point after the window tap."""
    symbols = 4
    rng = np.random.default_rng(17)
    bits = np.full(tx.TONES, 8)
    points = tx.random_points(rng, symbols, bits)
    fields = tx.symbol_fields(tx.tone_values(points))
    frames = np.round(fields[:, fe.WINDOW_START:fe.WINDOW_END])
    bins = _fft_of_frames(frames)[:, :tx.TONES]
    decided = _equalize_and_slice(bins, bits)
    assert np.array_equal(decided, points)


def test_window_taps_front_end():
    """The same through the bit-exact front end at 2 bits per tone, where the
    KK error leaves every decision intact."""
    symbols = 8
    rng = np.random.default_rng(19)
    bits = np.full(tx.TONES, 2)
    bits[0] = 0
    sent = tx.transmit(tx.random_points(rng, symbols + 1, bits), rng=rng)
    frames = fe.receive_frames(sent["samples"], 0, fe.DEFAULT_TAPS, CARRIER)[:symbols]
    bins = _fft_of_frames(frames)[:, :tx.TONES]
    decided = _equalize_and_slice(bins, bits)
    assert np.array_equal(decided[:, BAND], sent["values"][:symbols, BAND])


# Lowest tone SNR accepted at each carrier level, 1 dB under the figure of
# this seed
SNR_FLOOR = {4096: 13.0, 6144: 17.0, 8192: 19.5, 9216: 20.5, 10240: 17.5}


@pytest.mark.parametrize("carrier", sorted(SNR_FLOOR))
def test_end_to_end_tone_snr(carrier):
    """Ideal channel, bring-up loading, one-tap fit per tone, the carrier
    programmed as received."""
    symbols = 16
    rng = np.random.default_rng(13)
    sent = tx.transmit(tx.random_points(rng, symbols + 1, _bring_up_bits()), carrier=carrier, rng=rng)
    frames = fe.receive_frames(sent["samples"], 0, fe.DEFAULT_TAPS, carrier)[:symbols]
    measured = _fft_of_frames(frames)[:, BAND]
    values = sent["values"][:symbols, BAND]
    tap = (measured * np.conj(values)).sum(axis=0) / (np.abs(values) ** 2).sum(axis=0)
    error = measured - tap * values
    figure = 10 * np.log10(np.sum(np.abs(tap * values) ** 2) / np.sum(np.abs(error) ** 2))
    cspr = tx.carrier_to_signal_db(sent["values"], carrier=carrier)
    clipped = 100 * np.mean(sent["samples"] == 255)
    print(f"end to end: tone SNR {figure:.1f} dB at a CSPR of {cspr:.1f} dB "
          f"(carrier {carrier}, {clipped:.2f} % of samples at code 255)")
    assert figure >= SNR_FLOOR[carrier]


# ----------------------------------------------------------------------------
# RTL against the model
# ----------------------------------------------------------------------------
RTL_FILES = [
    "rtl/kk_coefficients.sv",
    "rtl/reset_sync.sv",
    "rtl/afe_capture.sv",
    "rtl/gearbox.sv",
    "rtl/kk_carry_save.sv",
    "rtl/kk_hilbert.sv",
    "rtl/kk_cordic_stage.sv",
    "rtl/kk_cordic.sv",
    "rtl/kk_frontend.sv",
    "tb/unit/front_tb.sv",
]


def _bench(taps):
    """Build the unit bench once per TAPS and source state."""
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    target = BUILD / f"front_tb_{taps}"
    binary = target / "front_tb"
    sources = [ROOT / name for name in RTL_FILES]
    if binary.exists() and binary.stat().st_mtime > max(path.stat().st_mtime for path in sources):
        return binary
    target.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "--top-module", "front_tb", f"-GTAPS={taps}", "--Mdir", str(target), "-o", "front_tb"]
    command += [str(path) for path in sources]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            env=dict(os.environ, MAKEFLAGS="-j4"))
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return binary


class Traffic:
    """Per-cycle stimulus of the three units, built event by event."""

    def __init__(self, cycles, rng):
        self.cycles = cycles
        self.rng = rng
        self.fields = {name: np.zeros(cycles, dtype=np.int64) for name in fe.STIMULUS_FIELDS}
        self.fields["adc_data"] = np.zeros(cycles, dtype=np.uint64)
        self.fields["word_index"] = np.zeros(cycles, dtype=np.int64)
        self.fields["rst_afe_n"][:] = 1
        self.fields["rst_dsp_n"][:] = 1

    def words(self, words, gap_rate):
        """One ADC word per clk_afe cycle, with random gaps."""
        pointer = 0
        for afe_cycle in range(self.cycles // 8):
            span = slice(afe_cycle * 8, afe_cycle * 8 + 8)
            if self.rng.random() < gap_rate or pointer >= len(words):
                self.fields["adc_data"][span] = np.uint64(self.rng.integers(0, 2**63))
                continue
            self.fields["adc_valid"][span] = 1
            self.fields["adc_data"][span] = words[pointer]
            self.fields["word_index"][span] = pointer
            pointer += 1

    def reset(self, name, start, length):
        self.fields[name][start:start + length] = 0

    def offset(self, cycle, value):
        self.fields["sample_offset"][cycle:] = value
        self.fields["offset_write"][cycle] = 1

    def symbol_count(self, cycle, value):
        self.fields["symbol_count_value"][cycle] = value
        self.fields["symbol_count_write"][cycle] = 1


def _hex_lines(values):
    return "".join(f"{int(value):032x}\n" for value in values)


def _write_vectors(stimulus, expected, taps, directory):
    f = stimulus
    word = (f["adc_data"].astype(object)
            | (f["sample_offset"].astype(object) << 64)
            | (f["symbol_count_value"].astype(object) << 74)
            | (f["adc_valid"].astype(object) << 90)
            | (f["offset_write"].astype(object) << 91)
            | (f["symbol_count_write"].astype(object) << 92)
            | (f["rst_afe_n"].astype(object) << 93)
            | (f["rst_dsp_n"].astype(object) << 94)
            | (CARRIER << 96)
            | (0x0C40 << 110))
    e = expected
    want = ((e["kk_re"].astype(object) & 0x3FFF)
            | ((e["kk_im"].astype(object) & 0x3FFF) << 14)
            | (e["kk_symbol"].astype(object) << 28)
            | (e["kk_guard"].astype(object) << 44)
            | (e["kk_valid"].astype(object) << 45)
            | (e["kk_restart"].astype(object) << 46)
            | (e["gb_sample"].astype(object) << 47)
            | (e["gb_guard"].astype(object) << 55)
            | (e["gb_valid"].astype(object) << 56)
            | (e["restart"].astype(object) << 57)
            | (e["aligned"].astype(object) << 58)
            | (e["symbol_count"].astype(object) << 59))
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stimulus.hex").write_text(_hex_lines(word))
    (directory / "expected.hex").write_text(_hex_lines(want))


def _scenario(taps, seed, phase):
    """Traffic with gaps, an offset write, a SYMBOL_COUNT write, an AFE reset
    starting in the given cycle of a clk_afe word, and a DSP reset, all in
    mid-traffic and at the minimum reset length. Both writes also land in
    the first cycle after the DSP reset ends. Offsets that follow a restart
    are chosen from a first model run so that the gearbox finds the symbols
    again, since only the timing of a write, not its value, decides which
    sample comes first."""
    rng = np.random.default_rng(seed)
    symbols = 24
    lead = 100
    points = tx.random_points(rng, symbols, _bring_up_bits())
    sent = tx.transmit(points, sample_offset=lead, rng=rng)
    cycles = 16000
    # The 30 ns minimum in whole clk_dsp cycles, 34 at the base grade. A reset
    # input released in cycle r leaves its synchronizer in cycle r + 2.
    reset_length = int(np.ceil(30000.0 / CLK_DSP_PS))
    dsp_reset = 11005
    dsp_released = dsp_reset + reset_length + 2
    events = {"first": 0, "offset": 4603, "afe_reset": 7000 + phase, "afe_offset": 7700,
              "dsp_reset": dsp_reset, "dsp_offset": dsp_released}

    def build(values):
        traffic = Traffic(cycles, np.random.default_rng(seed + 1))
        traffic.words(sent["words"], gap_rate=0.06)
        traffic.reset("rst_dsp_n", 0, 40)
        traffic.reset("rst_afe_n", 0, 40)
        traffic.fields["sample_offset"][:] = values["first"]
        traffic.symbol_count(3001, 0x1234)
        traffic.offset(events["offset"], values["offset"])
        traffic.reset("rst_afe_n", events["afe_reset"], reset_length)
        traffic.offset(events["afe_offset"], values["afe_offset"])
        traffic.reset("rst_dsp_n", events["dsp_reset"], reset_length)
        traffic.fields["sample_offset"][events["dsp_reset"]:events["dsp_offset"]] = 0
        traffic.offset(events["dsp_offset"], values["dsp_offset"])
        traffic.symbol_count(dsp_released, 0x8000)
        return traffic.fields

    # First run: find the first sample after each restart
    trial = fe.simulate(build({name: 0 for name in events}), taps, CARRIER, 0x0C40)
    values = {}
    restarts = np.nonzero(trial["restart"])[0]
    for name, cycle in events.items():
        after = restarts[restarts > cycle][0]
        emitted = np.nonzero((np.arange(cycles) > after) & (trial["gb_valid"] == 1))[0]
        index = trial["gb_index"][emitted[0]]
        true_count = (index - lead) % fe.SYMBOL_LENGTH
        values[name] = (fe.SYMBOL_LENGTH - true_count) % fe.SYMBOL_LENGTH
    stimulus = build(values)
    expected = fe.simulate(stimulus, taps, CARRIER, 0x0C40)
    assert expected["restart"][dsp_released + 1] == 1
    assert expected["restart"][dsp_released] == 0
    return sent, lead, stimulus, expected


@pytest.mark.parametrize("phase", range(8))
def test_rtl_matches_model(phase, taps=49):
    sent, lead, stimulus, expected = _scenario(taps, 21, phase)

    # Every restart is followed by outputs from count 0 only, the flags
    # follow the counts, and no output uses a line entry unwritten since
    # power-up
    valid = expected["kk_valid"] == 1
    counts = expected["kk_count"][valid]
    assert np.all(expected["kk_guard"][valid] == ((counts < 16) | (counts > 527)))
    assert np.all(expected["gb_guard"][expected["gb_valid"] == 1]
                  == fe.guard(expected["gb_count"][expected["gb_valid"] == 1]))
    assert np.all(expected["kk_known"][valid] == 1)
    restart_cycles = np.nonzero(expected["kk_restart"])[0]
    assert len(restart_cycles) >= 4
    for cycle in restart_cycles:
        following = np.nonzero(valid & (np.arange(len(valid)) > cycle))[0]
        assert expected["kk_count"][following[0]] == 0
    steps = np.diff(counts)
    assert np.all((steps == 1) | (steps == 1 - fe.SYMBOL_LENGTH)
                  | np.isin(np.nonzero(valid)[0][1:], _after_restart(expected)))

    # Between restarts the outputs equal the stream model started at the
    # first sample after the restart, and the windows of aligned symbols
    # hold counts 16 to 527
    index = expected["kk_index"]
    field = expected["kk_re"] + 1j * expected["kk_im"]
    edges = list(np.nonzero(expected["kk_restart"])[0]) + [len(valid)]
    compared = 0
    for begin, end in zip(edges[:-1], edges[1:]):
        cycles = np.nonzero(valid[begin:end])[0] + begin
        if len(cycles) == 0:
            continue
        first = index[cycles[0]]
        assert np.all(np.diff(index[cycles]) == 1)
        stream = fe.kk_stream(sent["samples"][first:], taps, CARRIER, 0x0C40)
        cycles = cycles[index[cycles] - first < len(stream)]
        assert np.array_equal(field[cycles], stream[index[cycles] - first])
        compared += len(cycles)
    assert compared > 20 * fe.SYMBOL_LENGTH
    aligned = valid & (expected["kk_guard"] == 0)
    aligned &= (index - lead) % fe.SYMBOL_LENGTH == expected["kk_count"]
    assert aligned.sum() > 10 * fe.FFT_LENGTH

    # The RTL, cycle by cycle
    binary = _bench(taps)
    directory = BUILD / f"vectors_{taps}_{phase}"
    _write_vectors(stimulus, expected, taps, directory)
    result = subprocess.run([str(binary), f"+stimulus={directory / 'stimulus.hex'}",
                             f"+expected={directory / 'expected.hex'}",
                             f"+cycles={len(expected['kk_valid'])}", f"+clk_dsp_ps={CLK_DSP_PS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout[-2000:])
    lines = result.stdout.splitlines()
    assert result.returncode == 0
    assert "BENCH PASS" in lines and "BENCH FAIL" not in lines


def _after_restart(trace):
    """Cycles of the first valid KK output after each restart or reset."""
    valid = np.nonzero(trace["kk_valid"])[0]
    marks = np.nonzero(trace["kk_restart"])[0]
    firsts = []
    for mark in marks:
        later = valid[valid > mark]
        if len(later):
            firsts.append(later[0])
    return np.array(firsts, dtype=np.int64)
