import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run(tmp_path):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_period.py"), "--design", str(tmp_path / "design.json"),
         "--func", str(tmp_path / "func.sdc"), "--shift", str(tmp_path / "shift.sdc")],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def copy(tmp_path):
    shutil.copy(ROOT / "design.json", tmp_path / "design.json")
    shutil.copy(ROOT / "constraints" / "func.sdc", tmp_path / "func.sdc")
    shutil.copy(ROOT / "constraints" / "shift.sdc", tmp_path / "shift.sdc")


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def test_project_period_is_one_value(tmp_path):
    copy(tmp_path)
    code, log = run(tmp_path)
    assert code == 0, log
    assert "core period 1.0 ns" in log


def test_design_json_differs(tmp_path):
    copy(tmp_path)
    edit(tmp_path / "design.json", '"period_ns": 1.0, "target_ns": 1.0', '"period_ns": 1.1428, "target_ns": 1.1428')
    code, log = run(tmp_path)
    assert code == 1 and "design.json 1142.8 ps" in log, log


def test_literal_crossing_bound(tmp_path):
    copy(tmp_path)
    edit(tmp_path / "shift.sdc", "set_max_delay $core_period", "set_max_delay 1142.8")
    code, log = run(tmp_path)
    assert code == 1 and "crossing bound 1142.8" in log, log


def test_scan_budget_literal(tmp_path):
    copy(tmp_path)
    edit(tmp_path / "func.sdc", "-max [expr {0.4 * $core_period}] $core_chains", "-max 457 $core_chains")
    code, log = run(tmp_path)
    assert code == 1 and "scan budgets" in log, log


def test_target_differs(tmp_path):
    copy(tmp_path)
    edit(tmp_path / "design.json", '"target_ns": 1.0', '"target_ns": 1.1')
    code, log = run(tmp_path)
    assert code == 1 and "differs from target_ns" in log, log
