import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def share(netlist, *options):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "slvt_share.py"), str(netlist), *options],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_share_over_limit_fails():
    code, out = share(CASES / "slvt_over.v")
    assert code == 1, out
    assert "SLVT FAIL 37.5% of 8 cells, over 25%" in out


def test_fill_and_taps_are_left_out():
    code, out = share(CASES / "slvt_over.v")
    assert "left out: 6 fill, decap and tap cells, 1 macros" in out
    assert "LVT             2" in out
    assert "RVT             3" in out


def test_share_at_limit_passes():
    code, out = share(CASES / "slvt_limit.v")
    assert code == 0, out
    assert "SLVT PASS 25.0% of 8 cells, at most 25%" in out


def test_lower_limit_fails():
    code, out = share(CASES / "slvt_limit.v", "--limit", "24.9")
    assert code == 1, out


def netlist_with(tmp_path, text):
    path = tmp_path / "netlist.v"
    case = (CASES / "slvt_limit.v").read_text()
    path.write_text(case.replace("endmodule", text + "\nendmodule"))
    return path


@pytest.mark.parametrize("text, message", [
    ("sky130_fd_sc_hd__inv_1 _9_ (.A(n1), .Y());", "neither a standard cell nor a macro"),
    ("endmodule\nmodule inner (a);\n input a;", "the netlist must be flat"),
    ("INVx1_ASAP7_75t_L;", "unparsed statement"),
    ("INVx1_ASAP7_75t_XL _9_ (.A(n1), .Y());", "neither a standard cell nor a macro"),
])
def test_unreadable_netlist_fails(tmp_path, text, message):
    code, out = share(netlist_with(tmp_path, text))
    assert code == 2, out
    assert message in out


def test_macro_patterns(tmp_path):
    code, out = share(CASES / "slvt_limit.v", "--macro", "fakeram_*")
    assert code == 2, out
    assert "cell fakeram7_64x28 is neither" in out


def test_missing_netlist_fails(tmp_path):
    code, out = share(tmp_path / "none.v")
    assert code == 2, out


def test_no_standard_cells_fails(tmp_path):
    path = tmp_path / "macros.v"
    path.write_text("module aim (clk);\n input clk;\n fakeram7_64x28 mem (.clk(clk));\nendmodule\n")
    code, out = share(path)
    assert code == 2, out
    assert "no standard cells" in out
