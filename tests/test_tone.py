# ----------------------------------------------------------------------------
# test_tone.py : tone processor and packer against their models
# ----------------------------------------------------------------------------
import os
import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model.front_end import window_rotation  # noqa: E402
from model.packer import Packer  # noqa: E402
from model.tone import (  # noqa: E402
    ToneProcessor, bitrev8, port_landing, training_points, initial_taps,
    WINDOW_LOAD_ACTIVE, WINDOW_LOAD_SHADOW, WINDOW_LIMITS, WINDOW_SNR, WINDOW_TAP,
    WINDOW_ERROR_POWER, WINDOW_DECISION_POWER, TAP_READ_CYCLE, TAP_WRITE_CYCLE,
    TONE_OUT_CYCLE, SNAPSHOT_WRITE_CYCLE, FRAME_EVENT_CYCLE, PACKER_OUT_CYCLE)

BUILD = ROOT / 'build' / 'tone'

# clk_dsp period of the bench, the base grade's unless the environment sets it
CLK_DSP_PS = float(os.environ.get('DMTRX_CLK_DSP_PS', '888.889'))

SOURCES = [
    'tb/unit/tone_tb.sv',
    'rtl/tone_processor.sv',
    'rtl/tone_control.sv',
    'rtl/tone_init.sv',
    'rtl/tone_access.sv',
    'rtl/tone_equalizer.sv',
    'rtl/tone_demapper.sv',
    'rtl/tone_lms.sv',
    'rtl/tone_snr.sv',
    'rtl/tone_adder.sv',
    'rtl/tone_compressor.sv',
    'rtl/tone_partial_products.sv',
    'rtl/tone_leading_one.sv',
    'rtl/tone_log2_fraction.sv',
    'rtl/packer.sv',
    'rtl/mem_rf2p.sv',
    'rtl/mem_sp256x32.sv',
    'rtl/clock_gate.sv',
    'tb/macros/fakeregfile_128x64.sv',
    'tb/macros/fakeram7_256x32.sv',
    'tb/cells/asap7_cells.sv',
]


# ----------------------------------------------------------------------------
# Stimulus builder, which runs the model alongside
# ----------------------------------------------------------------------------
class Scenario:
    """Cycle-by-cycle stimulus with the model's expectations."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.rows = []
        self.static = dict(lms_enable=1, snr_enable=1, mu_shift=12,
                           window_log2=4, training_symbols=0,
                           engine_busy=0, engine_reading=0)
        self.model = ToneProcessor()
        self.packer = Packer()
        self.words = []
        self.tones = []
        self.acks = []
        self.snr_reads = []
        self.shadow_reads = []
        self.events = []
        self.pending_ack_until = 0

    # Rows ---------------------------------------------------------------------
    def cycle(self, **pulse):
        fields = dict(self.static)
        fields.update(pulse)
        word = 0
        word |= fields.get('rst', 0) << 0
        word |= fields.get('fft_valid', 0) << 1
        word |= fields.get('restart', 0) << 2
        word |= fields.get('mem_req', 0) << 3
        word |= fields.get('mem_write', 0) << 4
        word |= fields.get('snr_read', 0) << 5
        word |= fields.get('shadow_access', 0) << 6
        word |= fields.get('shadow_write', 0) << 7
        word |= fields.get('swap_arm', 0) << 8
        word |= fields['engine_reading'] << 9
        word |= fields['engine_busy'] << 10
        word |= fields['lms_enable'] << 11
        word |= fields['snr_enable'] << 12
        word |= (fields.get('fft_re', 0) & 0xFFFF) << 16
        word |= (fields.get('fft_im', 0) & 0xFFFF) << 32
        word |= (fields.get('fft_position', 0) & 0x1FF) << 48
        word |= (fields.get('fft_symbol', 0) & 0xFFFF) << 64
        word |= (fields.get('mem_window', 0) & 0xF) << 80
        word |= (fields.get('mem_tone', 0) & 0xFF) << 84
        word |= (fields.get('mem_wdata', 0) & ((1 << 64) - 1)) << 92
        word |= (fields.get('snr_read_tone', 0) & 0xFF) << 156
        word |= (fields.get('shadow_tone', 0) & 0xFF) << 164
        word |= (fields.get('shadow_wdata', 0) & 0xFFFF) << 172
        word |= (fields.get('swap_symbol', 0) & 0xFFFF) << 188
        word |= (fields['mu_shift'] & 0x1F) << 204
        word |= (fields['window_log2'] & 0xF) << 209
        word |= (fields['training_symbols'] & 0xFFFF) << 213
        self.rows.append(word)
        return len(self.rows) - 1

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def now(self):
        return len(self.rows)

    # Reset --------------------------------------------------------------------
    def reset(self):
        self.idle(2)
        for _ in range(4):
            self.cycle(rst=1)
        self.model.reset()
        self.packer.restart()
        self.events.append(('init', self.now() + 257))
        self.idle(262)

    # Register port between frames ---------------------------------------------
    def port(self, window, tone_number, value=None):
        write = value is not None
        self.cycle(mem_req=1, mem_write=int(write), mem_window=window,
                   mem_tone=tone_number, mem_wdata=value or 0)
        if write:
            self.model.write(window, tone_number, value, self.static['engine_busy'])
            self.acks.append(None)
        else:
            self.acks.append(self.model.read(window, tone_number))
        self.idle(24)

    # Engine -------------------------------------------------------------------
    def engine_table(self, entries):
        for tone_number, entry in enumerate(entries):
            self.cycle(shadow_access=1, shadow_write=1, shadow_tone=tone_number,
                       shadow_wdata=entry)
            self.model.shadow_write(tone_number, entry)
        self.idle(4)

    def engine_reads(self, tones_read, shadow=False):
        for tone_number in tones_read:
            if shadow:
                self.cycle(shadow_access=1, shadow_tone=tone_number)
                self.shadow_reads.append(self.model.shadow_read(tone_number))
            else:
                self.cycle(snr_read=1, snr_read_tone=tone_number)
                self.snr_reads.append(self.model.snr_read(tone_number))
        self.idle(4)

    def engine_reads_with_port(self, tones_read, window, tone_number, shadow=False):
        """Engine reads every cycle with a register-port read of the same
        memory in the middle, which the engine displaces until it stops."""
        for index, k in enumerate(tones_read):
            fields = {}
            if index == 3:
                fields.update(mem_req=1, mem_window=window, mem_tone=tone_number)
                self.acks.append(self.model.read(window, tone_number))
            if shadow:
                fields.update(shadow_access=1, shadow_tone=k)
                self.shadow_reads.append(self.model.shadow_read(k))
            else:
                fields.update(snr_read=1, snr_read_tone=k)
                self.snr_reads.append(self.model.snr_read(k))
            self.cycle(**fields)
        self.idle(24)

    def port_pair(self, first, second):
        """Two tap writes, the second requested right after the first is
        acknowledged, so that it waits for the spacing of port tap writes."""
        self.cycle(mem_req=1, mem_write=1, mem_window=WINDOW_TAP, mem_tone=first[0],
                   mem_wdata=first[1])
        self.idle(4)
        self.cycle(mem_req=1, mem_write=1, mem_window=WINDOW_TAP, mem_tone=second[0],
                   mem_wdata=second[1])
        for tone_number, value in (first, second):
            self.model.write(WINDOW_TAP, tone_number, value)
            self.acks.append(None)
        self.idle(30)

    def arm(self, symbol):
        self.cycle(swap_arm=1, swap_symbol=symbol)
        self.model.arm_swap(symbol)

    # Frames -------------------------------------------------------------------
    def reset_with_access(self, window, tone_number):
        """rst for the minimum length, then a port read requested in the
        first cycle after it, which waits for the sweep."""
        for _ in range(34):
            self.cycle(rst=1)
        self.model.reset()
        self.packer.restart()
        self.events.append(('init', self.now() + 257))
        self.cycle(mem_req=1, mem_window=window, mem_tone=tone_number)
        self.acks.append(self.model.read(window, tone_number))
        self.idle(280)

    def frame(self, values, symbol, count=256, mid_accesses=(), tap_races=(),
              then='restart'):
        """FFT frame: position p in cycle start + p, then the prefix gap.

        mid_accesses: (m, window, tone, value or None) issued when tone m
        arrives; the tone must not be in flight then. tap_races: (m, delta,
        value) issue a TAP write of tone bitrev8(m) delta cycles after tone m
        arrives.
        """
        config = self.model.config
        config.mu_shift = self.static['mu_shift']
        config.lms_enable = bool(self.static['lms_enable'])
        config.window_log2 = self.static['window_log2']
        config.snr_enable = bool(self.static['snr_enable'])
        config.training_symbols = self.static['training_symbols']
        start = self.now()

        # Accesses by the cycle of their request
        requests = {}
        accesses = {}
        for m, window, tone_number, value in mid_accesses:
            requests[start + 2 * m] = (window, tone_number, value)
            if value is None:
                accesses.setdefault(m, []).append(('read', window, tone_number))
            else:
                accesses.setdefault(m, []).append(('write', window, tone_number, value))

        # Tap writes against the update: land before the read or after it
        table = self.model.tables[self.model.role]
        if self.model.swap_pending and ((symbol - self.model.swap_symbol) & 0xFFFF) < 0x8000:
            table = self.model.tables[1 - self.model.role]
        busy = set()
        if config.lms_enable:
            for m in range(count):
                if table[bitrev8(m)] & 15:
                    busy.add(start + 2 * m + TAP_WRITE_CYCLE)
        for m, delta, value in tap_races:
            request = start + 2 * m + delta
            requests[request] = (WINDOW_TAP, bitrev8(m), value)
            landing = port_landing(request, busy, {start + 2 * m + TAP_READ_CYCLE})
            position = m if landing < start + 2 * m + TAP_READ_CYCLE else m + 1
            accesses.setdefault(position, []).append(('write', WINDOW_TAP, bitrev8(m), value))

        for position in range(512):
            if position >= 2 * count:
                break
            fields = {}
            if position % 2 == 0:
                k = bitrev8(position // 2)
                fields.update(fft_re=values[k][0], fft_im=values[k][1])
            else:
                fields.update(fft_re=self.random.randrange(65536),
                              fft_im=self.random.randrange(65536))
            fields.update(fft_valid=1, fft_position=position, fft_symbol=symbol)
            request = requests.get(self.now())
            if request:
                window, tone_number, value = request
                fields.update(mem_req=1, mem_write=int(value is not None),
                              mem_window=window, mem_tone=tone_number,
                              mem_wdata=value or 0)
            self.cycle(**fields)

        result = self.model.process_frame(values, symbol, count=count,
                                          engine_reading=bool(self.static['engine_reading']),
                                          engine_busy=bool(self.static['engine_busy']),
                                          accesses=accesses)
        reads = iter(result.reads)
        for request_cycle in sorted(requests):
            window, tone_number, value = requests[request_cycle]
            if value is None:
                self.acks.append(next(reads))
            else:
                self.acks.append(None)

        if result.swap_done:
            self.events.append(('swap', start + FRAME_EVENT_CYCLE))
        if result.snapshot_skipped:
            self.events.append(('skip', start + FRAME_EVENT_CYCLE))
        if result.snapshot_done:
            self.events.append(('done', start + 510 + SNAPSHOT_WRITE_CYCLE))

        if count == 256:
            for index, (bit_count, bits) in enumerate(result.tones):
                self.tones.append((bit_count, bits, int(index == 255)))
            for data, last in self.packer.push_frame(result.tones):
                self.words.append((data, int(last)))
        else:
            # Restart in the cycle after the last tone presented. A tone
            # shown to the packer in the restart cycle itself is not packed.
            restart = start + 2 * count
            shown = [m for m in range(len(result.tones))
                     if start + 2 * m + TONE_OUT_CYCLE <= restart]
            for m in shown:
                bit_count, bits = result.tones[m]
                self.tones.append((bit_count, bits, 0))
                if start + 2 * m + TONE_OUT_CYCLE < restart:
                    for data, last in self.packer.push(bit_count, bits, False):
                        self.words.append((data, int(last)))
            if then == 'restart':
                self.cycle(restart=1)
                self.packer.restart()
                self.model.restart()
        return start

    def gap(self, count=34):
        self.idle(count)

    # Output -------------------------------------------------------------------
    def write(self, path):
        with open(path, 'w') as handle:
            for word in self.rows:
                handle.write(f'{word:064x}\n')


def random_values(rng, scale):
    return [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(256)]


ROTATION = window_rotation(np.arange(256))


def constellation_values(rng, sequence_points=None, amplitude=1.0, noise=6.0):
    """Bins of 7-bit points (or the given points) as the centred FFT window
    rotates them, with Gaussian noise."""
    values = []
    for k in range(256):
        if sequence_points is not None:
            point = sequence_points[k]
        else:
            point = complex(64 * (2 * rng.randrange(16) - 15), 64 * (2 * rng.randrange(8) - 7))
        bin_value = amplitude * point * ROTATION[k]
        values.append((int(round(bin_value.real + rng.gauss(0, noise))),
                       int(round(bin_value.imag + rng.gauss(0, noise)))))
    return values


# ----------------------------------------------------------------------------
# Bench run
# ----------------------------------------------------------------------------
@pytest.fixture(scope='module')
def bench_binary():
    out = BUILD / 'verilator'
    out.mkdir(parents=True, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-UNOPTFLAT', '--top', 'tone_tb', '-Mdir', str(out), '-o', 'tone_tb']
    command += [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, cwd=out, capture_output=True)
    return out / 'tone_tb'


def run_bench(binary, scenario, name):
    stimulus = BUILD / f'{name}.hex'
    scenario.write(stimulus)
    completed = subprocess.run([str(binary), f'+stimulus={stimulus}', f'+cycles={scenario.now()}',
                                f'+clk_dsp_ps={CLK_DSP_PS}'],
                               capture_output=True, text=True, check=False, timeout=120)
    lines = completed.stdout.splitlines()
    assert any(line.startswith('BENCH PASS') for line in lines), completed.stdout[-2000:]
    found = dict(words=[], tones=[], acks=[], snr=[], shadow=[], events=[], swept=[])
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == 'W':
            found['words'].append((int(parts[2], 16), int(parts[3]), int(parts[1])))
        elif parts[0] == 'T':
            found['tones'].append((int(parts[2]), int(parts[3], 16), int(parts[4])))
        elif parts[0] == 'A':
            found['acks'].append(int(parts[2], 16))
        elif parts[0] == 'S':
            found['snr'].append(int(parts[2], 16))
        elif parts[0] == 'H':
            found['shadow'].append(int(parts[2], 16))
        elif parts[0] == 'P':
            found['swept'].append(int(parts[2]))
        elif parts[0] == 'E':
            found['events'].append((parts[2], int(parts[1])))
        elif parts[0] == 'I':
            found['events'].append(('init', int(parts[1])))
            assert parts[2] == '0', 'u_load_a must be active after reset'
    return found


def compare(scenario, found):
    assert found['tones'] == scenario.tones
    assert [(data, last) for data, last, _ in found['words']] == scenario.words
    assert len(found['acks']) == len(scenario.acks)
    for index, (got, expected) in enumerate(zip(found['acks'], scenario.acks)):
        if expected is not None:
            assert got == expected, f'ack {index}: {got:016x} against {expected:016x}'
    assert found['snr'] == scenario.snr_reads
    assert found['shadow'] == scenario.shadow_reads
    assert sorted(found['events'], key=lambda e: e[1]) == sorted(scenario.events, key=lambda e: e[1])


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
def mixed_loading(rng):
    entries = []
    for k in range(256):
        bits = rng.choice([0, 1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 15])
        gain = rng.choice([0, 128, 256, 256, 300, 511, 4095, rng.randrange(4096)])
        entries.append((gain << 4) | bits)
    return entries


def test_bench_against_model(bench_binary):
    """Frames with training, mixed loading, LMS, windows, a swap, restarts,
    every memory window and tap writes in each phase of the update."""
    rng = random.Random(7)
    scenario = Scenario(11)
    scenario.reset()
    symbol = 0xFFF9

    # Training after the restart, bring-up loading
    scenario.static.update(training_symbols=2, window_log2=1, mu_shift=3)
    points = training_points(2)
    for index in range(2):
        values = constellation_values(rng, [p for p in points[index]])
        scenario.frame(values, symbol)
        symbol = (symbol + 1) & 0xFFFF
        scenario.gap()

    # Data at bring-up loading, a window of two frames and its snapshot pass
    for _ in range(3):
        scenario.frame(constellation_values(rng), symbol)
        symbol = (symbol + 1) & 0xFFFF
        scenario.gap()

    # Engine writes a mixed table into the shadow and arms a swap across the wrap
    scenario.static.update(engine_busy=1)
    scenario.engine_table(mixed_loading(rng))
    scenario.port(WINDOW_LOAD_SHADOW, 3, 0x12345678)
    scenario.engine_reads(range(0, 256, 17), shadow=True)
    scenario.arm((symbol + 2) & 0xFFFF)
    scenario.static.update(engine_busy=0)
    for _ in range(3):
        scenario.frame(random_values(rng, 2048), symbol)
        symbol = (symbol + 1) & 0xFFFF
        scenario.gap()

    # Every window, between frames
    for window, tone_number, value in [
            (WINDOW_LOAD_ACTIVE, 5, 0x0000_2004),
            (WINDOW_LOAD_ACTIVE, 130, 0x0000_1001),
            (WINDOW_LOAD_SHADOW, 7, 0x0000_0108),
            (WINDOW_LIMITS, 9, 0x0100_0010),
            (WINDOW_LIMITS, 200, 0x8000_FFFF),
            (WINDOW_TAP, 11, 0x0123_4567_3000_0000),
            (WINDOW_TAP, 140, (0xF000_0000 << 32) | 0x2000_0000),
            (WINDOW_SNR, 1, 0x5555),
            (WINDOW_ERROR_POWER, 2, 1),
            (8, 2, 1)]:
        scenario.port(window, tone_number, value)
    for window in [WINDOW_LOAD_ACTIVE, WINDOW_LOAD_SHADOW, WINDOW_LIMITS, WINDOW_SNR,
                   WINDOW_TAP, WINDOW_ERROR_POWER, WINDOW_DECISION_POWER, 8, 0]:
        for tone_number in (1, 5, 9, 11, 140, 200):
            scenario.port(window, tone_number)
    scenario.engine_reads(range(256))
    scenario.engine_reads(range(0, 256, 5), shadow=True)
    scenario.engine_reads_with_port(range(40), WINDOW_SNR, 77)
    scenario.engine_reads_with_port(range(40, 80), WINDOW_LOAD_SHADOW, 78, shadow=True)
    scenario.engine_reads_with_port(range(80, 120), WINDOW_LOAD_ACTIVE, 79, shadow=True)
    scenario.port_pair((21, 0x1111_2222_3333_4444), (22, 0x5555_6666_7777_8888))
    scenario.port(WINDOW_TAP, 21)
    scenario.port(WINDOW_TAP, 22)

    # Streaming frames with varied step size and accesses in the free slots
    for index in range(4):
        scenario.static.update(mu_shift=[0, 9, 20, 31][index])
        accesses = [(40, WINDOW_LIMITS, bitrev8(200), 0x0040_0400 + index),
                    (80, WINDOW_TAP, bitrev8(10), None),
                    (120, WINDOW_ERROR_POWER, bitrev8(20), None),
                    (160, WINDOW_LOAD_ACTIVE, bitrev8(30), None),
                    (200, WINDOW_DECISION_POWER, bitrev8(100), None),
                    (230, WINDOW_SNR, bitrev8(120), None)]
        scenario.frame(random_values(rng, [300, 4096, 32768, 1024][index]), symbol,
                       mid_accesses=accesses)
        symbol = (symbol + 1) & 0xFFFF
        scenario.gap()

    # A window end while the engine reads the SNR table
    scenario.static.update(engine_reading=1)
    for _ in range(2):
        scenario.frame(random_values(rng, 1024), symbol)
        symbol = (symbol + 1) & 0xFFFF
        scenario.gap()
    scenario.static.update(engine_reading=0)

    # Tap writes in every phase against the update of the same tone
    scenario.static.update(mu_shift=2)
    deltas = list(range(-4, 18))
    while deltas:
        races = []
        for m in range(8, 250, 30):
            if deltas:
                races.append((m, deltas.pop(0), rng.randrange(1 << 64)))
        scenario.frame(random_values(rng, 1024), symbol, tap_races=races)
        symbol = (symbol + 1) & 0xFFFF
        scenario.gap()

    # Restart in mid-frame, then training again and data
    scenario.frame(random_values(rng, 1024), symbol, count=100)
    scenario.gap(60)
    symbol = (symbol + 7) & 0xFFFF
    scenario.static.update(training_symbols=1)
    for _ in range(3):
        scenario.frame(random_values(rng, 1024), symbol)
        symbol = (symbol + 1) & 0xFFFF
        scenario.gap()
    for tone_number in (0, 1, 2, 3, 200, 255):
        for window in (WINDOW_TAP, WINDOW_ERROR_POWER, WINDOW_DECISION_POWER, WINDOW_SNR):
            scenario.port(window, tone_number)

    # rst in mid-frame after a swap, an access in the first cycle after it,
    # then data at the bring-up loading on table A
    scenario.frame(random_values(rng, 1024), symbol, count=150, then='reset')
    scenario.reset_with_access(WINDOW_TAP, 3)
    scenario.port(WINDOW_LOAD_SHADOW, 9, 0x0000_1003)
    scenario.port(WINDOW_LOAD_ACTIVE, 9)
    scenario.port(WINDOW_LOAD_SHADOW, 9)
    scenario.port(WINDOW_LIMITS, 9)
    for _ in range(2):
        scenario.frame(constellation_values(rng), symbol)
        symbol = (symbol + 1) & 0xFFFF
        scenario.gap()
    scenario.idle(40)

    found = run_bench(bench_binary, scenario, 'against_model')
    compare(scenario, found)


# Swept taps as {Q, I} words, exp(+j pi k/16) in Q2.30
SWEPT_TAPS = {
    0: 0x00000000_40000000,
    1: 0x0C7C5C1E_3EC52FA0,
    4: 0x2D413CCD_2D413CCD,
    8: 0x40000000_00000000,
    16: 0x00000000_C0000000,
    24: 0xC0000000_00000000,
    31: 0xF383A3E2_3EC52FA0,
    100: 0x2D413CCD_2D413CCD,
    128: 0x00000000_40000000,
    200: 0x40000000_00000000,
    255: 0xF383A3E2_3EC52FA0,
}


def test_sweep_writes_window_taps(bench_binary):
    """TAP reads after reset return the window taps, checked against the
    model, the values above and the bench's own cos and sin."""
    scenario = Scenario(13)
    scenario.reset()
    tones = sorted(SWEPT_TAPS)
    for tone_number in tones:
        scenario.port(WINDOW_TAP, tone_number)
    scenario.idle(10)
    found = run_bench(bench_binary, scenario, 'swept_taps')
    compare(scenario, found)
    assert found['acks'] == [SWEPT_TAPS[k] for k in tones]
    assert found['swept'] == tones


def test_swept_taps_cancel_the_window_rotation():
    """Without noise, 7-bit points rotated by the centred window are decided
    exactly by the taps of the sweep, in every tone."""
    rng = random.Random(23)
    points = [complex(64 * (2 * rng.randrange(16) - 15), 64 * (2 * rng.randrange(8) - 7))
              for _ in range(256)]
    model = ToneProcessor()
    model.config.lms_enable = False
    result = model.process_frame(constellation_values(rng, points, noise=0.0), 0)
    for m, (bit_count, bits) in enumerate(result.tones):
        point = points[bitrev8(m)]
        index_i = (int(point.real) // 64 + 15) // 2
        index_q = (int(point.imag) // 64 + 7) // 2
        assert (bit_count, bits) == (7, ((index_i ^ (index_i >> 1)) << 3) | (index_q ^ (index_q >> 1)))
    tap_i, tap_q = initial_taps()
    assert (tap_i[31], tap_q[31]) == (0x3EC52FA0, -0x0C7C5C1E)


def test_latency_and_full_symbol(bench_binary):
    """Every tone at 7 bits: 56 words per symbol, fec_last 12 cycles after the
    last tone is presented."""
    rng = random.Random(3)
    scenario = Scenario(5)
    scenario.reset()
    starts = []
    for index in range(2):
        starts.append(scenario.frame(constellation_values(rng), 40 + index))
        scenario.gap()
    scenario.idle(20)
    found = run_bench(bench_binary, scenario, 'latency')
    compare(scenario, found)
    lasts = [cycle for _, last, cycle in found['words'] if last]
    assert len(found['words']) == 112
    assert lasts == [start + 510 + PACKER_OUT_CYCLE for start in starts]


def test_notched_tone_is_kept_and_reloaded():
    """A tone held at 0 bits keeps its tap, sums and snapshot over several
    windows, and is measured again once it is loaded."""
    rng = random.Random(2)
    model = ToneProcessor()
    model.config.window_log2 = 1
    notch = 37

    def frame(symbol):
        return model.process_frame(constellation_values(rng), symbol)

    for symbol in range(6):
        frame(symbol)
    assert model.snr[notch] != 0
    kept = (model.tap_i[notch], model.tap_q[notch], model.error_power[notch],
            model.decision_power[notch], model.snr[notch])

    model.shadow_write(notch, 0x1000)
    for k in range(256):
        if k != notch:
            model.shadow_write(k, model.tables[model.role][k] & 0xFFFF)
    model.arm_swap(6)
    for symbol in range(6, 14):
        result = frame(symbol)
        assert result.tones[[bitrev8(m) for m in range(256)].index(notch)] == (0, 0)
    assert (model.tap_i[notch], model.tap_q[notch], model.error_power[notch],
            model.decision_power[notch], model.snr[notch]) == kept

    model.shadow_write(notch, 0x1007)
    model.arm_swap(14)
    snapshots = 0
    for symbol in range(14, 20):
        snapshots += frame(symbol).snapshot_done
    assert snapshots >= 2
    assert model.decision_power[notch] != kept[3]
    assert model.snr[notch] != 0


def test_training_points_follow_the_sequence():
    """The first training points after a restart come from PRBS15 seeded with
    ones: the first two bits are 0, so tone 0 gets +64 +64j."""
    points = training_points(2)
    assert points[0][0] == complex(64, 64)
    values = {p for frame in points for p in frame}
    assert values <= {complex(a, b) for a in (64, -64) for b in (64, -64)}
    assert points[0] != points[1]
