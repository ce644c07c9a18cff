import os
import re
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
GOOD = ROOT / "tests" / "cases" / "picture_good.def"

sys.path.insert(0, str(ROOT / "scripts"))
import floorplan_picture  # noqa: E402


def lefs(leave_out=None):
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME must point at the flow scripts with the asap7 platform"
    lef = Path(flow_home) / "platforms" / "asap7" / "lef"
    names = ["asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_R_1x_220121a",
             "asap7sc7p5t_28_SL_1x_220121a", "fakeram_256x128", "fakeram_256x64",
             "fakeram7_128x64", "fakeram7_64x28"]
    paths = [lef / f"{name}.lef" for name in names if name != leave_out]
    for path in paths:
        assert path.exists(), path
    return [str(path) for path in paths]


def draw(tmp_path, text=None, leave_out=None, used=None):
    design = GOOD
    if text is not None:
        design = tmp_path / "case.def"
        design.write_text(text)
    png = tmp_path / "floorplan.png"
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "floorplan_picture.py"), "--def", str(design),
         "--lef", *lefs(leave_out), "--png", str(png)]
        + (["--used", str(used)] if used else []),
        capture_output=True, text=True)
    return result, png


def edited(*changes):
    text = GOOD.read_text()
    for old, new in changes:
        assert re.search(old, text, re.M | re.S), old
        text = re.sub(old, new, text, flags=re.M | re.S)
    return text


def palette(png):
    data = png.read_bytes()
    assert data.startswith(b"\x89PNG\r\n\x1a\n")
    chunks = {}
    at = 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        chunks[kind] = data[at + 8:at + 8 + length]
        at += 12 + length
    width, height = struct.unpack(">II", chunks[b"IHDR"][:8])
    colours = {"#" + chunks[b"PLTE"][i:i + 3].hex() for i in range(0, len(chunks[b"PLTE"]), 3)}
    return width, height, colours


def test_good_design_draws_every_unit(tmp_path):
    result, png = draw(tmp_path)
    assert result.returncode == 0, result.stderr
    assert re.search(r"^fire\s+3\s+1\s+2\s", result.stdout, re.M), result.stdout
    assert re.search(r"^cells, fill and taps aside\s+26\s", result.stdout, re.M), result.stdout
    width, _, colours = palette(png)
    assert width == floorplan_picture.WIDTH
    for label, colour, _ in floorplan_picture.UNITS + floorplan_picture.PIN_GROUPS:
        assert colour in colours, label
    assert floorplan_picture.KEEPOUT_COLOUR in colours


def test_spare_cells_are_drawn_as_spares(tmp_path):
    result, png = draw(tmp_path, edited(
        (r"^COMPONENTS 41 ;", "COMPONENTS 43 ;"),
        (r"^END COMPONENTS",
         "    - spare_00_00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 45000 2160 ) N ;\n"
         "    - spare_00_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 45162 2160 ) N ;\nEND COMPONENTS")))
    assert result.returncode == 0, result.stderr
    assert re.search(r"^spare groups\s+2\s+2\s", result.stdout, re.M), result.stdout
    assert re.search(r"^cells, fill and taps aside\s+28\s", result.stdout, re.M), result.stdout
    _, _, colours = palette(png)
    assert "#ffd600" in colours


@pytest.mark.parametrize("changes, message", [
    ([(r"^COMPONENTS.*?^END COMPONENTS\n", "")], "the DEF has no COMPONENTS section"),
    ([(r"u_fire\.grant", "_000099_")], "unit fire: no cell is named u_fire.*"),
    ([(r"^COMPONENTS 41 ;", "COMPONENTS 42 ;"),
      (r"^END COMPONENTS",
       "    - _000098_ INVx1_ASAP7_75t_R + PLACED ( 45000 2160 ) N ;\nEND COMPONENTS")],
     "cell _000098_ connects to no cell of any unit"),
    ([(r"^COMPONENTS 41 ;", "COMPONENTS 40 ;")],
     "COMPONENTS section declares 40 entries, 41 were read"),
    ([(r"^BLOCKAGES 2 ;", "BLOCKAGES 1 ;"), (r"^    - PLACEMENT RECT.*?\n", "")],
     "no placement blockage for the monitor keep-out"),
    ([(r"\bpsel\b", "debug")], "pin debug is in no pin group"),
    ([(r"^    - u_heap\.u_level9\.u_macro .*?\n", ""), (r"^COMPONENTS 41 ;", "COMPONENTS 40 ;")],
     "11 macros in the DEF, 12 expected"),
])
def test_broken_design_fails(tmp_path, changes, message):
    result, png = draw(tmp_path, edited(*changes))
    assert result.returncode != 0
    assert message in result.stderr, result.stderr
    assert not png.exists()


def test_missing_lef_fails(tmp_path):
    result, png = draw(tmp_path, leave_out="fakeram7_64x28")
    assert result.returncode != 0
    assert "master fakeram7_64x28 is in no LEF given" in result.stderr, result.stderr
    assert not png.exists()


SPARE_PAIR = (
    (r"^COMPONENTS 41 ;", "COMPONENTS 43 ;"),
    (r"^END COMPONENTS",
     "    - spare_00_00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 45000 2160 ) N ;\n"
     "    - spare_00_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 45162 2160 ) N ;\nEND COMPONENTS"))


def test_used_spares_are_marked(tmp_path):
    used = tmp_path / "use.csv"
    used.write_text("# a used list\ninstance,cell,group,x_um,y_um,use,pins\n"
                    "spare_00_00_inv_0,INVx1_ASAP7_75t_L,spare_00_00,45.162,2.160,a fix,A=n1 Y=n2\n")
    result, png = draw(tmp_path, edited(*SPARE_PAIR), used=used)
    assert result.returncode == 0, result.stderr
    _, _, colours = palette(png)
    assert floorplan_picture.USED_COLOUR in colours
    result, png = draw(tmp_path, edited(*SPARE_PAIR))
    assert result.returncode == 0, result.stderr
    assert floorplan_picture.USED_COLOUR not in palette(png)[2]


def test_used_spare_missing_fails(tmp_path):
    used = tmp_path / "use.csv"
    used.write_text("instance,cell,group,x_um,y_um,use,pins\n"
                    "spare_00_00_nand2_0,NAND2x1_ASAP7_75t_L,spare_00_00,45.3,2.160,a fix,A=n1 Y=n2\n")
    result, png = draw(tmp_path, edited(*SPARE_PAIR), used=used)
    assert result.returncode != 0
    assert "used spare spare_00_00_nand2_0 is no spare cell of the DEF" in result.stderr, result.stderr
    assert not png.exists()
