import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FROZEN = ROOT / "flow" / "floorplan_frozen.tcl"
MACROS = {"fakeram_256x128": 8, "fakeram_256x64": 1, "fakeram7_128x64": 1, "fakeram7_64x28": 2}


def lefs():
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME must point at the flow scripts with the asap7 platform"
    lef = Path(flow_home) / "platforms" / "asap7" / "lef"
    return [str(lef / "asap7sc7p5t_28_R_1x_220121a.lef")] + [str(lef / f"{m}.lef") for m in MACROS]


def netlist(path, cells):
    lines = ["module aim(clk);", " input clk;"]
    for master, count in MACROS.items():
        for index in range(count):
            lines.append(f" {master} \\u_qctx.g_bank[{index}].u_ram.u_macro  (.clk(clk));")
    for index in range(cells):
        lines.append(f" DFFHQNx1_ASAP7_75t_R \\u_heap.flop[{index}]  (.CLK(clk));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, cells, frozen=FROZEN):
    netlist(tmp_path / "aim.v", cells)
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow" / "floorplan.py"), "--netlist", str(tmp_path / "aim.v"),
         "--lef", *lefs(), "--make", str(tmp_path / "floorplan.mk"), "--tcl", str(tmp_path / "floorplan.tcl"),
         "--frozen", str(frozen)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def numbers(path):
    values = {}
    for line in path.read_text().splitlines():
        if line.startswith("set ::floorplan("):
            key, value = line[len("set ::floorplan("):].split(") ")
            values[key] = value
    return values


def test_frozen_outline_is_kept(tmp_path):
    code, out = run(tmp_path, 30000)
    assert code == 0, out
    written, frozen = numbers(tmp_path / "floorplan.tcl"), numbers(FROZEN)
    for key in ("die_width", "die_height", "core_width", "row_lower", "column_heap", "region_east", "keepout_x0"):
        assert written[key] == frozen[key], key
    assert written["cell_area"] != frozen["cell_area"]
    assert "DIE_AREA = 0 0 229.176 208.440" in (tmp_path / "floorplan.mk").read_text()


def test_netlist_over_the_frozen_core_fails(tmp_path):
    code, out = run(tmp_path, 60000)
    assert code == 1, out
    assert "of the frozen core, over 53.0%" in out


def test_frozen_file_without_a_column_fails(tmp_path):
    broken = tmp_path / "frozen.tcl"
    broken.write_text("".join(line + "\n" for line in FROZEN.read_text().splitlines()
                              if "column_heap" not in line))
    code, out = run(tmp_path, 30000, frozen=broken)
    assert code == 1, out
    assert "lacks column_heap" in out
