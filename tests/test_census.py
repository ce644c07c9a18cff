"""The repair census on a small netlist and two stage dumps, and on inputs it must refuse."""

import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "census.py"

SIZES = {
    "INVx1_ASAP7_75t_R": (0.162, 0.27), "INVx2_ASAP7_75t_R": (0.216, 0.27),
    "BUFx2_ASAP7_75t_R": (0.27, 0.27), "BUFx4_ASAP7_75t_R": (0.378, 0.27),
    "AND2x2_ASAP7_75t_R": (0.324, 0.27), "AND2x4_ASAP7_75t_R": (0.54, 0.27),
    "DFFHQNx1_ASAP7_75t_R": (1.08, 0.27), "SDFHx1_ASAP7_75t_R": (1.35, 0.27),
    "TAPCELL_ASAP7_75t_R": (0.108, 0.27), "FILLER_ASAP7_75t_R": (0.054, 0.27),
    "TIELOx1_ASAP7_75t_R": (0.162, 0.27),
}

NETLIST = """module aim (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, n2, n3, n4, n5;
  DFFHQNx1_ASAP7_75t_R \\r0[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R u1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R b1 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_R g1 (.A(n4), .B(n2), .Y(n5));
  assign q = n5;
endmodule
"""

FLOORPLAN = [
    ("r0\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R"), ("u1", "INVx1_ASAP7_75t_R"), ("u2", "INVx1_ASAP7_75t_R"),
    ("b1", "BUFx2_ASAP7_75t_R"), ("g1", "AND2x2_ASAP7_75t_R"), ("TAP_0", "TAPCELL_ASAP7_75t_R"),
]

FINAL = [
    ("r0\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R"), ("u1", "INVx1_ASAP7_75t_R"),
    ("g1", "AND2x4_ASAP7_75t_R"), ("TAP_0", "TAPCELL_ASAP7_75t_R"),
    ("rebuffer7", "BUFx2_ASAP7_75t_R"), ("load3", "INVx2_ASAP7_75t_R"), ("input1", "BUFx2_ASAP7_75t_R"),
    ("hold12", "BUFx2_ASAP7_75t_R"), ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R"), ("remap5", "AND2x2_ASAP7_75t_R"),
    ("spare_00_00_and", "AND2x2_ASAP7_75t_R"), ("FILLER_0_1", "FILLER_ASAP7_75t_R"),
]

FINAL_NETS = [
    ("n1", "r0\\[0\\]$_DFF_P_/QN", ["u1/A"]),
    ("n2", "u1/Y", ["rebuffer7/A", "g1/B"]),
    ("n2b", "rebuffer7/Y", ["load3/A"]),
    ("n3", "load3/Y", ["g1/A"]),
    ("d", "port/d", ["input1/A"]),
    ("d1", "input1/Y", ["r0\\[0\\]$_DFF_P_/D"]),
]


def area(master):
    width, height = SIZES[master]
    return width * height


def write_lef(path):
    lines = []
    for master, (width, height) in SIZES.items():
        lines += [f"MACRO {master}", f"  SIZE {width} BY {height} ;", f"END {master}"]
    path.write_text("\n".join(lines) + "\n")


def write_dump(path, instances, nets=(), cut=False):
    lines = [f"# census dump of {path.stem}.odb", "# dbu 1000"]
    for index, (name, master) in enumerate(instances):
        lines.append("\t".join(["inst", name, master, f"{area(master):.5f}", "PLACED", f"{index:.3f}", "1.000",
                                "CORE"]))
    for name, driver, loads in nets:
        lines.append("\t".join(["net", name, "SIGNAL", driver, "2.00", " ".join(loads)]))
    if not cut:
        lines.append(f"# end {len(instances)} instances {len(nets)} nets")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, final=FINAL, cut=False, trees=True):
    write_lef(tmp_path / "cells.lef")
    (tmp_path / "aim.v").write_text(NETLIST)
    write_dump(tmp_path / "2_1_floorplan.tsv", FLOORPLAN)
    write_dump(tmp_path / "6_final.tsv", final, FINAL_NETS if final is FINAL else (), cut=cut)
    command = [sys.executable, str(SCRIPT), "--synth", str(tmp_path / "aim.v"), "--lef", str(tmp_path / "cells.lef"),
               "--stage", f"2_1_floorplan={tmp_path / '2_1_floorplan.tsv'}",
               "--stage", f"6_final={tmp_path / '6_final.tsv'}",
               "--csv", str(tmp_path / "census.csv"), "--out", str(tmp_path / "census.rst")]
    if trees:
        command += ["--trees", "6_final"]
    return subprocess.run(command, capture_output=True, text=True)


class Row(tuple):
    """A class's count and area; areas are written to three places, so they compare to 0.0005."""

    def __eq__(self, other):
        return self[0] == other[0] and abs(self[1] - other[1]) < 5e-4

    __hash__ = tuple.__hash__


def table(tmp_path):
    return {row["class"]: Row((int(row["count"]), float(row["area"])))
            for row in csv.DictReader(open(tmp_path / "census.csv"))}


def test_classes_and_repair_area(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    rows = table(tmp_path)
    assert rows["flop"] == (1, area("SDFHx1_ASAP7_75t_R"))
    assert rows["tap"][0] == 1 and rows["filler"][0] == 1 and rows["spare"][0] == 1
    assert rows["hold"][0] == 1 and rows["clock_tree"][0] == 1
    assert rows["buffer"] == (1, area("BUFx2_ASAP7_75t_R"))
    assert rows["inverter"] == (1, area("INVx2_ASAP7_75t_R"))
    assert rows["port_buffer"] == (1, area("BUFx2_ASAP7_75t_R"))
    assert rows["rebuilt"] == (1, area("AND2x2_ASAP7_75t_R"))
    growth = area("AND2x4_ASAP7_75t_R") - area("AND2x2_ASAP7_75t_R")
    assert rows["resize"] == (1, growth)
    # u2 is the second inverter of a synthesized pair and is gone; b1, a synthesized buffer, too
    assert rows["removed"] == (1, -area("INVx1_ASAP7_75t_R"))
    assert rows["synth_buffer"][0] == 0
    expected = (2 * area("BUFx2_ASAP7_75t_R") + area("INVx2_ASAP7_75t_R") + area("AND2x2_ASAP7_75t_R")
                + growth - area("INVx1_ASAP7_75t_R"))
    assert abs(rows["repair_total"][1] - expected) < 5e-4
    report = (tmp_path / "census.rst").read_text()
    assert "Trees of inserted buffers and inverters at 6_final: 2 trees, 3 cells" in report


def test_synthesis_counts_its_buffers_and_pairs_as_repair(tmp_path):
    result = run(tmp_path, final=FLOORPLAN, trees=False)
    assert result.returncode == 0, result.stderr
    rows = table(tmp_path)
    assert rows["synth_buffer"] == (1, area("BUFx2_ASAP7_75t_R"))
    assert rows["synth_inverter_pair"] == (1, area("INVx1_ASAP7_75t_R"))


def test_fails_on_an_instance_it_cannot_classify(tmp_path):
    result = run(tmp_path, final=FINAL + [("mystery_1", "AND2x2_ASAP7_75t_R")], trees=False)
    assert result.returncode != 0
    assert "cannot classify instance mystery_1" in result.stderr


def test_fails_on_a_repair_name_that_is_no_buffer(tmp_path):
    result = run(tmp_path, final=FINAL + [("rebuffer9", "AND2x2_ASAP7_75t_R")], trees=False)
    assert result.returncode != 0
    assert "rebuffer9 is named as a repair buffer" in result.stderr


def test_fails_on_a_dump_cut_short(tmp_path):
    result = run(tmp_path, cut=True)
    assert result.returncode != 0
    assert "no end line" in result.stderr


def test_fails_when_a_register_is_gone(tmp_path):
    final = [item for item in FINAL if not item[0].startswith("r0")]
    result = run(tmp_path, final=final, trees=False)
    assert result.returncode != 0
    assert "is gone" in result.stderr
