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
