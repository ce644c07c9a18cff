import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GOOD = (CASES / "spares_good.def").read_text()


def lef():
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME must point at the flow scripts with the asap7 platform"
    path = Path(flow_home) / "platforms" / "asap7" / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"
    assert path.exists(), path
    return str(path)


def check(tmp_path, text, *extra, bound="25"):
    path = tmp_path / "case.def"
    path.write_text(text)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--def", str(path),
         "--group", str(CASES / "spares_group.txt"), "--lef", lef(), "--bound", bound,
         "--list", str(CASES / "spares_list.csv"), *extra],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def without_group(text, group):
    text = re.sub(rf"^    - {group}_\S+ .*\n", "", text, flags=re.M)
    return re.sub(rf"^    - {group}_lo .*?;\n", "", text, flags=re.M | re.S)


def test_good_case_passes(tmp_path):
    code, out = check(tmp_path, GOOD)
    assert code == 0, out
    assert "check_spares: PASS" in out
    assert "spare_01_00  x   40.014 y    1.350 FS" in out
    assert "whole group     23.92  (_002_), bound 25.00" in out


def test_written_list_equals_the_cases_list(tmp_path):
    written = tmp_path / "list.csv"
    code, out = check(tmp_path, GOOD, "--write-list", str(written))
    assert code == 0, out
    rows = [line for line in written.read_text().splitlines() if not line.startswith("#")]
    expected = [line for line in (CASES / "spares_list.csv").read_text().splitlines()
                if not line.startswith("#")]
    assert rows == expected


def test_removed_group_fails(tmp_path):
    code, out = check(tmp_path, without_group(GOOD, "spare_01_00"))
    assert code == 1, out
    assert "group spare_01_00 of the list is missing from the DEF" in out


def test_removed_cell_fails(tmp_path):
    text = re.sub(r"^    - spare_00_00_inv_1 .*\n", "", GOOD, flags=re.M)
    code, out = check(tmp_path, text)
    assert code == 1, out
    assert "group spare_00_00 has no cell inv_1" in out


def test_wrong_cell_fails(tmp_path):
    text = GOOD.replace("spare_00_00_inv_0 INVx1_ASAP7_75t_L", "spare_00_00_inv_0 INVx2_ASAP7_75t_L")
    code, out = check(tmp_path, text)
    assert code == 1, out
    assert "spare_00_00_inv_0 is INVx2_ASAP7_75t_L, not INVx1_ASAP7_75t_L" in out


def test_far_logic_cell_fails(tmp_path):
    code, out = check(tmp_path, GOOD, bound="20")
    assert code == 1, out
    assert "_002_ lies 23.92 um from the nearest whole group, over the bound of 20.00 um" in out


def test_moved_group_fails(tmp_path):
    text = GOOD.replace("( 1080 1080 ) N ;\n    - spare_00_00_inv_0", "( 1026 1080 ) N ;\n    - spare_00_00_inv_0")
    code, out = check(tmp_path, text)
    assert code == 1, out
    assert "spare_00_00_inv_0 at (1.242, 1.080) is not abutted" in out
    assert "group spare_00_00 stands at (1.026, 1.08, 'N')" in out


def test_placed_spare_fails(tmp_path):
    text = GOOD.replace("spare_01_00_dff_0 DFFHQNx1_ASAP7_75t_L + FIXED", "spare_01_00_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED")
    code, out = check(tmp_path, text)
    assert code == 1, out
    assert "spare_01_00_dff_0 is PLACED, not fixed" in out


def test_clock_on_a_clock_net_fails(tmp_path):
    text = GOOD.replace("( spare_00_00_dff_0 CLK )\n", "\n")
    text = text.replace("- n1 ( u_core.n_reg\\[0\\] QN )", "- n1 ( u_core.n_reg\\[0\\] QN ) ( spare_00_00_dff_0 CLK )")
    code, out = check(tmp_path, text)
    assert code == 1, out
    assert "spare_00_00_dff_0/CLK is on n1, not on the group's tie-low net" in out


def test_connected_output_fails(tmp_path):
    text = GOOD.replace("- n2 ( _001_ Y ) ( _002_ A )", "- n2 ( _001_ Y ) ( _002_ A ) ( spare_01_00_inv_0 Y )")
    code, out = check(tmp_path, text)
    assert code == 1, out
    assert "spare_01_00_inv_0/Y drives n2; a spare's output stays open" in out


def test_tie_net_with_logic_fails(tmp_path):
    text = GOOD.replace("( spare_01_00_dff_0 D ) + USE SIGNAL", "( spare_01_00_dff_0 D ) ( _002_ A ) + USE SIGNAL")
    code, out = check(tmp_path, text)
    assert code == 1, out
    assert "the tie-low net spare_01_00_lo also connects [('_002_', 'A')]" in out


def test_stray_spare_fails(tmp_path):
    text = GOOD.replace("    - TAP_0", "    - spare_02_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 50000 1080 ) N ;\n    - TAP_0")
    code, out = check(tmp_path, text)
    assert code == 1, out
    assert "spare_02_00_inv_0 belongs to no whole group" in out


def test_missing_nets_section_fails(tmp_path):
    text = re.sub(r"^NETS .*?^END NETS\n", "", GOOD, flags=re.M | re.S)
    code, out = check(tmp_path, text)
    assert code == 1, out
    assert "the DEF has no NETS section" in out
