# ----------------------------------------------------------------------------
# gen_vectors.py : generates the top-level bench vectors in tests/cases/bench
# ----------------------------------------------------------------------------
"""Generates the vector sets of the top-level testbench (tb/dmtrx_tb.sv).

Run from the repository root:

    python3 -m model.gen_vectors            write every set
    python3 -m model.gen_vectors --check    compare with the committed files

Each set NAME is written as tests/cases/bench/NAME_*.hex:

    NAME_param.hex  64 parameter words (P_* below), 32 bits each
    NAME_adc.hex    ADC words, 64 bits; the first word is a lead word whose
                    samples precede the first symbol
    NAME_fec.hex    expected FEC words of every frame, 32 bits
    NAME_frame.hex  per frame: word count in bits 31:20, first word in 19:0;
                    a set that the bench plays round and round (P_CYCLIC)
                    holds each frame twice, following its predecessor and,
                    from index P_SYMBOLS on, as the first after a restart
    NAME_table.hex  16-bit tables: engine entries and SNR snapshots

Frame n of a set is the frame of symbol n of its stream.
"""
import sys
from pathlib import Path

import numpy as np

from model import dmtrx
from model import front_end
from model import loading
from model import oam
from model import tone
from model import transmitter

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "bench"

LEAD = 8
SAMPLE_OFFSET = 8
CARRIER = transmitter.DEFAULT_CARRIER
BRING_UP_BITS = 7
LMS_ON = 0x10C
LMS_OFF = 0x00C
SNR_DEFAULT = 0x104
SNR_OFF = 0x004
REALIGN_OFFSET = 300

# Parameter words, shared with the bench
P_SYMBOLS = 0
P_LEAD = 1
P_CARRIER_LEVEL = 2
P_CARRIER_PHASE = 3
P_LMS_CONTROL = 4
P_SNR_CONTROL = 5
P_TRAINING = 6
P_GAP_LOG2 = 7
P_SAMPLE_OFFSET = 8
P_FRAME_BITS = 9
P_CYCLIC = 10
P_COMPARE_FRAMES = 11
P_TAPS = 12
P_WINDOW_SHIFT = 13
P_RUN = 16
PARAMS = 64


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
def bring_up_points(rng, symbols):
    """Random points at the bring-up loading. Tone 0 sends nothing, because
    the KK receiver cannot recover the field's mean phase."""
    bits = np.full(transmitter.TONES, BRING_UP_BITS)
    points = transmitter.random_points(rng, symbols, bits)
    points[:, 0] = 0
    return points


def stream(points, rng, gains=transmitter.UNITY_GAIN, channel=None):
    """ADC samples: LEAD samples of an extra symbol, then the symbols."""
    sent = transmitter.transmit(points, gains=gains, carrier=CARRIER, channel=channel,
                                sample_offset=LEAD, rng=rng)
    return sent["samples"].astype(np.int64)


def cyclic_output(receiver, samples, symbols):
    """Frames of a stream that the bench may play round and round, with LMS
    off so that a frame depends only on its samples and its neighbours'.

    Returns 2 * symbols frames: first each symbol's frame after its
    predecessor in the cycle, then its frame as the first after a restart,
    when the filter line holds nothing older than count 0.
    """
    length = front_end.SYMBOL_LENGTH
    body = samples[LEAD:]
    last = body[(symbols - 1) * length:]
    extended = np.concatenate([samples[:LEAD], last, body, body[:2 * length]])
    following = receiver.receive(extended, SAMPLE_OFFSET, frames=symbols + 1)[1:]
    first = []
    for symbol in range(symbols):
        start = LEAD + symbol * length
        window = np.concatenate([body, body])[symbol * length:(symbol + 2) * length]
        restarted = np.concatenate([samples[start - LEAD:start] if symbol else samples[:LEAD], window])
        first.append(receiver.receive(restarted, SAMPLE_OFFSET, frames=1)[0])
    return following + first


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------
class VectorSet:
    def __init__(self, name):
        self.name = name
        self.params = [0] * PARAMS
        self.adc = []
        self.fec = []
        self.frames = []
        self.tables = []

    def set_stream(self, samples):
        self.adc = [int(w) for w in transmitter.pack_words(samples.astype(np.uint8))]

    def set_frames(self, frame_words):
        self.fec = []
        self.frames = []
        for words in frame_words:
            self.frames.append((len(words) << 20) | len(self.fec))
            self.fec.extend(words)

    def add_table(self, values):
        """Append a table of 16-bit values; returns its first index."""
        start = len(self.tables)
        self.tables.extend(int(v) & 0xFFFF for v in values)
        return start

    def files(self):
        def lines(values, digits, comment):
            return f"// {self.name}: {comment}\n" + "".join(f"{v:0{digits}x}\n" for v in values)

        return {
            f"{self.name}_param.hex": lines(self.params, 8, "parameters"),
            f"{self.name}_adc.hex": lines(self.adc, 16, "ADC words"),
            f"{self.name}_fec.hex": lines(self.fec, 8, "expected FEC words"),
            f"{self.name}_frame.hex": lines(self.frames, 8, "words and first word of each frame"),
            f"{self.name}_table.hex": lines(self.tables, 4, "tables"),
        }


def common_params(vector_set, symbols, lms_control, snr_control=SNR_DEFAULT, training=0):
    p = vector_set.params
    p[P_SYMBOLS] = symbols
    p[P_LEAD] = LEAD
    p[P_CARRIER_LEVEL] = CARRIER
    p[P_CARRIER_PHASE] = 0
    p[P_LMS_CONTROL] = lms_control
    p[P_SNR_CONTROL] = snr_control
    p[P_TRAINING] = training
    p[P_GAP_LOG2] = 0x300
    p[P_SAMPLE_OFFSET] = SAMPLE_OFFSET
    p[P_FRAME_BITS] = BRING_UP_BITS * transmitter.TONES
    tap_i, tap_q = tone.initial_taps()
    halves = []
    for value_i, value_q in zip(tap_i, tap_q):
        word = ((value_q & 0xFFFFFFFF) << 32) | (value_i & 0xFFFFFFFF)
        halves.extend((word >> shift) & 0xFFFF for shift in (0, 16, 32, 48))
    p[P_TAPS] = vector_set.add_table(halves)


def configured_receiver(lms_control, snr_control=SNR_DEFAULT, training=0):
    receiver = dmtrx.Receiver(carrier_level=CARRIER)
    config = receiver.tone.config
    config.mu_shift = lms_control & 0x1F
    config.lms_enable = bool(lms_control & 0x100)
    config.window_log2 = snr_control & 0xF
    config.snr_enable = bool(snr_control & 0x100)
    config.training_symbols = training
    return receiver


# ----------------------------------------------------------------------------
# Sets
# ----------------------------------------------------------------------------
WORKLOAD_SNAPSHOT = 16


def workload_set():
    """Sustained traffic at the bring-up loading, LMS and SNR at their
    defaults, from a restart after reset. The snapshot pass of frame 16
    falls in the run."""
    symbols = 22
    rng = np.random.default_rng(2101)
    vector_set = VectorSet("workload")
    common_params(vector_set, symbols, LMS_ON)
    vector_set.params[P_COMPARE_FRAMES] = 20
    samples = stream(bring_up_points(rng, symbols), rng)
    receiver = configured_receiver(LMS_ON)
    output = receiver.receive(samples, SAMPLE_OFFSET)
    assert dmtrx.last_flags_valid(output)
    vector_set.set_stream(samples)
    vector_set.set_frames(dmtrx.words_of_frames(output))

    # The one snapshot of the run, at the default window of 16 frames
    snapshots = [index for index, (_, result) in enumerate(output) if result.snapshot_done]
    assert snapshots == [WORKLOAD_SNAPSHOT]
    vector_set.params[P_RUN] = vector_set.add_table([int(v) & 0xFFFF for v in receiver.tone.snr])
    vector_set.params[P_RUN + 1] = WORKLOAD_SNAPSHOT
    return vector_set


def ideal_set():
    """Eight symbols played round and round with LMS off, so that every
    frame depends on its own samples alone. Used by runs that restart the
    data path at times the bench does not choose. SNR is off, so the
    snapshot stays cleared and the engine's tables are known."""
    symbols = 8
    rng = np.random.default_rng(2102)
    vector_set = VectorSet("ideal")
    common_params(vector_set, symbols, LMS_OFF, SNR_OFF)
    vector_set.params[P_CYCLIC] = 1
    vector_set.params[P_RUN] = REALIGN_OFFSET
    zero = [0] * transmitter.TONES
    vector_set.params[P_RUN + 1] = vector_set.add_table(dmtrx.engine_table(zero)[0])
    vector_set.params[P_RUN + 2] = vector_set.add_table(dmtrx.engine_table(zero, bit_target=1600)[0])
    entries, _, cycles = dmtrx.engine_table(zero, bit_target=1100)
    vector_set.params[P_RUN + 3] = vector_set.add_table(entries)
    vector_set.params[P_RUN + 4] = cycles
    samples = stream(bring_up_points(rng, symbols), rng)
    receiver = configured_receiver(LMS_OFF, SNR_OFF)
    output = cyclic_output(receiver, samples, symbols)
    assert len(output) == 2 * symbols and dmtrx.last_flags_valid(output)
    vector_set.set_stream(samples)
    vector_set.set_frames(dmtrx.words_of_frames(output))
    return vector_set


def registers_set():
    """No traffic. The table of an engine run on the cleared snapshot, in
    which every increment ties with every other tone's."""
    vector_set = VectorSet("registers")
    common_params(vector_set, 2, LMS_ON)
    vector_set.set_stream(np.zeros(LEAD + 2 * front_end.SYMBOL_LENGTH, dtype=np.int64))
    vector_set.set_frames([[], []])
    entries, _, cycles = dmtrx.engine_table([0] * transmitter.TONES)
    vector_set.params[P_RUN] = vector_set.add_table(entries)
    vector_set.params[P_RUN + 1] = cycles
    return vector_set


def tie_target(snapshot, gap_log2=0x300):
    """A bit target that stops the greedy allocation inside a group of tied
    increments, so that only the lower tones of the group get their bit."""
    costs = sorted(loading.first_increment(int(v), gap_log2) + 256 * j
                   for v in snapshot for j in range(loading.MAX_BITS))
    for index in range(600, 1700):
        if costs[index] == costs[index + 1] and costs[index - 1] != costs[index]:
            target = index + 1
            greedy_bits = loading.allocate_greedy(snapshot, gap_log2, target)[1]
            if int(np.sum(greedy_bits)) == target:
                return target
    raise AssertionError("no tie group to split")


def budget_stop(snapshot, gap_log2=0x300, bits=1000):
    """An energy budget on which the greedy allocation stops near 'bits'."""
    greedy_bits = loading.allocate_greedy(snapshot, gap_log2, bits)[1]
    budget = loading.total_power(greedy_bits, snapshot, gap_log2) + 1
    stopped = loading.allocate_greedy(snapshot, gap_log2, loading.MAX_TARGET, budget)[1]
    assert int(np.sum(stopped)) < loading.MAX_TARGET
    return budget


def channel_response(slope=0.35):
    """Amplitude falling linearly across the band, as a short channel with
    some loss at the top would give."""
    return 1.0 - slope * np.arange(transmitter.TONES) / transmitter.TONES


ENGINE_STARTS = (5, 21, 37)
ENGINE_WINDOW_LOG2 = 2
LOOP_LEAD = 2
LOOP_MARGIN = 8
LOOP_FIRST = 62

# Rough cycles from a symbol's first sample to the first tone of its frame,
# and of an engine run, for choosing the loop's start: an error of a few
# hundred cycles still leaves the start inside the same frame.
FRAME_LEAD_ESTIMATE = 1150 - 523
ENGINE_ESTIMATE = 5000


def loop_symbol():
    """Symbol C at whose middle the loop's engine writes its header. The
    start then lands near the middle of a frame 2 mod 4, clear of every
    snapshot pass and window end."""
    for symbol in range(LOOP_FIRST, LOOP_FIRST + 8):
        start = 544 * symbol + 272 - ENGINE_ESTIMATE
        frame = (start - FRAME_LEAD_ESTIMATE) // 544
        if frame % 4 == 2:
            return symbol, frame
    raise AssertionError


def loaded_points(rng, symbols, entries):
    bits = np.array([e & 15 for e in entries])
    points = transmitter.random_points(rng, symbols, np.minimum(bits, 8))
    points[:, 0] = 0
    gains = np.array([(e >> 4) & 0xFFF for e in entries])
    return points, np.broadcast_to(gains, points.shape)


def engine_set():
    """LMS and SNR on, one snapshot every 4 frames. The engine is started
    after frames 5, 21 and 37 and reads the snapshots of frames 4, 20 and 36:
    with the default settings, with a bit target that splits a tie group,
    and with an energy budget that stops it first. These messages are late
    (margin 0) and abandoned.

    Then the loop closes: a start placed so that the header falls in symbol
    C gives S = C + 10, the far end sends the new table's bits and gains from
    symbol S on, the SNR window restarts at the swap, and a last engine run
    reads the first snapshot after the swap, which carries each tone's own
    gain."""
    symbols = 100
    snr_control = 0x100 | ENGINE_WINDOW_LOG2
    rng = np.random.default_rng(2105)
    vector_set = VectorSet("engine")
    common_params(vector_set, symbols, LMS_ON, snr_control)
    vector_set.params[P_COMPARE_FRAMES] = symbols - 2
    loop, loop_frame = loop_symbol()
    swap = loop + LOOP_LEAD + LOOP_MARGIN
    last_start = swap + 4

    # Bring-up symbols up to S, then the first pass of the model for the
    # snapshot that the loop's engine reads
    first_points = bring_up_points(rng, swap)
    first = transmitter.transmit(first_points, carrier=CARRIER, channel=channel_response(),
                                 noise_rms=6.0, sample_offset=LEAD, rng=rng)
    probe = configured_receiver(LMS_ON, snr_control)
    snapshots = {}

    def record(receiver, index, number):
        snapshots[index] = list(receiver.tone.snr)
        return None

    probe.receive(first["samples"].astype(np.int64), SAMPLE_OFFSET, frames=loop_frame + 1, before_frame=record)
    loop_snapshot = snapshots[loop_frame]
    loop_entries, loop_bits, loop_cycles = dmtrx.engine_table(loop_snapshot)

    # The far end switches at S
    later_points, later_gains = loaded_points(rng, symbols - swap, loop_entries)
    later = transmitter.transmit(later_points, gains=later_gains, carrier=CARRIER, channel=channel_response(),
                                 noise_rms=6.0, rng=rng)
    samples = np.concatenate([first["samples"], later["samples"]]).astype(np.int64)

    def before_frame(receiver, index, number):
        snapshots[index] = list(receiver.tone.snr)
        if index == loop + 1:
            for k, value in enumerate(loop_entries):
                receiver.tone.shadow_write(k, value)
            receiver.tone.arm_swap(swap)
        return None

    receiver = configured_receiver(LMS_ON, snr_control)
    output = receiver.receive(samples, SAMPLE_OFFSET, before_frame=before_frame)
    assert dmtrx.last_flags_valid(output)
    assert output[swap][1].swap_done and snapshots[loop_frame] == loop_snapshot
    assert output[swap + 4][1].snapshot_done
    vector_set.set_stream(samples)
    vector_set.set_frames(dmtrx.words_of_frames(output))

    # Engine runs: frame, bit target, energy budget, snapshot
    first_snapshot, second, third = (snapshots[f + 1] for f in ENGINE_STARTS)
    after_swap = snapshots[last_start + 1]
    settings = [(loading.MAX_TARGET, 0xFFFFFFFF, first_snapshot),
                (tie_target(second), 0xFFFFFFFF, second),
                (loading.MAX_TARGET, budget_stop(third, bits=700), third),
                (loading.MAX_TARGET, 0xFFFFFFFF, loop_snapshot),
                (loading.MAX_TARGET, 0xFFFFFFFF, after_swap)]
    starts = ENGINE_STARTS + (loop_frame, last_start)
    p = vector_set.params
    for run, (frame, (target, budget, snapshot)) in enumerate(zip(starts, settings)):
        entries, _, cycles = dmtrx.engine_table(snapshot, 0x300, target, budget)
        base = P_RUN + 8 * run
        p[base] = frame
        p[base + 1] = target
        p[base + 2] = budget
        p[base + 3] = vector_set.add_table(entries)
        p[base + 4] = cycles
        p[base + 5] = vector_set.add_table([int(v) & 0xFFFF for v in snapshot])
    assert p[P_RUN + 8 * 3 + 4] == loop_cycles
    p[P_RUN + 8 * 3 + 6] = loop
    p[P_RUN + 8 * 3 + 7] = swap
    return vector_set


SNAPSHOT_STARTS = (5, 26)
SNAPSHOT_SKIPPED = 28


def snapshot_set():
    """One snapshot every 2 frames. The first start lands in the pass of
    frame 6 and waits for it; the second lands just before frame 28, whose
    pass is then skipped because the engine is reading the table."""
    symbols = 44
    snr_control = 0x101
    rng = np.random.default_rng(2107)
    vector_set = VectorSet("snapshot")
    common_params(vector_set, symbols, LMS_ON, snr_control)
    vector_set.params[P_COMPARE_FRAMES] = symbols - 2
    sent = transmitter.transmit(bring_up_points(rng, symbols), carrier=CARRIER, channel=channel_response(),
                                noise_rms=6.0, sample_offset=LEAD, rng=rng)
    samples = sent["samples"].astype(np.int64)
    snapshots = {}

    def before_frame(receiver, index, number):
        snapshots[index] = list(receiver.tone.snr)
        return {"engine_reading": index == SNAPSHOT_SKIPPED}

    receiver = configured_receiver(LMS_ON, snr_control)
    output = receiver.receive(samples, SAMPLE_OFFSET, before_frame=before_frame)
    assert dmtrx.last_flags_valid(output)
    assert output[SNAPSHOT_SKIPPED][1].snapshot_skipped
    vector_set.set_stream(samples)
    vector_set.set_frames(dmtrx.words_of_frames(output))

    # The first engine reads the pass of frame 6, the second that of frame 26
    p = vector_set.params
    read_after = (7, SNAPSHOT_SKIPPED)
    assert snapshots[read_after[0]] != snapshots[SNAPSHOT_STARTS[0]]
    for run, (frame, after) in enumerate(zip(SNAPSHOT_STARTS, read_after)):
        entries, _, cycles = dmtrx.engine_table(snapshots[after])
        base = P_RUN + 8 * run
        p[base] = frame
        p[base + 3] = vector_set.add_table(entries)
        p[base + 4] = cycles
        p[base + 5] = vector_set.add_table([int(v) & 0xFFFF for v in snapshots[after]])
        p[base + 6] = vector_set.add_table([int(v) & 0xFFFF for v in snapshots[frame + 1]])
    return vector_set


NOTCH_TONE = 64
NOTCH_WRITE = 3
NOTCH_ENGINE = 8
NOTCH_RELOAD = 26


def notch_set():
    """Tone 64 is set to 0 bits by a LOAD_ACTIVE write after frame 3 and
    loaded again after frame 26. Tone 64 is processed third in tone order, so
    a write that lands inside the next frame takes effect one frame later,
    and the far end sends nothing on it in those frames. An engine started
    after frame 8 reads the snapshot that the notched tone kept."""
    symbols = 36
    snr_control = 0x101
    notched = range(NOTCH_WRITE + 2, NOTCH_RELOAD + 2)
    rng = np.random.default_rng(2109)
    vector_set = VectorSet("notch")
    common_params(vector_set, symbols, LMS_ON, snr_control)
    vector_set.params[P_COMPARE_FRAMES] = symbols - 2
    points = bring_up_points(rng, symbols)
    points[list(notched), NOTCH_TONE] = 0
    samples = stream(points, rng)
    kept = {}
    snapshots = {}

    def before_frame(receiver, index, number):
        processor = receiver.tone
        if index == notched.start:
            processor.tables[processor.role][NOTCH_TONE] = 0x1000
            kept["tap"] = ((processor.tap_q[NOTCH_TONE] & 0xFFFFFFFF) << 32) | (processor.tap_i[NOTCH_TONE] & 0xFFFFFFFF)
            kept["error"] = processor.error_power[NOTCH_TONE]
            kept["decision"] = processor.decision_power[NOTCH_TONE]
            kept["snr"] = processor.snr[NOTCH_TONE]
        if index == notched.stop:
            processor.tables[processor.role][NOTCH_TONE] = 0x1007
        snapshots[index] = list(processor.snr)
        return None

    receiver = configured_receiver(LMS_ON, snr_control)
    output = receiver.receive(samples, SAMPLE_OFFSET, before_frame=before_frame)
    assert dmtrx.last_flags_valid(output)
    assert receiver.tone.snr[NOTCH_TONE] != kept["snr"]
    vector_set.set_stream(samples)
    vector_set.set_frames(dmtrx.words_of_frames(output))

    snapshot = snapshots[NOTCH_ENGINE + 1]
    assert snapshot[NOTCH_TONE] == kept["snr"]
    entries, bits, cycles = dmtrx.engine_table(snapshot)
    assert bits[NOTCH_TONE] > 0
    p = vector_set.params
    p[P_RUN] = NOTCH_TONE
    p[P_RUN + 1] = NOTCH_WRITE
    p[P_RUN + 2] = NOTCH_ENGINE
    p[P_RUN + 3] = NOTCH_RELOAD
    p[P_RUN + 4] = vector_set.add_table(entries)
    p[P_RUN + 5] = cycles
    p[P_RUN + 6] = vector_set.add_table([int(v) & 0xFFFF for v in snapshot])
    for word, value in enumerate((kept["tap"], kept["error"], kept["decision"])):
        p[P_RUN + 8 + 2 * word] = value & 0xFFFFFFFF
        p[P_RUN + 9 + 2 * word] = value >> 32
    p[P_RUN + 14] = kept["snr"] & 0xFFFF
    return vector_set


TAP_FIRST_POSITION = 96
TAP_POSITIONS = 128
TAP_LIMITS = 0x7FFF0000


def tap_set():
    """LMS on. The tones at tone-order positions 96 to 223 have an update
    limit of 0, so their update writes back the tap it read, and the bench's
    port writes change only tap bits that the equalizer does not use."""
    symbols = 48
    rng = np.random.default_rng(2111)
    vector_set = VectorSet("tap")
    common_params(vector_set, symbols, LMS_ON)
    vector_set.params[P_COMPARE_FRAMES] = symbols - 2
    vector_set.params[P_RUN] = TAP_FIRST_POSITION
    vector_set.params[P_RUN + 1] = TAP_POSITIONS
    vector_set.params[P_RUN + 2] = TAP_LIMITS
    samples = stream(bring_up_points(rng, symbols), rng)
    receiver = configured_receiver(LMS_ON)
    for position in range(TAP_FIRST_POSITION, TAP_FIRST_POSITION + TAP_POSITIONS):
        receiver.tone.limits[tone.bitrev8(position)] = TAP_LIMITS
    output = receiver.receive(samples, SAMPLE_OFFSET)
    assert dmtrx.last_flags_valid(output)
    tap_i, tap_q = tone.initial_taps()
    for position in range(TAP_FIRST_POSITION, TAP_FIRST_POSITION + TAP_POSITIONS):
        k = tone.bitrev8(position)
        assert (receiver.tone.tap_i[k], receiver.tone.tap_q[k]) == (tap_i[k], tap_q[k])
    vector_set.set_stream(samples)
    vector_set.set_frames(dmtrx.words_of_frames(output))
    return vector_set


TRAINING_FRAMES = 8
TRAINING_MU_SHIFT = 1
TRAINING_BITS = 2
TRAINING_LIMITS = 0x7FFFFFFF


def training_run(samples, training, shift, symbols):
    """Frames of the training set's stream for a receiver restarted at set
    symbol 1, with the window 'shift' samples early."""
    receiver = configured_receiver(0x100 | TRAINING_MU_SHIFT, SNR_DEFAULT, training)
    entry = (transmitter.UNITY_GAIN << 4) | TRAINING_BITS
    for k in range(transmitter.TONES):
        receiver.tone.tables[0][k] = entry
        receiver.tone.limits[k] = TRAINING_LIMITS
    start = LEAD + front_end.SYMBOL_LENGTH - SAMPLE_OFFSET - shift
    return receiver.receive(samples[start:], SAMPLE_OFFSET, frames=symbols - 3)


def decision_errors(output, points):
    """Tones 1 to 255 decided differently from the points sent, per frame."""
    errors = []
    for index, (_, result) in enumerate(output):
        if result.training:
            continue
        wrong = 0
        for position, (_, code) in enumerate(result.tones):
            k = tone.bitrev8(position)
            point = points[index + 1, k]
            if k and code != ((int(point.real > 0) << 1) | int(point.imag > 0)):
                wrong += 1
        errors.append(wrong)
    return errors


def training_set():
    """The window one sample early rotates tone k by up to half a turn. All
    tones carry 2 bits with the update limits opened. After 8 training frames
    every decision is right, where without training most are wrong."""
    symbols = 28
    shift = 1
    rng = np.random.default_rng(2113)
    vector_set = VectorSet("training")
    lms_control = 0x100 | TRAINING_MU_SHIFT
    common_params(vector_set, symbols, lms_control, training=TRAINING_FRAMES)
    p = vector_set.params
    p[P_COMPARE_FRAMES] = symbols - 2
    p[P_WINDOW_SHIFT] = shift
    p[P_FRAME_BITS] = TRAINING_BITS * transmitter.TONES
    p[P_RUN] = (transmitter.UNITY_GAIN << 4) | TRAINING_BITS
    p[P_RUN + 1] = TRAINING_LIMITS
    points = transmitter.random_points(rng, symbols, np.full(transmitter.TONES, TRAINING_BITS))
    points[1:1 + TRAINING_FRAMES] = np.array(tone.training_points(TRAINING_FRAMES))
    points[:, 0] = 0
    samples = stream(points, rng)

    output = training_run(samples, TRAINING_FRAMES, shift, symbols)
    assert dmtrx.last_flags_valid(output)
    assert all(not words for words, _ in output[:TRAINING_FRAMES])
    assert max(decision_errors(output, points)) == 0
    untrained = decision_errors(training_run(samples, 0, shift, symbols), points)
    assert min(untrained) > 100
    vector_set.set_stream(samples)
    vector_set.set_frames([[]] + dmtrx.words_of_frames(output))
    return vector_set


LOADING_WINDOW_LOG2 = 2
LOADING_FIRST_FRAMES = 15
LOADING_LATE_POSITIONS = range(250, 256)
LOADING_BIG_TONE = 37
LOADING_BIG_GAIN = 1024
LOADING_BIG_VALUE = 40000
LOADING_BIG_SYMBOLS = (11, 12, 13, 14)
LOADING_CHECKED = (LOADING_BIG_TONE, 1, 5, 100, 127, 128, 200, 233, 255)
LOADING_SMALL_GAINS = (1, 3, 9, 27, 81)
LOADING_FRESH_TONE = 128
LOADING_FRESH_ENTRY = 0x1002
LOADING_FRESH_FRAME = 12
LOADING_EMPTY_START = 16
LOADING_EMPTY_FRAMES = 3
LOADING_ONE_BIT = 0x1001
LOADING_PHASE = 0x0553
LOADING_LIMITS = (0x1000_0400, 0x2000_0400, 0x3000_0400, 0x4000_0400,
                  0x7FFF_0001, 0x7FFF_0010, 0x7FFF_0100, 0x7FFF_2000, 0x0800_0003)
LOADING_LATE_WRITE = 100


def packer_case(bits_in_order):
    """Packer state before a frame's last tone and that tone's bit count:
    (word held, fill, last bits)."""
    fill = 0
    held = False
    for count in bits_in_order[:-1]:
        count = min(count, 8)
        if held and count:
            held = False
        total = fill + count
        if total >= 32:
            held = True
        fill = total % 32
    return held, fill, min(bits_in_order[-1], 8)


# Every way a frame's last tone can end the frame at the packer
PACKER_CASES = (
    ("held word, no fill, last tone with bits", lambda h, f, b: h and f == 0 and b > 0),
    ("held word, fill, last tone with bits", lambda h, f, b: h and f > 0 and b > 0),
    ("held word, fill, last tone empty", lambda h, f, b: h and f > 0 and b == 0),
    ("held word, no fill, last tone empty", lambda h, f, b: h and f == 0 and b == 0),
    ("last tone wraps", lambda h, f, b: not h and f + b > 32),
    ("last tone fills the word", lambda h, f, b: not h and f + b == 32),
    ("last tone ends a part word", lambda h, f, b: not h and 0 < f + b < 32 and b > 0),
    ("part word, last tone empty", lambda h, f, b: not h and f > 0 and b == 0),
)


def tie_edge_target(snapshot, gap_log2=0x300):
    """A bit target whose threshold t* splits a group of tied increments
    while a tone outside that group has t* - c a multiple of 256 below 0 or
    above 1,792. The tie rule must pass that tone over, and giving it the
    bit would change the table."""
    costs = [loading.first_increment(int(v), gap_log2) for v in snapshot]
    for target in range(1000, loading.MAX_TARGET):
        _, bits, _, low, _ = loading.allocate(snapshot, gap_log2, target)
        below = sum(loading.tone_bits_below(low, c) for c in costs)
        ties = [k for k, c in enumerate(costs) if 0 <= low - c <= 1792 and (low - c) % 256 == 0]
        outside = [k for k, c in enumerate(costs) if (low - c) % 256 == 0 and k not in ties]
        if int(np.sum(bits)) == target and below < target < below + len(ties) \
                and outside and outside[0] < ties[target - below - 1]:
            return target
    raise AssertionError("no target at a tie edge")


def loading_set():
    """Mixed loading from 0 to 8 bits, with bit fields above 8 and gains up
    to 4095, LMS on and a snapshot every 4 frames. After frames 0 to 7 the
    entries of the last six tones in tone order are rewritten, so that
    frames 1 to 8 end the packer's symbol in each of its eight ways. A
    large tone on symbols 11 to 14 clips the ADC at both ends and saturates
    the tone's equalizer output. Five tones carry gains from 1 to 81 with
    nothing sent on them. Tone 128, unloaded until then, gets 2 bits at the
    snapshot of frame 12, whose value then comes from sums of 0.
    CARRIER_PHASE is 0x0553, and the far end turns every tone by the same
    angle. Nine tones have tap bounds from 0.25 to 1.0 or update limits
    from 2^-18 to 2^-5. The stream stops after symbol 15, so that frames 0 to 14 leave
    the FFT, and the engine runs on the snapshot of frame 12 with a bit
    target at a tie edge. Then every entry is set to 0 bits: symbols
    16 to 18 after a restart send no word, and a one-bit entry of the last
    tone written during symbol 19 gives one word per frame from there on."""
    symbols = 23
    snr_control = 0x100 | LOADING_WINDOW_LOG2
    rng = np.random.default_rng(2117)
    vector_set = VectorSet("loading")
    common_params(vector_set, symbols, LMS_ON, snr_control)
    p = vector_set.params
    p[P_COMPARE_FRAMES] = symbols - 1
    p[P_CARRIER_PHASE] = LOADING_PHASE
    turn = np.full(transmitter.TONES, np.exp(2j * np.pi * LOADING_PHASE / 65536))

    # Base table by tone number
    tones = transmitter.TONES
    bits = rng.choice(np.arange(1, 9), size=tones, p=[.15, .1, .1, .1, .1, .1, .1, .25])
    bits[rng.choice(np.arange(1, tones), 12, replace=False)] = 0
    bits[0] = 0
    fields = bits.copy()
    over = rng.choice(np.arange(1, tones), 6, replace=False)
    fields[over] = rng.integers(9, 16, 6)
    gains = rng.integers(192, 400, tones)
    gains[rng.choice(np.arange(1, tones), 4, replace=False)] = 4095
    gains[LOADING_BIG_TONE] = LOADING_BIG_GAIN
    fields[LOADING_BIG_TONE] = 8
    quiet = rng.choice(np.arange(130, tones), len(LOADING_SMALL_GAINS), replace=False)
    gains[quiet] = LOADING_SMALL_GAINS
    fields[quiet] = rng.integers(1, 3, len(quiet))
    fields[LOADING_FRESH_TONE] = 0
    base = [int((g << 4) | f) for g, f in zip(gains, fields)]

    # Tap bounds from 0.25 to 1.0 and update limits from 2^-18 to 2^-5
    special = set(quiet) | set(over) | {0, LOADING_BIG_TONE, LOADING_FRESH_TONE}
    special |= {tone.bitrev8(m) for m in LOADING_LATE_POSITIONS}
    plain = [k for k in range(tones) if fields[k] > 0 and k not in special]
    limited = [int(k) for k in rng.choice(plain, len(LOADING_LIMITS), replace=False)]

    # Last six tones of each case frame, found by a search over bit counts
    late_tones = [tone.bitrev8(m) for m in LOADING_LATE_POSITIONS]
    order = [tone.bitrev8(m) for m in range(tones)]
    cases = []
    for _, matches in PACKER_CASES:
        for _ in range(10000):
            late = [int(v) for v in rng.integers(0, 9, len(late_tones))]
            if rng.random() < 0.5:
                late[-1] = 0
            entries = dict(zip(late_tones, late))
            in_order = [entries.get(k, min(base[k] & 15, 8)) for k in order]
            if matches(*packer_case(in_order)):
                break
        else:
            raise AssertionError("no late loading for a packer case")
        cases.append([int((rng.integers(192, 400) << 4) | (b if b < 8 else int(rng.integers(8, 16))))
                      for b in late])

    def table_of_frame(index):
        table = list(base)
        if 1 <= index:
            late = cases[min(index, len(cases)) - 1]
            for k, entry in zip(late_tones, late):
                table[k] = entry
        if index >= LOADING_FRESH_FRAME:
            table[LOADING_FRESH_TONE] = LOADING_FRESH_ENTRY
        return table

    # Points sent with each frame's table, and the large tone
    first_points = np.zeros((LOADING_EMPTY_START, tones), dtype=np.complex128)
    first_gains = np.zeros((LOADING_EMPTY_START, tones))
    for index in range(LOADING_EMPTY_START):
        table = table_of_frame(index)
        frame_bits = np.minimum([e & 15 for e in table], 8)
        first_points[index] = transmitter.random_points(rng, 1, frame_bits)[0]
        first_gains[index] = [(e >> 4) & 0xFFF for e in table]
    first_points[:, 0] = 0
    first_points[:, quiet] = 0
    for index in LOADING_BIG_SYMBOLS:
        first_points[index, LOADING_BIG_TONE] = (LOADING_BIG_VALUE * LOADING_BIG_GAIN / transmitter.UNITY_GAIN
                                                 * np.exp(1j * np.pi * LOADING_BIG_TONE / 16))
    first = transmitter.transmit(first_points, gains=first_gains, carrier=CARRIER, channel=turn,
                                 sample_offset=LEAD, rng=rng)
    one_bit = np.zeros(tones, dtype=np.int64)
    one_bit[255] = 1
    later_points = transmitter.random_points(rng, symbols - LOADING_EMPTY_START, one_bit)
    later = transmitter.transmit(later_points, carrier=CARRIER, channel=turn, rng=rng)
    samples = np.concatenate([first["samples"], later["samples"]]).astype(np.int64)
    clipped = first["samples"][LEAD + LOADING_BIG_SYMBOLS[0] * front_end.SYMBOL_LENGTH:]
    assert np.any(clipped == 0) and np.any(clipped == 255)

    # Frames 0 to 14, the late entries landing inside each case frame
    receiver = configured_receiver(LMS_ON, snr_control)
    receiver.carrier_phase = LOADING_PHASE
    for k, entry in enumerate(base):
        receiver.tone.tables[0][k] = entry
    for k, limits in zip(limited, LOADING_LIMITS):
        receiver.tone.limits[k] = limits

    def before_frame(receiver, index, number):
        if 1 <= index <= len(cases):
            writes = [('write', tone.WINDOW_LOAD_ACTIVE, k, entry) for k, entry in zip(late_tones, cases[index - 1])]
            return {"accesses": {LOADING_LATE_WRITE: writes}}
        if index == LOADING_FRESH_FRAME - 1:
            write = ('write', tone.WINDOW_LOAD_ACTIVE, LOADING_FRESH_TONE, LOADING_FRESH_ENTRY)
            return {"accesses": {LOADING_LATE_WRITE: [write]}}
        if index == LOADING_FRESH_FRAME:
            assert receiver.tone.decision_power[LOADING_FRESH_TONE] == 0, "fresh tone never measured"
        return None

    end = LEAD + (LOADING_FIRST_FRAMES + 1) * front_end.SYMBOL_LENGTH
    output = receiver.receive(samples[:end], SAMPLE_OFFSET, frames=LOADING_FIRST_FRAMES, before_frame=before_frame)
    assert dmtrx.last_flags_valid(output)
    for index, _ in enumerate(PACKER_CASES):
        assert output[index + 1][0], "every case frame carries words"
    processor = receiver.tone
    snr = [int(v) & 0xFFFF for v in processor.snr]
    checked = []
    checked_tones = list(LOADING_CHECKED) + limited[:5]
    for k in checked_tones:
        for value in (processor.read(tone.WINDOW_TAP, k), processor.error_power[k], processor.decision_power[k]):
            checked.extend((value >> shift) & 0xFFFF for shift in (0, 16, 32, 48))
    assert processor.error_power[LOADING_BIG_TONE] >> 32, "error power above 32 bits"
    engine_target = tie_edge_target(snr)
    engine_entries, _, engine_cycles = dmtrx.engine_table(snr, 0x300, engine_target)

    # Empty table, then one bit on the last tone from symbol 19 on
    for k in range(tones):
        processor.tables[processor.role][k] = 0x1000
    receiver.restart()
    start = LEAD + LOADING_EMPTY_START * front_end.SYMBOL_LENGTH - SAMPLE_OFFSET

    def before_empty(receiver, index, number):
        if index == LOADING_EMPTY_FRAMES:
            return {"accesses": {LOADING_LATE_WRITE: [('write', tone.WINDOW_LOAD_ACTIVE, 255, LOADING_ONE_BIT)]}}
        return None

    empty = receiver.receive(samples[start:], SAMPLE_OFFSET, frames=symbols - 1 - LOADING_EMPTY_START,
                             before_frame=before_empty)
    assert all(not words for words, _ in empty[:LOADING_EMPTY_FRAMES])
    assert all(len(words) == 1 for words, _ in empty[LOADING_EMPTY_FRAMES:])

    vector_set.set_stream(samples)
    vector_set.set_frames(dmtrx.words_of_frames(output) + [[]] + dmtrx.words_of_frames(empty) + [[]])
    p[P_RUN] = vector_set.add_table(base)
    p[P_RUN + 1] = vector_set.add_table(late_tones + [e for late in cases for e in late])
    p[P_RUN + 2] = len(cases)
    p[P_RUN + 3] = LOADING_FIRST_FRAMES
    p[P_RUN + 4] = vector_set.add_table(snr)
    p[P_RUN + 5] = len(checked_tones)
    p[P_RUN + 6] = vector_set.add_table(checked_tones)
    p[P_RUN + 7] = vector_set.add_table(checked)
    p[P_RUN + 8] = LOADING_EMPTY_START
    p[P_RUN + 9] = LOADING_EMPTY_FRAMES
    p[P_RUN + 10] = LOADING_ONE_BIT
    p[P_RUN + 11] = LOADING_FRESH_FRAME
    p[P_RUN + 12] = LOADING_FRESH_TONE
    p[P_RUN + 13] = LOADING_FRESH_ENTRY
    p[P_RUN + 14] = engine_target
    p[P_RUN + 15] = vector_set.add_table(engine_entries)
    p[P_RUN + 16] = engine_cycles
    p[P_RUN + 17] = len(limited)
    p[P_RUN + 18] = vector_set.add_table([v for k, limits in zip(limited, LOADING_LIMITS)
                                          for v in (k, limits & 0xFFFF, limits >> 16)])
    return vector_set


LIMITS_SYMBOLS = 11
LIMITS_FRAMES = 10
LIMITS_MU_SHIFT = 17
LIMITS_BOUND = 0x7FF0_0000
LIMITS_FIRST_TONE = 7
LIMITS_TONE_STEP = 15


def limits_set():
    """LMS with MU_SHIFT 17 at the bring-up loading, and 16 tones with an
    update limit of a single bit, U = 2^i for i = 0 to 15 (2^-18 to 2^-3).
    A step of either sign that lies inside its limit carries from the
    limit's one bit through every higher bit of the limit compares, so the
    16 tones take that carry from each bit of the limit field. The stream
    stops after symbol 10, which brings frame 9 out of the FFT, and the taps
    of the 16 tones are compared. The engine then runs on the snapshot,
    which no window end has changed since reset. The bench plays this set
    with the functional clocks and with every domain on scan_clk."""
    rng = np.random.default_rng(2119)
    lms_control = 0x100 | LIMITS_MU_SHIFT
    vector_set = VectorSet("limits")
    common_params(vector_set, LIMITS_SYMBOLS, lms_control)
    p = vector_set.params
    p[P_COMPARE_FRAMES] = LIMITS_FRAMES
    samples = stream(bring_up_points(rng, LIMITS_SYMBOLS), rng)
    limited = [LIMITS_FIRST_TONE + LIMITS_TONE_STEP * i for i in range(16)]
    receiver = configured_receiver(lms_control)
    for i, k in enumerate(limited):
        receiver.tone.limits[k] = LIMITS_BOUND | (1 << i)

    # The steps of the limited tones are recorded around the model's update.
    # Their tap bound sets their LIMITS words apart from the default.
    steps = {k: [] for k in limited}
    tone_of_limits = {LIMITS_BOUND | (1 << i): k for i, k in enumerate(limited)}
    update = tone.lms_step

    def recorded(tap, product, mu_shift, limits):
        if limits in tone_of_limits:
            steps[tone_of_limits[limits]].append((product << 16) >> mu_shift)
        return update(tap, product, mu_shift, limits)

    end = LEAD + (LIMITS_FRAMES + 1) * front_end.SYMBOL_LENGTH
    tone.lms_step = recorded
    try:
        output = receiver.receive(samples[:end], SAMPLE_OFFSET, frames=LIMITS_FRAMES)
    finally:
        tone.lms_step = update
    assert dmtrx.last_flags_valid(output)
    for i, k in enumerate(limited):
        limit = tone.update_limit(LIMITS_BOUND | (1 << i))
        assert any(0 <= s < limit for s in steps[k]), f"tone {k}: no step from 0 up to its limit"
        assert any(-limit < s < 0 for s in steps[k]), f"tone {k}: no negative step inside its limit"
    vector_set.set_stream(samples)
    vector_set.set_frames(dmtrx.words_of_frames(output))

    processor = receiver.tone
    taps = []
    for k in limited:
        value = processor.read(tone.WINDOW_TAP, k)
        taps.extend((value >> shift) & 0xFFFF for shift in (0, 16, 32, 48))
    entries, _, cycles = dmtrx.engine_table([0] * transmitter.TONES)
    p[P_RUN] = len(limited)
    p[P_RUN + 1] = vector_set.add_table(limited)
    p[P_RUN + 2] = vector_set.add_table([v for i in range(16) for v in ((1 << i), LIMITS_BOUND >> 16)])
    p[P_RUN + 3] = vector_set.add_table(taps)
    p[P_RUN + 4] = vector_set.add_table(entries)
    p[P_RUN + 5] = cycles
    return vector_set


SETS = {
    "workload": workload_set,
    "ideal": ideal_set,
    "registers": registers_set,
    "engine": engine_set,
    "snapshot": snapshot_set,
    "notch": notch_set,
    "tap": tap_set,
    "training": training_set,
    "loading": loading_set,
    "limits": limits_set,
}


def generate(names=None):
    files = {}
    for name in names or SETS:
        files.update(SETS[name]().files())
    return files


def main(argv):
    check = "--check" in argv
    names = [a for a in argv if not a.startswith("--")] or None
    files = generate(names)
    stale = []
    CASES.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        path = CASES / name
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if check and stale:
        print("stale:", " ".join(stale))
        return 1
    print(f"{'checked' if check else 'wrote'} {len(files)} files in {CASES.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
