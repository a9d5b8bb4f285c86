# ----------------------------------------------------------------------------
# test_reset_race.py : unknown reset sample at register load enables
# ----------------------------------------------------------------------------
import json
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


@pytest.fixture(scope="session")
def race_bench(tmp_path_factory):
    if shutil.which("iverilog") is None:
        pytest.fail("iverilog is not installed")
    build = tmp_path_factory.mktemp("reset_race") / "reset_race_tb.vvp"
    design = json.loads((ROOT / "design.json").read_text())
    sources = design["files"] + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb/macros").glob("*.sv"))
    sources += ["tb/cells/asap7_cells.sv", "tb/unit/reset_race_tb.sv"]
    command = ["iverilog", "-g2012", "-o", str(build), "-s", "reset_race_tb"] + [str(ROOT / f) for f in sources]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr[-3000:]
    return build


# rst_reg_n at the start of a read after a write, rst_afe_n at a symbol start
@pytest.mark.parametrize("run", ["registers", "gearbox"])
def test_reset_race(race_bench, run):
    result = subprocess.run(["vvp", "-n", str(race_bench), f"+test={run}"],
                            capture_output=True, text=True, cwd=ROOT, timeout=300)
    lines = result.stdout.splitlines()
    assert not [line for line in lines if line.startswith("ERROR")], result.stdout[-3000:]
    assert [line for line in lines if line.startswith("BENCH ")] == ["BENCH PASS"], result.stdout[-3000:]
