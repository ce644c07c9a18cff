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
    assert "# spares in use: none" in written.read_text().splitlines()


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


USED = (CASES / "spares_used.def").read_text()
USED_LIST = (CASES / "spares_used.csv").read_text()
INV_ROW = "spare_01_00_inv_0,INVx1_ASAP7_75t_L,spare_01_00,40.176,1.350,n2 inverted to _002_,A=n2 Y=u_core.eco[0]"
DFF_ROW = "spare_01_00_dff_0,DFFHQNx1_ASAP7_75t_L,spare_01_00,40.500,1.350,eco[0] one cycle later,D=u_core.eco[0] CLK=clk"


def check_used(tmp_path, text, used_list, bound="25", used_bound="80"):
    path = tmp_path / "used.csv"
    path.write_text(used_list)
    return check(tmp_path, text, "--used", str(path), "--used-bound", used_bound, bound=bound)


def test_used_case_rows_are_the_tests_rows():
    assert INV_ROW in USED_LIST.splitlines() and DFF_ROW in USED_LIST.splitlines()


def test_used_spares_pass_and_leave_their_group(tmp_path):
    code, out = check_used(tmp_path, USED, USED_LIST)
    assert code == 0, out
    assert "check_spares: PASS" in out
    assert "2 spare cells in use, 1 of 2 groups whole:" in out
    assert "  spare_01_00_inv_0        spare_01_00  n2 inverted to _002_" in out
    assert "  spare_01_00_dff_0        spare_01_00  eco[0] one cycle later" in out
    assert "nearest dff     62.18  (_002_)" in out
    assert "whole group as placed  23.92  (_002_), bound 25.00" in out
    assert "whole group left      63.13  (_002_), bound 80.00" in out


def test_used_group_no_longer_meets_the_bound(tmp_path):
    code, out = check_used(tmp_path, GOOD, "instance,cell,group,x_um,y_um,use,pins\n", used_bound="25")
    assert code == 0, out
    code, out = check_used(tmp_path, USED, USED_LIST, used_bound="25")
    assert code == 1, out
    assert "_002_ lies 63.13 um from the nearest group left whole, over the bound of 25.00 um after the ECO" in out
    assert "check_spares: FAIL: 1 faults" in out


def test_used_groups_as_placed_keep_the_first_bound(tmp_path):
    code, out = check_used(tmp_path, USED, USED_LIST, bound="20")
    assert code == 1, out
    assert "_002_ lies 23.92 um from the nearest whole group, over the bound of 20.00 um" in out
    assert "check_spares: FAIL: 1 faults" in out


def test_used_list_needs_its_bound(tmp_path):
    path = tmp_path / "used.csv"
    path.write_text(USED_LIST)
    code, out = check(tmp_path, USED, "--used", str(path))
    assert code == 1, out
    assert "--used needs --used-bound" in out


def test_empty_used_list_passes_as_before(tmp_path):
    code, out = check_used(tmp_path, GOOD, "# nothing used\ninstance,cell,group,x_um,y_um,use,pins\n", bound="25")
    assert code == 0, out
    assert "0 spare cells in use, 2 of 2 groups whole:" in out
    assert "nearest dff     22.98  (_002_)" in out
    assert "whole group as placed  23.92  (_002_), bound 25.00" in out
    assert "whole group left      23.92  (_002_), bound 80.00" in out


def test_used_case_without_the_list_fails(tmp_path):
    code, out = check(tmp_path, USED, bound="80")
    assert code == 1, out
    assert "spare_01_00_inv_0/A is on n2, not on the group's tie-low net" in out
    assert "spare_01_00_inv_0/Y drives u_core.eco[0]; a spare's output stays open" in out


def test_wired_but_not_listed_fails(tmp_path):
    code, out = check_used(tmp_path, USED, USED_LIST.replace(DFF_ROW + "\n", ""))
    assert code == 1, out
    assert "spare_01_00_dff_0 is wired but not listed (CLK=clk D=u_core.eco[0])" in out
    assert "check_spares: FAIL: 1 faults" in out


def test_listed_but_not_wired_fails(tmp_path):
    row = "spare_01_00_inv_1,INVx1_ASAP7_75t_L,spare_01_00,40.338,1.350,spare,A=n1\n"
    code, out = check_used(tmp_path, USED, USED_LIST + row)
    assert code == 1, out
    assert "spare_01_00_inv_1 is listed but not wired" in out
    assert "check_spares: FAIL: 1 faults" in out


def test_listed_pin_on_another_net_fails(tmp_path):
    code, out = check_used(tmp_path, USED, USED_LIST.replace("A=n2 ", "A=n1 "))
    assert code == 1, out
    assert "spare_01_00_inv_0/A is on n2, the used list says n1" in out
    assert "check_spares: FAIL: 1 faults" in out


def test_unlisted_input_off_its_tie_net_fails(tmp_path):
    code, out = check_used(tmp_path, USED, USED_LIST.replace(" CLK=clk", ""))
    assert code == 1, out
    assert "spare_01_00_dff_0/CLK is on clk, but the used list does not name it" in out
    assert "check_spares: FAIL: 1 faults" in out


def test_unlisted_output_on_a_net_fails(tmp_path):
    text = USED.replace("( spare_01_00_dff_0 CLK ) + USE CLOCK ;",
                        "( spare_01_00_dff_0 CLK ) + USE CLOCK ;\n    - n3 ( spare_01_00_dff_0 QN ) ( _001_ B ) + USE SIGNAL ;")
    text = text.replace("( _001_ A ) ( _001_ B ) + USE SIGNAL", "( _001_ A ) + USE SIGNAL")
    code, out = check_used(tmp_path, text, USED_LIST)
    assert code == 1, out
    assert "spare_01_00_dff_0/QN is on n3, but the used list does not name it" in out
    assert "check_spares: FAIL: 1 faults" in out


def test_listed_logic_cell_fails(tmp_path):
    row = "_002_,INVx1_ASAP7_75t_L,spare_01_00,45.036,20.250,not a spare,A=u_core.eco[0]\n"
    code, out = check_used(tmp_path, USED, USED_LIST + row)
    assert code == 1, out
    assert "_002_ of the used list is not a spare" in out
    assert "check_spares: FAIL: 1 faults" in out


def test_listed_in_another_group_fails(tmp_path):
    code, out = check_used(tmp_path, USED, USED_LIST.replace(INV_ROW, INV_ROW.replace(",spare_01_00,", ",spare_00_00,")))
    assert code == 1, out
    assert "spare_01_00_inv_0 is a spare of spare_01_00, the used list says spare_00_00" in out
    assert "check_spares: FAIL: 1 faults" in out


def test_listed_cell_or_place_wrong_fails(tmp_path):
    code, out = check_used(tmp_path, USED, USED_LIST.replace(INV_ROW, INV_ROW.replace("INVx1_", "INVx2_")))
    assert code == 1, out
    assert "spare_01_00_inv_0 is INVx1_ASAP7_75t_L, the used list says INVx2_ASAP7_75t_L" in out
    code, out = check_used(tmp_path, USED, USED_LIST.replace(INV_ROW, INV_ROW.replace(",40.176,", ",40.338,")))
    assert code == 1, out
    assert "spare_01_00_inv_0 stands at (40.176, 1.35), the used list says (40.338, 1.35)" in out


def test_listed_pin_the_cell_lacks_fails(tmp_path):
    code, out = check_used(tmp_path, USED, USED_LIST.replace(" CLK=clk", " CLK=clk RESET=n1"))
    assert code == 1, out
    assert "spare_01_00_dff_0 has no pin RESET, which the used list names" in out


def test_used_tie_net_with_logic_fails(tmp_path):
    text = USED.replace("( spare_01_00_inv_1 A ) + USE SIGNAL", "( spare_01_00_inv_1 A ) ( u_core.n_reg\\[0\\] D ) + USE SIGNAL")
    code, out = check_used(tmp_path, text, USED_LIST)
    assert code == 1, out
    assert "the tie-low net spare_01_00_lo also connects [('u_core.n_reg[0]', 'D')]" in out


def test_bad_used_list_fails(tmp_path):
    code, out = check_used(tmp_path, USED, USED_LIST.replace("instance,cell,group,x_um,y_um,use,pins\n", ""))
    assert code == 1, out
    assert "expected the header 'instance,cell,group,x_um,y_um,use,pins'" in out
    code, out = check_used(tmp_path, USED, USED_LIST.replace(" CLK=clk", " CLK"))
    assert code == 1, out
    assert "bad or repeated pin 'CLK'" in out
    code, out = check(tmp_path, USED, "--used", str(tmp_path / "missing.csv"))
    assert code == 1, out
    assert "no used list" in out
