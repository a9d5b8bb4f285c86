# ----------------------------------------------------------------------------
# test_control.py : loading engine, OAM link and register port tests
# ----------------------------------------------------------------------------
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import loading, oam, registers  # noqa: E402

BENCH_SOURCES = [
    "tb/cells/asap7_cells.sv",
    "tb/macros/fakeram7_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_sp256x32.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bank.sv",
    "rtl/oam_fifo_write.sv",
    "rtl/oam_fifo_read.sv",
    "rtl/oam_link.sv",
    "rtl/loading_exp2.sv",
    "rtl/loading_engine.sv",
    "tb/unit/ctrl_tb.sv",
]

CYCLE_BOUND = 16384

# clk_dsp period of the bench, the base grade's unless the environment sets it
CLK_DSP_PS = float(os.environ.get("DMTRX_CLK_DSP_PS", "888.889"))


# ============================================================================
# Snapshots
# ============================================================================
def snapshot(kind, seed):
    """Q8.8 SNR snapshots that exercise ties, both stops and the extremes."""
    rng = np.random.default_rng(seed)
    if kind == "spread":
        return rng.integers(512, 4096, 256)
    if kind == "ties":
        return rng.choice([800, 1056, 1312, 1568], 256)
    if kind == "equal":
        return np.full(256, 0x0A00)
    if kind == "wide":
        return rng.integers(-32768, 32768, 256)
    if kind == "strong":
        return rng.integers(0x1800, 0x2000, 256)
    if kind == "weak":
        return rng.integers(-0x0C00, -0x0800, 256)
    raise ValueError(kind)


# Snapshot, seed, GAP_LOG2, BIT_TARGET, ENERGY_BUDGET
CASES = {
    "ties_full_target":   ("ties",   1, 0x0300, 1792, 0xFFFFFFFF),
    "ties_target_stop":   ("ties",   2, 0x0300, 1000, 0xFFFFFFFF),
    "ties_budget_stop":   ("ties",   3, 0x0300, 1792, 150_000_000),
    "equal_budget_stop":  ("equal",  4, 0x0300, 1792, 40_000_000),
    "spread_target_stop": ("spread", 5, 0x0300, 1377, 0xFFFFFFFF),
    "spread_budget_stop": ("spread", 6, 0x0280, 1792, 3_000_000),
    "wide":               ("wide",   7, 0x0300, 1792, 0xFFFFFFFF),
    "strong_free_bits":   ("strong", 8, 0x0300, 1792, 0),
    "weak_over":          ("weak",   9, 0x0300, 1792, 0xFFFFFFFF),
    "zero_target":        ("spread", 10, 0x0300, 0, 0xFFFFFFFF),
}


def stop_reason(bits, snap, gap, target, budget):
    costs = [loading.first_increment(int(s), gap) for s in snap]
    if int(bits.sum()) == min(target, loading.MAX_TARGET):
        return "target"
    cheapest = min(c + 256 * b for c, b in zip(costs, bits) if b < loading.MAX_BITS)
    power = loading.total_power(bits, snap, gap)
    assert power + loading.increment_energy(cheapest) > budget
    return "budget"


# ============================================================================
# Model
# ============================================================================
@pytest.mark.parametrize("name", sorted(CASES))
def test_threshold_form_matches_greedy(name):
    kind, seed, gap, target, budget = CASES[name]
    snap = snapshot(kind, seed)
    entries, bits, passes, threshold, cycles = loading.allocate(snap, gap, target, budget)
    greedy_entries, greedy_bits = loading.allocate_greedy(snap, gap, target, budget)
    assert np.array_equal(bits, greedy_bits)
    assert np.array_equal(entries, greedy_entries)
    assert passes <= 17
    assert cycles <= CYCLE_BOUND
    stop_reason(bits, snap, gap, target, budget)


def test_cases_cover_ties_and_both_stops():
    reasons = set()
    ties = 0
    for kind, seed, gap, target, budget in CASES.values():
        snap = snapshot(kind, seed)
        _, bits, _, threshold, _ = loading.allocate(snap, gap, target, budget)
        reasons.add(stop_reason(bits, snap, gap, target, budget))
        costs = np.array([loading.first_increment(int(s), gap) for s in snap])
        at_threshold = [(threshold - c) % 256 == 0 and 0 <= threshold - c <= 1792 for c in costs]
        given = [bits[k] * 256 + costs[k] > threshold for k in range(256)]
        if any(a and not g for a, g in zip(at_threshold, given)) and any(a and g for a, g in zip(at_threshold, given)):
            ties += 1
    assert reasons == {"target", "budget"}
    assert ties >= 2


def test_random_snapshots_match_greedy():
    rng = np.random.default_rng(2024)
    for trial in range(12):
        snap = rng.integers(-4096, 8192, 256)
        target = int(rng.integers(0, 1793))
        budget = int(rng.integers(0, 1 << 32))
        gap = int(rng.integers(0, 0x0800))
        entries, _, _, _, _ = loading.allocate(snap, gap, target, budget)
        greedy_entries, _ = loading.allocate_greedy(snap, gap, target, budget)
        assert np.array_equal(entries, greedy_entries), trial


def test_gain_of_bring_up_point():
    # Power Es(7) for 7 bits means SNR_k * 106 = Gamma * 127, so the gain is 1.0
    cost = round(-256 * np.log2(127 / 106))
    assert loading.gain(7, cost) == 256
    assert loading.entry(7, cost) == 0x1007
    assert loading.entry(0, 1234) == 0x1000


def test_exp2_and_gain_tables_match_rtl():
    exp2_text = (ROOT / "rtl/loading_exp2.sv").read_text()
    rows = re.findall(r"base = 13'd(\d+); step = 9'd(\d+);", exp2_text)
    assert [int(b) for b, _ in rows] == loading.EXP2_BASE[:16]
    assert [int(s) for _, s in rows] == loading.EXP2_STEP
    engine_text = (ROOT / "rtl/loading_engine.sv").read_text()
    offsets = {}
    for labels, value in re.findall(r"(4'd[\d, 4'd]+):\s+gain_offset = -9'sd(\d+);", engine_text):
        for label in re.findall(r"4'd(\d)", labels):
            offsets[int(label)] = -int(value)
    for bits in range(1, 9):
        assert offsets.get(bits, 0) == loading.GAIN_OFFSET[bits]


def test_message_model():
    entries = np.arange(256, dtype=np.uint16) * 17 + 0x1003
    words = oam.message(entries, 0xFFFE)
    assert len(words) == oam.MESSAGE_WORDS
    assert words[0] == oam.HEADER and words[257] == 0xFFFE
    assert oam.check_matches(words)
    late = oam.message(entries, 0xFFFE, late=True)
    assert late[-1] == words[-1] ^ 0xFFFF and not oam.check_matches(late)
    # S across the wrap, and the deadline one symbol either side
    swap = oam.swap_symbol(0xFFF8, 10, 3)
    assert swap == 0x0005
    assert oam.committed(swap, 10, 0xFFF9)
    assert not oam.committed(swap, 10, 0xFFFA)
    assert not oam.committed(swap, 10, 0x0004)
    assert oam.swap_reached(0x0005, swap) and not oam.swap_reached(0x0004, swap)


def test_register_model():
    assert registers.reset_value(registers.LMS_CONTROL) == 0x10C
    assert registers.stored(registers.SAMPLE_OFFSET, 600) == 543
    assert registers.stored(registers.BIT_TARGET, 0xFFFF) == 1792
    assert registers.window(registers.TAP + 4 * 255) == 9
    assert registers.window(0x3000) is None


# ============================================================================
# RTL bench
# ============================================================================
@pytest.fixture(scope="session")
def bench(tmp_path_factory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    build = tmp_path_factory.mktemp("ctrl_bench")
    # Unique initial values, so that a run can start from a random state
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ps/1fs", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", "ctrl_tb",
               "-Mdir", str(build), "-o", "ctrl_tb"] + [str(ROOT / f) for f in BENCH_SOURCES]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return build / "ctrl_tb"


def run_bench(bench, *plusargs):
    result = subprocess.run([str(bench), *plusargs, f"+clk_dsp_ps={CLK_DSP_PS}"], capture_output=True,
                            text=True, cwd=ROOT, timeout=120)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    assert not errors, "\n".join(errors[:20])
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    assert verdicts == ["BENCH PASS"], "\n".join(lines[-20:])
    return result.stdout


def write_case(path, snap, gap, target, budget):
    words = [gap, target, budget] + [int(s) & 0xFFFF for s in snap]
    path.write_text("".join(f"{w:08x}\n" for w in words))


@pytest.mark.parametrize("name", sorted(CASES))
def test_engine_rtl(bench, tmp_path, name):
    kind, seed, gap, target, budget = CASES[name]
    snap = snapshot(kind, seed)
    case = tmp_path / "case.hex"
    write_case(case, snap, gap, target, budget)
    out = run_bench(bench, "+test=engine", f"+case={case}")

    entries, _, passes, _, cycles = loading.allocate(snap, gap, target, budget)
    greedy_entries, _ = loading.allocate_greedy(snap, gap, target, budget)
    shadow = np.zeros(256, dtype=np.uint16)
    for tone, value in re.findall(r"^SHADOW (\d+) ([0-9a-f]{4})$", out, re.M):
        shadow[int(tone)] = int(value, 16)
    assert np.array_equal(shadow, entries)
    assert np.array_equal(shadow, greedy_entries)

    engine_cycles = int(re.search(r"^ENGINE_CYCLES (\d+)$", out, re.M).group(1))
    assert engine_cycles == cycles
    assert engine_cycles <= CYCLE_BOUND

    for tone, value in re.findall(r"^INCREMENT (\d+) ([0-9a-f]{4})$", out, re.M):
        assert int(value, 16) == loading.first_increment(int(snap[int(tone)]), gap) & 0xFFFF

    words = [0] * oam.MESSAGE_WORDS
    for index, value in re.findall(r"^MESSAGE (\d+) ([0-9a-f]{4})$", out, re.M):
        words[int(index)] = int(value, 16)
    assert words == oam.message(entries, words[257])


def test_engine_waits_for_snapshot_pass(bench, tmp_path):
    kind, seed, gap, target, budget = CASES["ties_budget_stop"]
    snap = snapshot(kind, seed)
    case = tmp_path / "case.hex"
    write_case(case, snap, gap, target, budget)
    out = run_bench(bench, "+test=engine", f"+case={case}", "+snapshot=300")
    _, _, _, _, cycles = loading.allocate(snap, gap, target, budget)
    engine_cycles = int(re.search(r"^ENGINE_CYCLES (\d+)$", out, re.M).group(1))
    assert engine_cycles == cycles + 300 - 5


@pytest.mark.parametrize("seed", [1, 2])
def test_oam_link_random_ready_and_resets(bench, seed):
    out = run_bench(bench, "+test=oam", f"+seed={seed}", "+ready=55")
    assert re.search(r"^MESSAGES 3 committed 3 late 0 cut 17", out, re.M)


def test_reset_at_check_word_offer(bench):
    out = run_bench(bench, "+test=check_offer", "+seed=13")
    outcomes = re.findall(r"^CHECK_RESET offer (\w+) at \d+ ps taken (\d) swap (\d)", out, re.M)
    assert outcomes == [("oam", "1", "1"), ("dsp", "0", "0")]
    late = re.findall(r"^LATE_RESET abandoning (\d) late (\d) IRQ_STATUS (\w+)", out, re.M)
    assert late == [("0", "1", "00000022"), ("1", "2", "0000000a")]


def test_reset_after_check_word(bench):
    out = run_bench(bench, "+test=check_taken", "+seed=14")
    outcomes = re.findall(r"^CHECK_RESET taken oam at (\d+) ps taken (\d) swap (\d)", out, re.M)
    # rst_oam_n from 0.1 ns to 3.1 ns after the edge that takes the check word
    assert [int(at) - 4 * 6400 for at, _, _ in outcomes] == list(range(100, 3101, 200))
    assert all(taken == "1" and swap == "1" for _, taken, swap in outcomes)


def test_reset_sweep_ends_agree(bench):
    out = run_bench(bench, "+test=check_sweep", "+seed=15")
    outcomes = re.findall(r"^CHECK_RESET sweep oam at (\d+) ps taken (\d) swap (\d) pending (\d)", out, re.M)
    assert [int(o[0]) for o in outcomes] == list(range(100, 100 + 400 * len(outcomes), 400))
    assert all(taken == swap for _, taken, swap, _ in outcomes)
    assert {taken for _, taken, _, _ in outcomes} == {"0", "1"}
    assert outcomes[-1][3] == "1"


def test_far_swap_symbol(bench):
    out = run_bench(bench, "+test=far_swap", "+seed=16")
    outcomes = re.findall(r"^FAR_SWAP lead (\d+) margin (\d+) S \w+ late (\d+) committed (\d+) swaps (\d+)$",
                          out, re.M)
    assert outcomes == [("64", "32751", "4", "0", "0"), ("32768", "9", "4", "0", "0")]


def test_far_limit_edge(bench):
    out = run_bench(bench, "+test=deadline_far", "+seed=18")
    outcomes = re.findall(r"^DEADLINE_FAR delay \d+ counts (\w+) (\w+) (\w+) ahead (\d+) late (\d)$", out, re.M)
    assert len(outcomes) == 12
    # S 32,760 symbols ahead of the tested count is late, 32,759 commits
    assert ("fff9", "32760", "1") in [(o[1], o[3], o[4]) for o in outcomes]
    assert ("fffa", "32759", "0") in [(o[1], o[3], o[4]) for o in outcomes]


@pytest.mark.parametrize("take", [15, 16])
def test_margin_at_framer_bound(bench, take):
    out = run_bench(bench, "+test=margin", f"+take={take}", "+seed=17")
    assert re.search(rf"^MARGIN take {take} .* committed 1 late 0$", out, re.M)


def test_swap_deadline(bench):
    out = run_bench(bench, "+test=deadline", "+seed=3")
    # Counts in the cycles before, at and after the tested one, and the outcome
    outcomes = re.findall(r"^DEADLINE delay \d+ counts (\w+) (\w+) (\w+) late (\d)$", out, re.M)
    assert ("fff9", "fffa", "1") in [(o[0], o[1], o[3]) for o in outcomes]
    assert ("fff9", "fffa", "0") in [(o[1], o[2], o[3]) for o in outcomes]


def test_registers(bench):
    run_bench(bench, "+test=regs", "+seed=4")


def test_resets_during_accesses(bench):
    run_bench(bench, "+test=resets", "+seed=5")


@pytest.mark.parametrize("run", ["resets", "oam", "regs"])
@pytest.mark.parametrize("seed", [11, 12])
def test_from_random_start(bench, run, seed):
    run_bench(bench, f"+test={run}", f"+seed={seed}", "+ready=70",
              "+verilator+rand+reset+2", f"+verilator+seed+{seed}")


@pytest.fixture(scope="session")
def four_state_bench(tmp_path_factory):
    if shutil.which("iverilog") is None:
        pytest.fail("iverilog is not installed")
    build = tmp_path_factory.mktemp("ctrl_icarus") / "ctrl_tb.vvp"
    command = ["iverilog", "-g2012", "-o", str(build), "-s", "ctrl_tb"] + \
              [str(ROOT / f) for f in BENCH_SOURCES]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr[-3000:]
    return build


@pytest.mark.parametrize("run", ["regs", "resets", "check_offer"])
def test_four_state(four_state_bench, run):
    # Every flop and memory bit starts unknown under Icarus
    result = subprocess.run(["vvp", "-n", str(four_state_bench), f"+test={run}", "+seed=21",
                             f"+clk_dsp_ps={CLK_DSP_PS}"],
                            capture_output=True, text=True, cwd=ROOT, timeout=120)
    lines = result.stdout.splitlines()
    assert not [line for line in lines if line.startswith("ERROR")], result.stdout[-3000:]
    assert [line for line in lines if line.startswith("BENCH ")] == ["BENCH PASS"], result.stdout[-3000:]
