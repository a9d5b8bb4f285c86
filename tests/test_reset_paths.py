# ----------------------------------------------------------------------------
# test_reset_paths.py : reset paths into unreset register loads
# ----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run_check(*arguments):
    return subprocess.run([sys.executable, "scripts/reset_paths.py", *arguments],
                          capture_output=True, text=True, cwd=ROOT, timeout=600)


def test_design_has_no_reset_in_unreset_loads():
    result = run_check()
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert "RESET PATHS PASS" in result.stdout


def test_planted_reset_path_is_found():
    result = run_check("--top", "reset_path_bad", "--sync", "reset_path_bad_sync",
                       "--files", "tests/cases/reset_path_bad.sv")
    assert result.returncode == 1, result.stdout[-3000:] + result.stderr[-3000:]
    assert "VIOLATION rst -> held_q[7:0] (EN)" in result.stdout
    assert "busy_q" not in result.stdout
