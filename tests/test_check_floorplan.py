import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def lefs():
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME must point at the flow scripts with the asap7 platform"
    lef = Path(flow_home) / "platforms" / "asap7" / "lef"
    names = ["asap7sc7p5t_28_L_1x_220121a", "fakeram_256x128", "fakeram_256x64",
             "fakeram7_128x64", "fakeram7_64x28"]
    paths = [lef / f"{name}.lef" for name in names]
    for path in paths:
        assert path.exists(), path
    return [str(path) for path in paths]


def check(case):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(CASES / case),
         "--numbers", str(CASES / "floorplan_numbers.tcl"),
         "--config", str(CASES / "floorplan_flow.mk"),
         "--lef", *lefs()],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_floorplan_passes():
    code, out = check("floorplan_good.def")
    assert code == 0, out
    assert "0 misses" in out
    assert "PASS  scan chains: 16 chains of 1 to 1 flops" in out


@pytest.mark.parametrize("case, miss", [
    ("floorplan_pin_west_on_east.def", "MISS  pin sides"),
    ("floorplan_cell_in_keepout.def", "MISS  keep-out cells"),
    ("floorplan_chains_one_clock.def", "MISS  scan chains"),
])
def test_broken_floorplan_fails(case, miss):
    code, out = check(case)
    assert code != 0, out
    assert miss in out
    assert "1 misses" in out


def with_flops(tmp_path, prefix):
    text = (CASES / "floorplan_good.def").read_text()
    count = int(text.split("COMPONENTS ", 1)[1].split(" ", 1)[0])
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 3} ;")
    text = text.replace("END COMPONENTS", (
        f"    - {prefix}_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 150000 40000 ) N ;\n"
        f"    - {prefix}_sdff_0 SDFHx1_ASAP7_75t_L + FIXED ( 150162 40000 ) N ;\n"
        f"    - {prefix}_dff_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 151512 40000 ) N ;\n"
        "END COMPONENTS"))
    nets = int(text.split("\nNETS ", 1)[1].split(" ", 1)[0])
    text = text.replace(f"\nNETS {nets} ;", f"\nNETS {nets + 1} ;")
    text = text.replace("END NETS", (
        f"    - {prefix}_lo ( {prefix}_tielo_0 L ) ( {prefix}_sdff_0 CLK ) ( {prefix}_sdff_0 D )"
        f" ( {prefix}_sdff_0 SE ) ( {prefix}_sdff_0 SI ) ( {prefix}_dff_0 CLK ) ( {prefix}_dff_0 D )"
        " + USE SIGNAL ;\nEND NETS"))
    path = tmp_path / "case.def"
    path.write_text(text)
    return path


def test_spare_flops_stay_off_the_chains(tmp_path):
    code, out = check(with_flops(tmp_path, "spare_00_00"))
    assert code == 0, out
    assert "2 spare flops left off the chains" in out
    assert "0 misses" in out


def test_other_flops_off_the_chains_fail(tmp_path):
    code, out = check(with_flops(tmp_path, "u_core.extra"))
    assert code != 0, out
    assert "MISS  scan flops" in out
    assert "such as u_core.extra_dff_0" in out
    assert "scan flops on no chain, such as u_core.extra_sdff_0" in out
