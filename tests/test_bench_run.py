import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

GOOD = """warning: something the simulator said
clk period 0.9970 ns
checked 20915 clk and 2086 pclk cycles
RESET PASS
"""


def run(tmp_path, text, status=0, period="0.997", pass_line="RESET PASS"):
    log = tmp_path / "run.log"
    log.write_text(text)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_bench_run.py"), str(log), "--status", str(status),
         "--pass-line", pass_line, "--period", period, "--name", "reset at 0.997 ns"],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_run(tmp_path):
    code, out = run(tmp_path, GOOD)
    assert code == 0 and out.startswith("PASS reset at 0.997 ns: clk period 0.9970 ns"), out


def test_rounded_testbench_clock(tmp_path):
    code, out = run(tmp_path, GOOD.replace("0.9970", "0.9980"))
    assert code == 0, out


def test_wrong_period(tmp_path):
    code, out = run(tmp_path, GOOD.replace("0.9970", "1.0000"))
    assert code == 1 and "ran at clk period 1.0000 ns, asked for 0.997 ns" in out, out


def test_no_period_line(tmp_path):
    code, out = run(tmp_path, GOOD.replace("clk period 0.9970 ns\n", ""))
    assert code == 1 and "0 'clk period' lines" in out, out


def test_two_period_lines(tmp_path):
    code, out = run(tmp_path, "clk period 0.9970 ns\n" + GOOD)
    assert code == 1 and "2 'clk period' lines" in out, out


def test_pass_line_not_last(tmp_path):
    code, out = run(tmp_path, GOOD + "ERROR late\n")
    assert code == 1 and "last line 'ERROR late'" in out, out


def test_nonzero_status(tmp_path):
    code, out = run(tmp_path, GOOD, status=1)
    assert code == 1 and "exit status 1" in out, out


def test_missing_log(tmp_path):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_bench_run.py"), str(tmp_path / "none.log"), "--status", "0",
         "--pass-line", "RESET PASS", "--period", "1.0", "--name", "reset"], capture_output=True, text=True)
    assert result.returncode == 1 and result.stdout.startswith("FAIL reset:"), result.stdout
