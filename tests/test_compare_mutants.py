import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HEADER = "number,draw,verdict,run,change\n"
ROWS = [
    '0,all,caught,test=review,"rtl/a.sv:1: x inverted"\n',
    '1,all,survived,,"rtl/b.sv:2: y stuck at 0"\n',
    '2,control,caught,test=error,"rtl/c.sv:3: z stuck at 1"\n',
    '3,all,equivalent,,"rtl/d.sv:4: w inverted"\n',
]


def compare(tmp_path, before, after):
    paths = []
    for name, rows in (("before.csv", before), ("after.csv", after)):
        path = tmp_path / name
        path.write_text(HEADER + "".join(rows) if rows is not None else "garbage\n")
        paths.append(str(path))
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_mutants.py"), *paths],
                         capture_output=True, text=True)
    return run.returncode, run.stdout


def test_same_draw_same_verdicts(tmp_path):
    status, out = compare(tmp_path, ROWS, ROWS)
    assert status == 0, out
    assert "draw all: 1 of 2 caught before, 1 of 2 now" in out
    assert out.strip().endswith("MUTANTS SAME OR BETTER")


def test_survivor_caught_later(tmp_path):
    after = [ROWS[0], ROWS[1].replace("survived,", "caught,test=indirect"), ROWS[2], ROWS[3]]
    status, out = compare(tmp_path, ROWS, after)
    assert status == 0, out
    assert "MOVED 1 (all): survived -> caught test=indirect" in out


def test_caught_mutant_lost(tmp_path):
    after = [ROWS[0], ROWS[1], ROWS[2].replace("caught,test=error", "survived,"), ROWS[3]]
    status, out = compare(tmp_path, ROWS, after)
    assert status == 1, out
    assert "LOST 2 (control): caught -> survived" in out
    assert "MUTANTS WORSE: 1 caught mutants lost or missing" in out


def test_mutant_missing_from_draw(tmp_path):
    status, out = compare(tmp_path, ROWS, ROWS[1:])
    assert status == 1, out
    assert "MISSING 0 (all)" in out


def test_unreadable_table(tmp_path):
    status, out = compare(tmp_path, ROWS, None)
    assert status == 2, out
    assert out.startswith("MUTANTS ERROR")
