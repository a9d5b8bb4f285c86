# ----------------------------------------------------------------------------
# loading_figure.py : engine loading and error-free rate, default carrier
# ----------------------------------------------------------------------------
"""Run from the repository root, with an optional data seed:

    python3 -m model.loading_figure [SEED]
"""
import math
import sys

import numpy as np

from model import dmtrx
from model import front_end
from model import gen_vectors
from model import loading
from model import oam
from model import registers
from model import tone
from model import transmitter

CLOCK_HZ = 1.125e9
SYMBOL_RATE = CLOCK_HZ / dmtrx.SYMBOL_LENGTH
SEED = 2201
BRING_UP_LIMIT = 160
LOADED_SYMBOLS = 400
GAP_STEP = 0x40
GAP_LAST = 0x1000
BUDGET_STEPS = 24

# Register reset values
GAP_LOG2 = registers.reset_value(registers.GAP_LOG2)
BIT_TARGET = registers.reset_value(registers.BIT_TARGET)
ENERGY_BUDGET = registers.reset_value(registers.ENERGY_BUDGET)
SWAP_LEAD = registers.reset_value(registers.SWAP_LEAD)
SWAP_MARGIN = registers.reset_value(registers.SWAP_MARGIN)
CARRIER_PHASE = registers.reset_value(registers.CARRIER_PHASE)
LMS_CONTROL = registers.reset_value(registers.LMS_CONTROL)
SNR_CONTROL = registers.reset_value(registers.SNR_CONTROL)

# CARRIER_LEVEL resets to 0 and must be programmed to the carrier received,
# so the default carrier is the transmitter's 6,144 field units.
CARRIER = transmitter.DEFAULT_CARRIER
SNAPSHOT_FRAME = 1 << (SNR_CONTROL & 0xF)


def rate(bits):
    return bits * SYMBOL_RATE / 1e6


def sent_codes(points, bits):
    """Gray codes that the slicer gives for the points sent, by tone."""
    codes = np.zeros(points.shape, dtype=np.int64)
    for k in range(transmitter.TONES):
        b = min(int(bits[k]), 8)
        if b == 0:
            continue
        i_bits, q_bits = tone.axis_bits(b)
        i_index = (np.rint(points[:, k].real).astype(np.int64) // 64 + (1 << i_bits) - 1) // 2
        q_index = (np.rint(points[:, k].imag).astype(np.int64) // 64 + (1 << q_bits) - 1) // 2
        codes[:, k] = ((i_index ^ (i_index >> 1)) << q_bits) | (q_index ^ (q_index >> 1))
    return codes


def count_errors(output, frames, points, bits):
    """Bit errors, tone decision errors and data bits over tones 1 to 255.
    Tone 0 is left out, because its phase cannot be rebuilt and the far end
    sends nothing on it."""
    codes = sent_codes(points, bits)
    bit_errors = 0
    tone_errors = 0
    data_bits = 0
    for row, index in enumerate(frames):
        words, result = output[index]
        assert len(words) == -(-sum(b for b, _ in result.tones) // 32)
        for m, (count, code) in enumerate(result.tones):
            k = tone.bitrev8(m)
            if k == 0 or count == 0:
                continue
            assert count == min(int(bits[k]), 8)
            wrong = bin(code ^ int(codes[row, k])).count("1")
            bit_errors += wrong
            tone_errors += wrong > 0
            data_bits += count
    return bit_errors, tone_errors, data_bits


# ----------------------------------------------------------------------------
# Bring-up stretch and snapshot
# ----------------------------------------------------------------------------
def receiver():
    result = gen_vectors.configured_receiver(LMS_CONTROL, SNR_CONTROL)
    result.carrier_phase = CARRIER_PHASE
    return result


def bring_up(seed):
    """Samples of the bring-up stretch, its points, the snapshot of the
    first window and the swap symbol S of the engine run that reads it."""
    rng = np.random.default_rng(seed)
    points = gen_vectors.bring_up_points(rng, BRING_UP_LIMIT)
    samples = gen_vectors.stream(points, rng)
    probe = receiver()
    output = probe.receive(samples, gen_vectors.SAMPLE_OFFSET, frames=SNAPSHOT_FRAME + 1)
    assert output[SNAPSHOT_FRAME][1].snapshot_done
    snapshot = list(probe.tone.snr)

    # Header in the frame the engine ends in, S = C + SWAP_LEAD + SWAP_MARGIN
    _, _, cycles = dmtrx.engine_table(snapshot, GAP_LOG2, BIT_TARGET, ENERGY_BUDGET)
    header = SNAPSHOT_FRAME + 1 + math.ceil(cycles / dmtrx.SYMBOL_LENGTH)
    swap = oam.swap_symbol(header, SWAP_LEAD, SWAP_MARGIN)
    assert swap < BRING_UP_LIMIT

    # Each symbol's samples depend on that symbol alone, so the stream is cut at S
    end = gen_vectors.LEAD + swap * dmtrx.SYMBOL_LENGTH
    return samples[:end], points[:swap], snapshot, swap


# ----------------------------------------------------------------------------
# Loaded stretch
# ----------------------------------------------------------------------------
def loaded_run(stretch, snapshot, gap_log2, energy_budget):
    """Engine table from the snapshot, swapped in at S at both ends, then
    LOADED_SYMBOLS symbols at that loading. Returns the table's bits, the
    errors of the bring-up and loaded frames, and the CSPR of the loaded
    stretch."""
    samples, points, swap, seed = stretch
    entries, bits, _ = dmtrx.engine_table(snapshot, gap_log2, BIT_TARGET, energy_budget)
    entries = np.array(entries)

    rng = np.random.default_rng(seed + 1)
    loaded_points, gains = gen_vectors.loaded_points(rng, LOADED_SYMBOLS + 1, entries)
    loaded = transmitter.transmit(loaded_points, gains=gains, carrier=CARRIER, rng=rng)
    stream = np.concatenate([samples, loaded["samples"].astype(np.int64)])

    def before_frame(receiver, index, number):
        if index == SNAPSHOT_FRAME + 1:
            for k, value in enumerate(entries):
                receiver.tone.shadow_write(k, int(value))
            receiver.tone.arm_swap(swap)
        return None

    block = receiver()
    output = block.receive(stream, gen_vectors.SAMPLE_OFFSET, before_frame=before_frame)
    assert output[swap][1].swap_done and len(output) >= swap + LOADED_SYMBOLS

    bring_up_bits = np.full(transmitter.TONES, gen_vectors.BRING_UP_BITS)
    bring_up_errors = count_errors(output, range(swap), points, bring_up_bits)
    loaded_errors = count_errors(output, range(swap, swap + LOADED_SYMBOLS),
                                 loaded_points, entries & 15)

    cspr = transmitter.carrier_to_signal_db(loaded_points, gains, CARRIER)
    return bits, bring_up_errors, loaded_errors, cspr


def fitted_snr(samples, points):
    """Tone SNR after a one-tap fit per tone on tones 1 to 255, in dB."""
    frames = front_end.receive_frames(samples, gen_vectors.SAMPLE_OFFSET, dmtrx.TAPS,
                                      CARRIER, CARRIER_PHASE)[:len(points)]
    measured = (np.fft.fft(frames, axis=1) * transmitter.FFT_GAIN)[:, 1:transmitter.TONES]
    sent = points[:len(frames), 1:]
    tap = (measured * np.conj(sent)).sum(axis=0) / (np.abs(sent) ** 2).sum(axis=0)
    error = measured - tap * sent
    return 10 * math.log10(np.sum(np.abs(tap * sent) ** 2) / np.sum(np.abs(error) ** 2))


def ratio(errors):
    bit_errors, _, data_bits = errors
    return bit_errors / data_bits


def bound(errors):
    """95 % upper limit of the bit error ratio for zero errors counted."""
    return 3 / errors[2]


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def main(argv):
    seed = int(argv[0]) if argv else SEED
    samples, points, snapshot, swap = bring_up(seed)
    stretch = (samples, points, swap, seed)
    bring_up_energy = tone.constellation_energy(gen_vectors.BRING_UP_BITS)
    snr_db = [10 * math.log10(2) * (tone.to_signed(v, 16) / 256 + math.log2(bring_up_energy))
              for v in snapshot[1:]]
    bring_up_cspr = transmitter.carrier_to_signal_db(points, carrier=CARRIER)
    full = transmitter.TONES * gen_vectors.BRING_UP_BITS
    data = full - gen_vectors.BRING_UP_BITS
    assert full == loading.MAX_TARGET and round(rate(full), 1) == 3705.9

    # Default registers
    bits, bring_up_errors, errors, cspr = loaded_run(stretch, snapshot, GAP_LOG2, ENERGY_BUDGET)
    assert sum(bits) <= BIT_TARGET and bits[0] == 0
    wrong = ratio(bring_up_errors) * data

    print(f"carrier {CARRIER} field units, CARRIER_PHASE {CARRIER_PHASE:#x}, ideal channel, "
          f"TAPS {dmtrx.TAPS}, LMS_CONTROL {LMS_CONTROL:#x}, SNR_CONTROL {SNR_CONTROL:#x}, "
          f"seed {seed}")
    print(f"symbol rate          {SYMBOL_RATE / 1e6:.4f} MHz (1.125 GHz / 544)")
    print(f"tone SNR, fit        {fitted_snr(samples, points):.1f} dB, one tap per tone, bring-up frames")
    print(f"snapshot, frame {SNAPSHOT_FRAME}   tones 1-255 at the bring-up power: mean {np.mean(snr_db):.1f} dB, "
          f"{min(snr_db):.1f} to {max(snr_db):.1f} dB")
    print(f"bring-up loading     {full} bits/symbol, {rate(full):.1f} Mb/s delivered, "
          f"CSPR {bring_up_cspr:.1f} dB, frames 0 to {swap - 1}")
    print(f"  bit error ratio    {ratio(bring_up_errors):.2e} on tones 1-255 "
          f"({bring_up_errors[0]} of {bring_up_errors[2]} bits), "
          f"{100 * bring_up_errors[1] / (swap * (transmitter.TONES - 1)):.1f} % of decisions wrong")
    print(f"  wrong bits         {wrong:.0f} bits/symbol ({rate(wrong):.1f} Mb/s) of {data}, "
          f"and tone 0's {gen_vectors.BRING_UP_BITS} bits/symbol carry no data")
    print(f"engine               GAP_LOG2 {GAP_LOG2:#x}, BIT_TARGET {BIT_TARGET}, "
          f"ENERGY_BUDGET {ENERGY_BUDGET:#x}, swap at symbol {swap}")
    print(f"  loading            {sum(bits)} bits/symbol, {rate(sum(bits)):.1f} Mb/s, CSPR {cspr:.1f} dB")
    print(f"  bit error ratio    {ratio(errors):.2e} ({errors[0]} of {errors[2]} bits, "
          f"{LOADED_SYMBOLS} symbols)")

    # Zero errors by a larger gap, the budget unchanged
    settings = [(f"GAP_LOG2 {gap:#x}", gap, ENERGY_BUDGET)
                for gap in range(GAP_LOG2 + GAP_STEP, GAP_LAST + 1, GAP_STEP)]
    report_first_clean(stretch, snapshot, settings)

    # Zero errors by a smaller budget, the gap unchanged
    budgets = [int(ENERGY_BUDGET * 2 ** (-step / 4)) for step in range(1, BUDGET_STEPS + 1)]
    settings = [(f"ENERGY_BUDGET {budget:#010x}", GAP_LOG2, budget) for budget in budgets]
    report_first_clean(stretch, snapshot, settings)
    return 0


def report_first_clean(stretch, snapshot, settings):
    """Runs the settings in turn and prints the first without errors."""
    for name, gap_log2, energy_budget in settings:
        bits, _, errors, cspr = loaded_run(stretch, snapshot, gap_log2, energy_budget)
        if errors[0] == 0:
            print(f"  zero errors at {name}: {sum(bits)} bits/symbol, {rate(sum(bits)):.1f} Mb/s, "
                  f"CSPR {cspr:.1f} dB, no error in {errors[2]} bits "
                  f"(ratio below {bound(errors):.1e} at 95 %)")
            return
    print(f"  no run without errors up to {settings[-1][0]}")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
