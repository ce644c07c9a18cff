import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eol_kit"


def load(name):
    spec = importlib.util.spec_from_file_location(name, ROOT / "tech" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


make_eol_kit = load("make_eol_kit")
check_eol_kit = load("check_eol_kit")


def check(kit, eol, name="tiny_SS_eol"):
    errors, tables, scaled = check_eol_kit.compare(kit, eol, name, 1.05, 100.0)
    return errors, tables, scaled


@pytest.fixture
def written(tmp_path):
    target = tmp_path / "tiny_SS_eol.lib"
    tables = make_eol_kit.convert(CASES / "tiny_SS.lib", target, "tiny_SS_eol")
    assert tables == 2
    return target


def test_written_library_matches_kit(written):
    errors, tables, scaled = check(CASES / "tiny_SS.lib", written)
    assert errors == []
    assert (tables, scaled) == (2, 8)


def test_written_library_values(written):
    text = written.read_text()
    assert "library (tiny_SS_eol)" in text
    assert "default_max_transition : 100;" in text
    assert '"13.125, 31.5"' in text
    assert '"10.5, 23.1", "0, 37.275"' in text
    assert '"8.0, 25.0", "14.0, 33.0"' in text
    assert "max_transition : 80;" in text


def test_broken_library_fails():
    errors, _, _ = check(CASES / "tiny_SS.lib", CASES / "tiny_SS_eol_broken.lib")
    assert len(errors) == 3
    assert any("rise_transition" in error and "'\"8.0, 25.0\"'" in error for error in errors)
    assert any("delay 37.0 is not 1.05 x 35.5" in error for error in errors)


@pytest.mark.parametrize(
    "old, new, message",
    [
        ("library (tiny_SS_eol)", "library (tiny_SS_nldm)", "library named tiny_SS_nldm"),
        ("default_max_transition : 100;", "default_max_transition : 320;", "default_max_transition 320"),
        ('index_2 ("1, 8");\n          values ( \\', 'index_2 ("1, 9");\n          values ( \\', "became"),
        ("area : 0.044;", "area : 0.046;", "became"),
    ],
)
def test_single_change_fails(written, tmp_path, old, new, message):
    text = written.read_text()
    assert old in text
    mutant = tmp_path / "mutant.lib"
    mutant.write_text(text.replace(old, new, 1))
    errors, _, _ = check(CASES / "tiny_SS.lib", mutant)
    assert any(message in error for error in errors), errors


def test_library_without_delay_tables_fails(tmp_path):
    bare = tmp_path / "bare.lib"
    bare.write_text("library (tiny_SS_eol) {\n  default_max_transition : 100;\n}\n")
    errors, _, _ = check(bare, bare)
    assert "no cell_rise or cell_fall table was compared" in errors


def test_command_exits_on_broken_library():
    result = subprocess.run(
        [sys.executable, str(ROOT / "tech" / "check_eol_kit.py"), "--kit", str(CASES / "tiny_SS.lib"),
         "--eol", str(CASES / "tiny_SS_eol_broken.lib"), "--name", "tiny_SS_eol", "--threads", "1"],
        capture_output=True, text=True,
    )
    assert result.returncode == 1
    assert "0 of 1 libraries match the kit" in result.stdout
