import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
UNIT = ROOT / "tests" / "unit"
MESSAGE = "read data taken without a read in the cycle before"


def planted_rtl(tmp_path, plant):
    assert shutil.which("verilator"), "the unit bench needs verilator"
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    subprocess.run(["patch", "-p1", "-s", "-i", str(CASES / plant)], cwd=tmp_path, check=True)
    return dict(os.environ, RTL_DIR=str(tmp_path / "rtl"), BUILD_DIR=str(tmp_path / "build"))


def run_bench(script, env):
    run = subprocess.run([str(UNIT / script)], env=env, capture_output=True, text=True, timeout=900)
    return run.returncode, run.stdout + run.stderr


def test_context_bank_read_in_wrong_cycle(tmp_path):
    env = planted_rtl(tmp_path, "sram_read_early.patch")
    status, out = run_bench("run_qctx.sh", env)
    assert status != 0, out[-2000:]
    assert "context bank row" in out and MESSAGE in out, out[-2000:]


def test_vector_bank_read_in_wrong_cycle(tmp_path):
    env = planted_rtl(tmp_path, "sram_read_early_vstate.patch")
    status, out = run_bench("run_vstate.sh", env)
    assert status != 0, out[-2000:]
    assert "vector bank 0 row" in out and MESSAGE in out, out[-2000:]


def test_heap_level8_read_in_wrong_cycle(tmp_path):
    env = planted_rtl(tmp_path, "sram_read_early_heap.patch")
    status, out = run_bench("run_heap.sh", env)
    assert status != 0, out[-2000:]

    # the bench stops at its first error, which is the level 7 subtree count checked
    # earlier in the same cycle, so the read check is seen with a raised error limit
    bench = tmp_path / "build" / "aim_heap_tb"
    run = subprocess.run([str(bench), "+seed=1", "+verilator+seed+1", "+verilator+rand+reset+2",
                          "+verilator+error+limit+10"],
                         capture_output=True, text=True, timeout=600)
    out = run.stdout + run.stderr
    assert run.returncode != 0, out[-2000:]
    assert f"heap: level 8 {MESSAGE}" in out, out[-2000:]
