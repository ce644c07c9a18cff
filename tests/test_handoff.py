import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"


def copy(tmp_path, name, edits=()):
    text = (CASES / name).read_text()
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new, 1)
    path = tmp_path / name
    path.write_text(text)
    return path


def run(script, *args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# abstract against the DEF
def abstract(tmp_path, lef_edits=(), def_edits=()):
    return run("check_abstract.py", "--lef", copy(tmp_path, "handoff_abstract.lef", lef_edits),
               "--def", copy(tmp_path, "handoff_abstract.def", def_edits))


def test_matching_abstract_passes(tmp_path):
    code, out = abstract(tmp_path)
    assert code == 0, out
    assert "abstract: 0 failures" in out
    assert "PASS  keep-out obstructions" in out


@pytest.mark.parametrize("lef_edits, def_edits, failure", [
    ([("SIZE 60 BY 50", "SIZE 60.2 BY 50")], [], "FAIL  size"),
    ([], [("( 60000 50000 )", "( 60000 50100 )")], "FAIL  size"),
    ([("RECT  59.916 9.988 60 10.012", "RECT  29.988 49.916 30.012 50")], [], "FAIL  pin edges"),
    ([], [("PLACED ( 42 10000 )", "PLACED ( 42 10100 )")], "FAIL  pin shapes"),
    ([("LAYER M4 ;\n        RECT  0 9.988", "LAYER M5 ;\n        RECT  0 9.988")], [], "FAIL  pin layers"),
    ([("DIRECTION OUTPUT", "DIRECTION INPUT")], [], "FAIL  pin directions"),
    ([("USE GROUND", "USE POWER")], [], "FAIL  pin uses"),
    ([], [("PINS 5 ;", "PINS 6 ;\n    - db_valid + NET db_valid + DIRECTION INPUT + USE SIGNAL\n"
           "      + PORT\n        + LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED ( 42 12000 ) N ;")],
     "FAIL  pin names"),
    ([("MACRO aim", "MACRO aim_block")], [], "FAIL  macro"),
    ([("LAYER M3 ;\n     RECT  0 0 60 20 ;\n     RECT  0 20 30 50",
       "LAYER M3 ;\n     RECT  0 0 60 20 ;\n     RECT  0 20 60 50")],
     [], "obstructed on M3"),
    ([("RECT  40 0 41.6 50", "RECT  40 0 41.6 50 ;\n      LAYER M7 ;\n        RECT  40 0 41.6 50")], [],
     "FAIL  keep-out pins"),
    ([("RECT  35 0 36.6 50", "POLYGON 35 0 36.6 0 36.6 50 35 50")], [], "unparsed line"),
    ([("RECT  35 0 36.6 50", "RECT  5 0 6.6 50")], [("FIXED ( 35800 50000 )", "FIXED ( 5800 50000 )")],
     "FAIL  keep-out supplies: VSS on M9 across it, of 2 supply pins"),
    ([], [("DIEAREA ( 0 0 ) ( 60000 50000 ) ;", "")], "no units or die area"),
    ([], [("+ PLACED ( 42 10000 ) N", "+ PLACED ( 42 10000 ) FE")], "orientation FE not handled"),
])
def test_broken_abstract_fails(tmp_path, lef_edits, def_edits, failure):
    code, out = abstract(tmp_path, lef_edits, def_edits)
    assert code != 0, out
    assert failure in out, out


# timing model against the block's port timing
def models(tmp_path, model_edits=(), port_edits=(), corner="TT"):
    return run("check_models.py", "--model", copy(tmp_path, "handoff_model.lib", model_edits),
               "--block", copy(tmp_path, "handoff_ports.txt", port_edits),
               "--sdc", CASES / "handoff_model.sdc", "--corner", corner, "--design", "aim", "--tolerance", 5)


def test_matching_model_passes(tmp_path):
    code, out = models(tmp_path)
    assert code == 0, out
    assert "MODELS PASS TT: 18 arcs within 5.0 ps" in out
    assert "untimed in both: cpl_data[0] setup, cpl_data[0] hold" in out


@pytest.mark.parametrize("model_edits, port_edits, failure", [
    ([('values("130, 132"', 'values("136, 132"')], [], "cpl_valid setup: model 136.00 ps, block 130.00 ps"),
    ([], [("cpl_ready 530.000 500.000", "cpl_ready 530.000 494.000")], "cpl_ready clock-to-output min"),
    ([('values("580, 650"', 'values("580.5, 650"')], [("fire_valid 610.000", "fire_valid 604.000")],
     "fire_valid clock-to-output max"),
    ([("timing_type : hold_rising;", "timing_type : skew_rising;")], [],
     "cpl_valid hold: block 160.0, model None"),
    ([('related_pin : "pclk";', 'related_pin : "clk";')], [], "psel: arcs to clk besides pclk"),
    ([], [("apb pclk input psel 420.000 30.000\n", ""), ("apb pclk output pready 440.000 410.000\n", "")],
     "apb: no timed port"),
    ([("library (aim_TT)", "library (aim_FF)")], [], "block timed at TT, model aim_FF"),
    ([('time_unit : "1ps";', 'time_unit : "1ns";')], [], "ps and fF expected"),
    ([("cell (aim)", "cell (aim_block)")], [], "no cell aim"),
    ([], [("db_valid 125.000 170.000", "db_valid 125.000")], "unparsed line"),
])
def test_broken_model_fails(tmp_path, model_edits, port_edits, failure):
    code, out = models(tmp_path, model_edits, port_edits)
    assert code != 0, out
    assert failure in out, out
    assert "MODELS PASS" not in out


def test_gap_within_tolerance_passes(tmp_path):
    code, out = models(tmp_path, [('values("580, 650"', 'values("580.5, 650"')],
                       [("fire_valid 610.000", "fire_valid 606.000")])
    assert code == 0, out
    assert "clock-to-output max      1      0    610.29    606.00        +4.29  fire_valid" in out


def test_model_without_block_timing_fails(tmp_path):
    code, out = run("check_models.py", "--model", CASES / "handoff_model.lib", "--block", tmp_path / "none.txt",
                    "--sdc", CASES / "handoff_model.sdc", "--corner", "TT", "--design", "aim", "--tolerance", 5)
    assert code != 0, out
    assert "MODELS FAIL TT: FileNotFoundError" in out


# GDS against the abstract
def write_gds(path, top="aim", outline=(0, 0, 60, 50), extra=None):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell(top)
    if outline:
        cell.shapes(layout.layer(235, 0)).insert(db.DBox(*outline))
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(1, 1, 20, 2))
    if extra:
        cell.shapes(layout.layer(90, 0)).insert(db.DBox(*extra))
    layout.write(str(path))
    return path


def gds(tmp_path, **shape):
    gds_path = write_gds(tmp_path / "aim.gds", **shape)
    return run("check_gds.py", "--gds", gds_path, "--lef", CASES / "handoff_abstract.lef", "--die-layer", "235/0")


def test_matching_gds_passes(tmp_path):
    code, out = gds(tmp_path)
    assert code == 0, out
    assert "PASS  GDS top cell aim" in out


@pytest.mark.parametrize("shape, failure", [
    ({"top": "aim_top"}, "top cells ['aim_top'], LEF macro aim"),
    ({"outline": (0, 0, 60, 50.5)}, "extent (0.0000, 0.0000, 60.0000, 50.5000)"),
    ({"outline": None}, "die outline on 235/0: none"),
    ({"extra": (58, 0, 61, 50)}, "extent (0.0000, 0.0000, 61.0000, 50.0000)"),
])
def test_broken_gds_fails(tmp_path, shape, failure):
    code, out = gds(tmp_path, **shape)
    assert code != 0, out
    assert failure in out, out


# manifest
def test_manifest_lists_hashes(tmp_path):
    views = [tmp_path / "aim.lef", tmp_path / "aim_TT.lib"]
    for view in views:
        view.write_text(view.name)
    (tmp_path / "tech").mkdir()
    tech = [tmp_path / "tech" / "libs.mk", tmp_path / "tech" / "cells_SS_eol.lib"]
    for path in tech:
        path.write_text(path.name)
    out = tmp_path / "MANIFEST"
    code, text = run("handoff_manifest.py", "--out", out, "--run", "run 010", "--views", *views, "--tech", *tech)
    assert code == 0, text
    lines = out.read_text().splitlines()
    assert any(line.startswith("commit ") and line.split()[2] in ("clean", "dirty") for line in lines)
    assert "run run 010" in lines
    assert any(line.startswith("view 3ce771ec") and line.endswith(" aim.lef") for line in lines), lines
    assert any(line.startswith("tech ") and line.endswith(" tech/cells_SS_eol.lib") for line in lines), lines


def test_manifest_fails_without_the_technology_liberty(tmp_path):
    (tmp_path / "aim.lef").write_text("aim.lef")
    out = tmp_path / "MANIFEST"
    code, text = run("handoff_manifest.py", "--out", out, "--run", "run 010", "--views", tmp_path / "aim.lef",
                     "--tech", tmp_path / "aim.lef")
    assert code != 0, text
    assert "the technology script's Liberty" in text


def test_manifest_fails_on_a_missing_view(tmp_path):
    out = tmp_path / "MANIFEST"
    out.write_text("stale\n")
    (tmp_path / "aim.lef").write_text("aim.lef")
    code, text = run("handoff_manifest.py", "--out", out, "--run", "run 010", "--views", tmp_path / "aim.lef",
                     tmp_path / "aim.gds", "--tech", tmp_path / "aim.lef")
    assert code != 0, text
    assert f"MANIFEST FAIL missing {tmp_path / 'aim.gds'}" in text
    assert not out.exists()
