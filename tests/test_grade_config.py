import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def project(tmp_path):
    (tmp_path / "constraints").mkdir()
    (tmp_path / "signoff").mkdir()
    (tmp_path / "out").mkdir()
    shutil.copy(ROOT / "design.json", tmp_path / "design.json")
    shutil.copy(ROOT / "signoff" / "aim.toml", tmp_path / "signoff" / "aim.toml")
    for mode in ("func", "shift"):
        shutil.copy(ROOT / "constraints" / f"{mode}.sdc", tmp_path / "constraints" / f"{mode}.sdc")


def run(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "grade_config.py"), "--period-ns", "1.1428",
                             "--out", "out"], cwd=tmp_path, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_grade_written(tmp_path):
    project(tmp_path)
    code, log = run(tmp_path)
    assert code == 0, log
    design = json.loads((tmp_path / "out" / "design.json").read_text())
    clk = [c for c in design["clocks"] if c["port"] == "clk"][0]
    assert clk["period_ns"] == 1.1428 and clk["target_ns"] == 1.1428
    for mode in ("func", "shift"):
        assert "set core_period 1142.8\n" in (tmp_path / "out" / f"{mode}.sdc").read_text()
    config = (tmp_path / "out" / "grade.toml").read_text()
    assert 'design = "out/design.json"' in config
    assert '"out/func.sdc"' in config and '"out/shift.sdc"' in config
    assert '"constraints/' not in config


def test_sdc_without_period(tmp_path):
    project(tmp_path)
    sdc = tmp_path / "constraints" / "shift.sdc"
    sdc.write_text(sdc.read_text().replace("set core_period 1000.0\n", ""))
    code, log = run(tmp_path)
    assert code != 0 and "sets core_period 0 times" in log, log
