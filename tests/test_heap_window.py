import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run(tmp_path, lines):
    log = tmp_path / "run.log"
    log.write_text("\n".join(lines) + "\n")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "heap_window.py"), str(log), "--run", "test=review",
         "--period-ns", "1.0", "--out", str(tmp_path / "window.txt")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def access(time_ns, macro="aim_tb.dut.u_heap.u_level8.u_macro"):
    return f"HEAP_SRAM {int(time_ns * 1000)} {macro}"


def test_busiest_stretch(tmp_path):
    lines = [access(0.5), access(100.0)]
    lines += [access(20000.0 + i) for i in range(3)]
    lines += [access(40000.0 + i, macro) for i in range(5)
              for macro in ("aim_tb.dut.u_heap.u_level8.u_macro", "aim_tb.dut.u_heap.u_level9.u_macro")]
    lines += ["BENCH PASS"]
    code, log = run(tmp_path, lines)
    assert code == 0, log
    window = (tmp_path / "window.txt").read_text().splitlines()
    assert window[:5] == ["run test=review", "from_ns 39999.5", "to_ns 40004.5", "accesses 10", "cycles 5"]


def test_only_reset_clearing(tmp_path):
    code, log = run(tmp_path, [access(0.5), access(300.0), "BENCH PASS"])
    assert code != 0 and "no heap SRAM access after 1000 ns" in log, log


def test_bench_failed(tmp_path):
    code, log = run(tmp_path, [access(5000.0), "BENCH FAIL workload"])
    assert code != 0 and "has no BENCH PASS" in log, log
