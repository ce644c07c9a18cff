import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "abstract_keepout.py"

LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"] + [f"M{level}" for level in range(1, 10)]

CELL_LEF = """MACRO BUFx2_ASAP7_75t_R
  SIZE 0.432 BY 0.270 ;
END BUFx2_ASAP7_75t_R
"""

NUMBERS = """set ::floorplan(keepout_x0) 30.0
set ::floorplan(keepout_y0) 20.0
set ::floorplan(keepout_x1) 60.0
set ::floorplan(keepout_y1) 50.0
"""


def abstract():
    obstructions = "".join(f"    LAYER {layer} ;\n     RECT  0 0 60 50 ;\n" for layer in LAYERS)
    return f"""VERSION 5.8 ;
MACRO aim
  CLASS BLOCK ;
  SIZE 60 BY 50 ;
  OBS
{obstructions}  END
END aim
END LIBRARY
"""


def layout(component="( 1000 1000 )", wire="( 2000 3000 ) ( 25000 3000 )", supply="( 1000 1080 ) ( 28000 1080 )"):
    return f"""VERSION 5.8 ;
DESIGN aim ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 1 ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED {component} N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN {supply}
      NEW M9 1600 + SHAPE STRIPE ( 40000 0 ) ( * 50000 ) ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u_buf Y )
      + ROUTED M2 {wire}
      NEW M3 ( 25000 3000 ) ( * 9000 ) ;
END NETS
END DESIGN
"""


def run(tmp_path, def_text):
    (tmp_path / "aim.lef").write_text(abstract())
    (tmp_path / "aim.def").write_text(def_text)
    (tmp_path / "cells.lef").write_text(CELL_LEF)
    (tmp_path / "numbers.tcl").write_text(NUMBERS)
    out = tmp_path / "open.lef"
    result = subprocess.run([sys.executable, str(SCRIPT), "--lef", str(tmp_path / "aim.lef"),
                             "--def", str(tmp_path / "aim.def"), "--numbers", str(tmp_path / "numbers.tcl"),
                             "--cell-lef", str(tmp_path / "cells.lef"), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def obstruction(lef_text, layer):
    block = lef_text.split(f"LAYER {layer} ;")[1].split("LAYER")[0]
    return [line.split()[1:5] for line in block.splitlines() if line.strip().startswith("RECT")]


def test_keepout_opened_below_m8(tmp_path):
    result, out = run(tmp_path, layout())
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert obstruction(text, "M7") == [["0", "0", "60", "20"], ["0", "20", "30", "50"]]
    assert obstruction(text, "SLVTN") == [["0", "0", "60", "20"], ["0", "20", "30", "50"]]
    assert obstruction(text, "M8") == [["0", "0", "60", "50"]]
    assert obstruction(text, "M9") == [["0", "0", "60", "50"]]


def test_wire_across_keepout_fails(tmp_path):
    result, out = run(tmp_path, layout(wire="( 2000 30000 ) ( 60000 30000 )"))
    assert result.returncode == 1
    assert "n1 on M2" in result.stdout
    assert not out.exists()


def test_cell_reaching_into_keepout_fails(tmp_path):
    result, _ = run(tmp_path, layout(component="( 29800 25000 )"))
    assert result.returncode == 1
    assert "cell u_buf" in result.stdout


def test_rail_into_keepout_fails(tmp_path):
    result, _ = run(tmp_path, layout(supply="( 1000 21080 ) ( 45000 21080 )"))
    assert result.returncode == 1
    assert "VSS on M1" in result.stdout


def test_missing_nets_fail(tmp_path):
    text = layout()
    result, _ = run(tmp_path, text[:text.index("NETS 1 ;\n    - n1")] + "END DESIGN\n")
    assert result.returncode == 1
    assert "no NETS read" in result.stdout
