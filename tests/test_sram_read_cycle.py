import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLANT = ROOT / "tests" / "cases" / "sram_read_early.patch"
MESSAGE = "read data taken without a read in the cycle before"


def test_context_bank_read_in_wrong_cycle(tmp_path):
    assert shutil.which("verilator"), "the unit bench needs verilator"
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    subprocess.run(["patch", "-p1", "-s", "-i", str(PLANT)], cwd=tmp_path, check=True)

    env = dict(os.environ, RTL_DIR=str(tmp_path / "rtl"), BUILD_DIR=str(tmp_path / "build"))
    run = subprocess.run([str(ROOT / "tests" / "unit" / "run_qctx.sh")], env=env,
                         capture_output=True, text=True, timeout=900)
    out = run.stdout + run.stderr
    assert run.returncode != 0, out[-2000:]
    assert "context bank row" in out and MESSAGE in out, out[-2000:]
