import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "period_record"


def run(folder, tmp_path, *extra):
    output = tmp_path / "record.rst"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "period_record.py"), str(folder), str(output), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, output


def copy(tmp_path):
    folder = tmp_path / "dump"
    shutil.copytree(CASE, folder)
    return folder


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def row(text, start):
    lines = [line for line in text.splitlines() if line.startswith(start)]
    assert len(lines) == 1, start
    return lines[0].split()


def test_record_of_small_dump(tmp_path):
    code, messages, output = run(CASE, tmp_path)
    assert code == 0, messages
    text = output.read_text()
    assert row(text, "SS_eol  setup")[2:5] == ["-30.50", "-46.5", "3"]
    assert row(text, "SS_eol  hold")[2:5] == ["-2.00", "-2.0", "1"]
    assert row(text, "-40 to -30")[3] == "1"
    assert row(text, "-30 to -20")[3] == "0"
    assert row(text, "-10 to 0")[3] == "1"
    context = row(text, "context bank forwarded update")
    assert context[4:7] == ["1", "-30.5", "2.0"]
    assert context[-2:] == ["20.0", "10.0"]
    sram = row(text, "SRAM read to register")
    assert sram[4:7] == ["1", "-12.0", "1.0"]
    assert row(text, "u_heap  ")[1:3] == ["1", "-12.0"]
    assert re.search(r"^rebuffer +2 +1 +1 +0 +x2 50%, x1 50% +SLVT 50%, LVT 50% ", text, re.M)
    assert re.search(r"^hold +1 +1 +0 +0 +x2 100% +RVT 100% ", text, re.M)
    assert "Repair buffers and inverters (rebuffer, load): 2. Hold buffers: 1." in text
    assert "Tie cells: 1 (repair_tie_fanout 1)." in text
    assert re.search(r"^hold +1 +2 +600.0 +600.0$", text, re.M)
    assert re.search(r"^rebuffer +1 +2 +30.0 +30.0$", text, re.M)
    assert "FAx1_L" in text


def test_placed_netlist(tmp_path):
    code, messages, output = run(CASE, tmp_path, "--placed", str(CASE / "placed.v"))
    assert code == 0, messages
    text = output.read_text()
    assert re.search(r"^rebuffer .*LVT 50% +1 +1 +repair_design", text, re.M)
    assert re.search(r"^hold .*RVT 100% +0 +1 +hold", text, re.M)
    assert re.search(r"^wire .*RVT 100% +1 +0 +slew", text, re.M)
    code, messages, _ = run(CASE, tmp_path, "--placed", str(tmp_path / "none.v"))
    assert code != 0 and "none.v: missing" in messages


def test_failing_cases(tmp_path):
    folder = copy(tmp_path)
    (folder / "FF.tsv").unlink()
    code, messages, _ = run(folder, tmp_path)
    assert code != 0 and "FF.tsv: missing" in messages

    folder = tmp_path / "unparsed"
    shutil.copytree(CASE, folder)
    edit(folder / "SS_eol.tsv", "end\n", "slack\tmax\t-1.0\nend\n")
    code, messages, _ = run(folder, tmp_path)
    assert code != 0 and "unparsed row" in messages

    folder = tmp_path / "cut"
    shutil.copytree(CASE, folder)
    edit(folder / "TT.tsv", "end\n", "")
    code, messages, _ = run(folder, tmp_path)
    assert code != 0 and "cut short" in messages

    folder = tmp_path / "count"
    shutil.copytree(CASE, folder)
    edit(folder / "SS_eol.tsv", "summary\tmax\t-30.500\t-46.500\t3", "summary\tmax\t-30.500\t-46.500\t4")
    code, messages, _ = run(folder, tmp_path)
    assert code != 0 and "failing endpoints" in messages

    folder = tmp_path / "nohold"
    shutil.copytree(CASE, folder)
    edit(folder / "SS_eol.tsv", "summary\tmin\t-2.000\t-2.000\t1\n", "")
    code, messages, _ = run(folder, tmp_path)
    assert code != 0 and "no min summary" in messages

    folder = tmp_path / "wire"
    shutil.copytree(CASE, folder)
    edit(folder / "SS_eol.tsv", "wire\tn3\t10.000\n", "")
    code, messages, _ = run(folder, tmp_path)
    assert code != 0 and "no routed length of net n3" in messages

    folder = tmp_path / "paths"
    shutil.copytree(CASE, folder)
    edit(folder / "SS_eol.tsv", "limit\t2", "limit\t3")
    code, messages, _ = run(folder, tmp_path)
    assert code != 0 and "setup paths, expected 3" in messages
