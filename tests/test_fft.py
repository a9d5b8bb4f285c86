# ----------------------------------------------------------------------------
# test_fft.py : FFT model precision and RTL against the model
# ----------------------------------------------------------------------------
import os
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import fft  # noqa: E402

BUILD = ROOT / "build" / "fft" / "test"

# clk_dsp period of the bench, the base grade's unless the environment sets it
CLK_DSP_PS = float(os.environ.get("DMTRX_CLK_DSP_PS", "888.889"))
FULL_SCALE = 1 << 13
CREST_DB = 12.0


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def dmt_symbol(rng):
    """Random 64-QAM on bins 0 to 255 at 12 dB crest factor, 14-bit.

    The scale puts the RMS of each of I and Q 12 dB below full scale, and
    the rare peaks above full scale are clipped.
    """
    levels = np.arange(-7, 8, 2)
    spectrum = np.zeros(fft.POINTS, dtype=complex)
    spectrum[:256] = rng.choice(levels, 256) + 1j * rng.choice(levels, 256)
    signal = np.fft.ifft(spectrum)
    rms = np.sqrt(np.mean(signal.real ** 2 + signal.imag ** 2) / 2)
    signal *= FULL_SCALE * 10 ** (-CREST_DB / 20) / rms
    re = np.clip(np.round(signal.real), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    im = np.clip(np.round(signal.imag), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return re, im


def test_twiddle_symmetry_matches_direct_rounding():
    for points, amplitude, _, _ in fft.ROTATIONS:
        exponent = np.arange(3 * points // 4)
        w_re, w_im = fft.twiddle(points, amplitude, exponent)
        angle = 2 * np.pi * exponent / points
        assert np.array_equal(w_re, np.round(amplitude * np.cos(angle)))
        assert np.array_equal(w_im, np.round(-amplitude * np.sin(angle)))


def test_r1_quantization_snr():
    rng = np.random.default_rng(2024)
    signal = 0.0
    error = 0.0
    occupied = fft.BIN_OF_POSITION < 256
    for _ in range(100):
        re, im = dmt_symbol(rng)
        out_re, out_im = fft.fft512_fixed(re, im)
        reference = fft.fft512_reference(re, im)
        signal += np.sum(np.abs(reference[occupied]) ** 2)
        error += np.sum(np.abs(out_re[occupied] + 1j * out_im[occupied] - reference[occupied]) ** 2)
    snr = 10 * np.log10(signal / error)
    print(f"FFT quantization SNR on occupied bins: {snr:.2f} dB")
    assert snr >= 50.0


# ----------------------------------------------------------------------------
# RTL against the model
# ----------------------------------------------------------------------------
class Traffic:
    """Cycle-by-cycle input of the FFT and the outputs the model predicts."""

    def __init__(self):
        self.cycles = []
        self.symbol = 0xFFFA

    def add(self, rst=0, restart=0, valid=0, prefix=0, re=0, im=0, symbol=None):
        self.cycles.append((rst, restart, valid, prefix, self.symbol if symbol is None else symbol, re, im))

    def idle(self, rng, count):
        for _ in range(count):
            self.add(re=int(rng.integers(-FULL_SCALE, FULL_SCALE)), im=int(rng.integers(-FULL_SCALE, FULL_SCALE)))

    def gap(self, rng):
        if rng.random() < 0.04:
            self.idle(rng, int(rng.integers(1, 4)))

    def symbol_samples(self, rng, re, im, stop=None, prefix=True, pause_at=None):
        for _ in range(32 if prefix else 0):
            self.gap(rng)
            self.add(valid=1, prefix=1, re=int(rng.integers(-FULL_SCALE, FULL_SCALE)), im=0)
        for index in range(len(re) if stop is None else stop):
            if index == pause_at:
                self.idle(rng, 60)
            self.gap(rng)
            self.add(valid=1, re=int(re[index]), im=int(im[index]))
        self.symbol = (self.symbol + 1) & 0xFFFF

    def expected(self):
        """Outputs as (cycle, position, symbol, re, im), by the rules of the
        specification: a clear drops the sample of its own cycle, the first
        511 samples after a clear make no output, and an output is lost when
        a clear comes before it reaches the ports."""
        clears = [c for c, v in enumerate(self.cycles) if v[0] or v[1]]
        outputs = []
        segment = []
        frames = {}
        for cycle, (rst, restart, valid, prefix, symbol, re, im) in enumerate(self.cycles):
            if rst or restart:
                segment = []
                frames = {}
                continue
            if not valid or prefix:
                continue
            segment.append((cycle, symbol, re, im))
            index = len(segment) - 1
            if index < 511:
                continue
            frame = (index + 1) // 512 - 1
            position = (index + 1) % 512
            if any(cycle <= c < cycle + fft.LATENCY for c in clears):
                continue
            samples = segment[512 * frame:512 * frame + 512]
            if frame not in frames:
                frames[frame] = fft.fft512_fixed([s[2] for s in samples], [s[3] for s in samples])
            out_re, out_im = frames[frame]
            outputs.append((cycle + fft.LATENCY, position, samples[511][1], int(out_re[position]), int(out_im[position])))
        return outputs


def build_traffic(rng):
    traffic = Traffic()
    traffic.add(rst=1)
    traffic.add(rst=1)
    traffic.add(rst=1)
    traffic.idle(rng, 5)

    # Symbols of each kind of content
    frames = [dmt_symbol(rng) for _ in range(3)]
    frames.append((rng.integers(-FULL_SCALE, FULL_SCALE, 512), rng.integers(-FULL_SCALE, FULL_SCALE, 512)))
    frames.append((np.full(512, FULL_SCALE - 1), np.full(512, -FULL_SCALE)))
    corner = rng.choice([-FULL_SCALE, FULL_SCALE - 1], size=(2, 512))
    frames.append((corner[0], corner[1]))
    for re, im in frames:
        traffic.symbol_samples(rng, re, im)

    # Restart in mid-frame, with a valid sample in the restart cycle
    re, im = dmt_symbol(rng)
    traffic.symbol_samples(rng, re, im, stop=300)
    traffic.add(restart=1, valid=1, re=1234, im=-1234)
    traffic.idle(rng, 6)
    for _ in range(3):
        re, im = dmt_symbol(rng)
        traffic.symbol_samples(rng, re, im)

    # Restart just after a frame's last sample, then symbols with no
    # prefix from the cycle after the restart
    re, im = dmt_symbol(rng)
    traffic.symbol_samples(rng, re, im)
    traffic.add(restart=1)
    for _ in range(2):
        re, im = dmt_symbol(rng)
        traffic.symbol_samples(rng, re, im, prefix=False)

    # Reset in mid-frame, then clean symbols with a long pause, and a flush
    re, im = dmt_symbol(rng)
    traffic.symbol_samples(rng, re, im, stop=100)
    traffic.add(rst=1)
    traffic.add(rst=1)
    traffic.idle(rng, 3)
    for pause in (None, 400):
        re, im = dmt_symbol(rng)
        traffic.symbol_samples(rng, re, im, pause_at=pause)
    re, im = dmt_symbol(rng)
    traffic.symbol_samples(rng, re, im)
    traffic.idle(rng, fft.LATENCY + 4)
    return traffic


def write_vectors(traffic, directory):
    directory.mkdir(parents=True, exist_ok=True)
    expected = traffic.expected()
    with open(directory / "stimulus.hex", "w") as handle:
        for rst, restart, valid, prefix, symbol, re, im in traffic.cycles:
            word = (rst << 63) | (restart << 62) | (valid << 61) | (prefix << 60) | (symbol << 44)
            word |= ((im & 0x3FFF) << 14) | (re & 0x3FFF)
            handle.write(f"{word:016x}\n")
    with open(directory / "expected.hex", "w") as handle:
        for cycle, position, symbol, re, im in expected:
            word = (cycle << 64) | (position << 48) | (symbol << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)
            handle.write(f"{word:024x}\n")
    with open(directory / "counts.hex", "w") as handle:
        handle.write(f"{len(traffic.cycles):08x}\n{len(expected):08x}\n")
    return expected


def bench_sources():
    sources = [ROOT / "tb" / "unit" / "fft_tb.sv", ROOT / "rtl" / "fft512.sv"]
    sources += sorted((ROOT / "rtl").glob("fft_*.sv"))
    sources += [ROOT / "rtl" / "mem_rf2p.sv", ROOT / "rtl" / "clock_gate.sv", ROOT / "tb" / "cells" / "asap7_cells.sv"]
    sources += sorted((ROOT / "tb" / "macros").glob("fakeregfile_*.sv"))
    return [str(source) for source in sources]


def check_bench_output(result):
    print(result.stdout[-2000:])
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("BENCH")]
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts == ["BENCH PASS"]


def make_vectors(name):
    rng = np.random.default_rng(7)
    traffic = build_traffic(rng)
    directory = BUILD / name
    expected = write_vectors(traffic, directory)
    assert len(expected) > 9 * 512
    return directory


def test_rtl_matches_model():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    vectors = make_vectors("vectors")
    object_dir = BUILD / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "fft_tb", "--Mdir", str(object_dir), "-o", "fft_tb",
               "-CFLAGS", "-O1"] + bench_sources()
    build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    result = subprocess.run([str(object_dir / "fft_tb"), f"+vectors={vectors}", f"+clk_dsp_ps={CLK_DSP_PS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    check_bench_output(result)


def test_rtl_matches_model_four_state():
    """The same run under Icarus, where an unknown reaching a valid output fails."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog is not on PATH")
    vectors = make_vectors("vectors_four_state")
    image = BUILD / "fft_tb.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-s", "fft_tb", "-o", str(image)] + bench_sources(),
                           cwd=ROOT, capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    result = subprocess.run(["vvp", "-n", str(image), f"+vectors={vectors}", f"+clk_dsp_ps={CLK_DSP_PS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    check_bench_output(result)
