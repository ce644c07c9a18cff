import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
FIGURES = {"power_mw": 1.816 + 1.2, "internal_power_mw": 1.0, "switching_power_mw": 0.2,
           "leakage_power_mw": 0.1, "clock_power_mw": 0.4, "sequential_power_mw": 0.006,
           "combinational_power_mw": 0.01, "macro_power_mw": 2.6}
INSTANCES = [
    ("u_qctx.r_reg", "DFFHQNx1_ASAP7_75t_R", 1e-6),
    ("u_heap.s_reg", "DFFHQNx1_ASAP7_75t_R", 5e-6),
    ("_1_", "INVx1_ASAP7_75t_R", 10e-6),
    ("clkbuf_1", "BUFx12_ASAP7_75t_SL", 400e-6),
    ("u_qctx.u_ram.u_macro", "fakeram_256x128", 1.4e-3),
]
ACTIVITY = {"clk": "1.75e9 0.5", "u_qctx.r_reg.CLK": "1.75e9 0.5", "u_heap.s_reg.CLK": "1.0e8 0.5",
            "u_qctx.u_ram.u_macro.ce_in": "1e8 0.25", "u_qctx.u_ram.u_macro.we_in": "1e8 0.125"}


def window(folder, instances=INSTANCES, activity=ACTIVITY, figures=FIGURES):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += [f"{name}\t{cell}\t{power}\t0.0\t0.0\t{power}" for name, cell, power in instances]
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    text = [f'set "::so::activity({name})" {{{value}}}' for name, value in activity.items()]
    (folder / "activity" / "activity.tcl").write_text("\n".join(text) + "\n")


def run(tmp_path, def_path=CASES / "power_window.def", census=None):
    limits = tmp_path / "limits.toml"
    limits.write_text("[power.macro_mw]\nfakeram_256x128 = 1.2\n")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), "--window", f"traffic={tmp_path / 'w'}",
         "--def", str(def_path), "--lef", str(CASES / "power_cells.lef"), "--limits", str(limits),
         "--out", str(tmp_path / "out.rst")] + (["--census", str(census)] if census else []),
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def row(text, name):
    return next(line.split() for line in text.splitlines() if line.startswith(name + " "))


def test_breakdown(tmp_path):
    window(tmp_path / "w")
    code, log = run(tmp_path)
    assert code == 0, log
    # the inverter and the clock buffer go to u_qctx, which most of their loads belong to
    assert row(log, "u_qctx") == ["u_qctx", "0.411"]
    assert row(log, "u_heap") == ["u_heap", "0.005"]
    assert row(log, "SRAMs") == ["SRAMs", "2.600"]
    assert row(log, "flops clocked every cycle")[-2:] == ["1", "0.001"]
    assert row(log, "flops behind a stopped clock")[-2:] == ["1", "0.005"]
    assert row(log, "clock tree buffers")[-2:] == ["1", "0.400"]
    assert row(log, "u_qctx.u_ram")[-6:] == ["1.400", "0.000", "0.000", "1.200", "0.250", "0.125"]


def test_sum_off_the_figure_fails(tmp_path):
    figures = dict(FIGURES, power_mw=3.0)
    window(tmp_path / "w", figures=figures)
    code, log = run(tmp_path)
    assert code != 0 and "against power_mw 3.000" in log


def test_missing_clock_activity_fails(tmp_path):
    activity = {key: value for key, value in ACTIVITY.items() if key != "u_heap.s_reg.CLK"}
    window(tmp_path / "w", activity=activity)
    code, log = run(tmp_path)
    assert code != 0 and "no clock activity for u_heap.s_reg" in log


def test_missing_figure_fails(tmp_path):
    figures = {key: value for key, value in FIGURES.items() if key != "clock_power_mw"}
    window(tmp_path / "w", figures=figures)
    code, log = run(tmp_path)
    assert code != 0 and "no clock_power_mw" in log


def test_undriven_net_fails(tmp_path):
    window(tmp_path / "w")
    broken = tmp_path / "broken.def"
    broken.write_text((CASES / "power_window.def").read_text().replace("( _1_ Y ) ", ""))
    code, log = run(tmp_path, broken)
    assert code != 0 and "1 nets with no driver or more than one" in log


CENSUS = [("u_qctx.r_reg", "flop"), ("u_heap.s_reg", "flop"), ("_1_", "inverter"), ("clkbuf_1", "clock_tree"),
          ("u_qctx.u_ram.u_macro", "macro")]


def census_file(path, entries):
    lines = ["instance\tclass\tprefix\tstep"] + [f"{name}\t{kind}\t-\t6_final" for name, kind in entries]
    path.write_text("\n".join(lines) + "\n")
    return path


def test_census_classes(tmp_path):
    window(tmp_path / "w")
    code, log = run(tmp_path, census=census_file(tmp_path / "census.tsv", CENSUS))
    assert code == 0, log
    assert row(log, "inverter")[-2:] == ["1", "0.010"]
    assert row(log, "flop")[-2:] == ["2", "0.006"]
    assert row(log, "repair in all")[-2:] == ["1", "0.010"]


def test_census_without_an_instance_fails(tmp_path):
    window(tmp_path / "w")
    code, log = run(tmp_path, census=census_file(tmp_path / "census.tsv", CENSUS[:2]))
    assert code != 0
    assert "no census class for instance _1_" in log
