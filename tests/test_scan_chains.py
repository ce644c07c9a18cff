import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan_spare.v"


def trace(tmp_path, text):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    result = subprocess.run(
        [sys.executable, str(ROOT / "tests" / "scan" / "scan_chains.py"), str(netlist),
         "--map", str(tmp_path / "map.txt"), "--order", str(tmp_path / "order.txt")],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_spare_scan_flop_stays_off_the_chain(tmp_path):
    code, out = trace(tmp_path, CASE.read_text())
    assert code == 0, out
    assert "1 scan flops on 1 chains, 1 spare scan flops left off them" in out
    assert (tmp_path / "map.txt").read_text() == "0 clk 1 1\n"


def test_other_scan_flop_off_the_chain_fails(tmp_path):
    code, out = trace(tmp_path, CASE.read_text().replace("spare_00_00_sdff_0", "u_extra_sdff_0"))
    assert code == 1, out
    assert "1 scan flops on no chain, such as u_extra_sdff_0" in out
