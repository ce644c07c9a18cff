import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
FILES = {"model": "views_model.lib", "lef": "views_abstract.lef", "netlist": "views_netlist.v",
         "def": "views_die.def"}


def write(tmp_path, edits=()):
    for view, name in FILES.items():
        text = (CASES / name).read_text()
        for edited, old, new in edits:
            if edited == view:
                assert old in text, old
                text = text.replace(old, new, 1)
        (tmp_path / name).write_text(text)


def run(tmp_path):
    sta = shutil.which("sta")
    assert sta, "OpenSTA (sta) must be on PATH"
    env = dict(os.environ, VIEWS_MODELS=str(tmp_path / FILES["model"]), VIEWS_LEF=str(tmp_path / FILES["lef"]),
               VIEWS_NETLIST=str(tmp_path / FILES["netlist"]), VIEWS_DEF=str(tmp_path / FILES["def"]))
    result = subprocess.run([sta, "-no_splash", "-exit", str(ROOT / "flow" / "scripts" / "views_check.tcl")],
                            capture_output=True, text=True, env=env, cwd=tmp_path)
    return result.returncode, result.stdout + result.stderr


def check(tmp_path, edits=()):
    write(tmp_path, edits)
    return run(tmp_path)


def test_matching_views_pass(tmp_path):
    code, out = check(tmp_path)
    assert code == 0, out
    assert "VIEWS PASS 1 models and the abstract" in out
    assert "views_model.lib: library aim_TT, cell aim, 5 pins" in out


@pytest.mark.parametrize("edits, failure", [
    ([("lef", "SIZE 10 BY 8", "SIZE 10.2 BY 8")], "size 10.2 x 8 um, die 10.0 x 8.0 um"),
    ([("def", "( 10000 8000 )", "( 10000 8100 )")], "size 10 x 8 um, die 10.0 x 8.1 um"),
    ([("model", "    pin (y) {\n      direction : output;\n    }\n", "")], "views_model.lib: 1 ports missing: y"),
    ([("model", "direction : output;", "direction : input;")], "1 pins with another direction: y (input)"),
    ([("model", "bit_width : 2;", "bit_width : 3;"), ("model", "bit_from : 1;", "bit_from : 2;")],
     "views_model.lib: 1 pins the netlist lacks: a[2]"),
    ([("model", "clock : true;\n      capacitance : 0.8;", "capacitance : 0.8;")], "pclk is no clock pin"),
    ([("model", "cell (aim)", "cell (aim_block)")], "views_model.lib: no cell aim"),
    ([("lef", "END a[1]\n", "END a[1]\n  PIN b\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n  END b\n")],
     "views_abstract.lef: 1 pins the netlist lacks: b"),
    ([("lef", "DIRECTION OUTPUT", "DIRECTION INPUT")], "views_abstract.lef: 1 pins with another direction"),
    ([("lef", "USE POWER ;\n    PORT\n      LAYER M9", "USE POWER ;\n    PORT\n      LAYER M8")],
     "VDD is POWER M8, not POWER on M9 only"),
    ([("lef", "PIN VSS", "PIN GND"), ("lef", "END VSS", "END GND")], "no supply pin VSS"),
    ([("lef", "    LAYER M4 ;\n     RECT  0 0 10 8 ;\n", "")], "no obstruction on M4"),
    ([("lef", "MACRO aim", "MACRO aim_block")], "macro 'aim_block', not aim"),
    ([("netlist", " output y;", " output y;\n output z;")], "1 ports missing: z"),
])
def test_broken_views_fail(tmp_path, edits, failure):
    code, out = check(tmp_path, edits)
    assert code != 0, out
    assert failure in out, out
    assert "VIEWS PASS" not in out


@pytest.mark.parametrize("view, failure", [
    ("lef", "no SIZE"),
    ("def", "no units or die area"),
    ("netlist", "0 modules"),
])
def test_empty_view_fails(tmp_path, view, failure):
    write(tmp_path)
    (tmp_path / FILES[view]).write_text("\n")
    code, out = run(tmp_path)
    assert code != 0, out
    assert failure in out, out
