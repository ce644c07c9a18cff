import glob
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BANKS = 4


def platform():
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME must point at the flow scripts with the asap7 platform"
    return Path(flow_home) / "platforms" / "asap7"


def libs():
    found = []
    for family in ("AO", "INVBUF", "SIMPLE", "SEQ"):
        found += glob.glob(str(platform() / "lib" / "NLDM" / f"asap7sc7p5t_{family}_LVT_TT_nldm_*.lib*"))
    assert len(found) == 4, found
    return found


def flop(name, d, qn):
    return f" DFFHQNx1_ASAP7_75t_L \\{name}  (.CLK(clk), .D({d}), .QN({qn}));\n"


def gate(cell, name, **pins):
    return f" {cell}_ASAP7_75t_L {name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");\n"


def netlist(push="old", drop="old", extra_change=False):
    """Four banks of the context stage's event push and dropped condition, old or new."""
    body = ""
    ports = ["clk"]
    for bank in range(BANKS):
        prefix = f"u_qctx.g_bank[{bank}].u_bank."
        for register in ("valid", "kind0", "kind1", "error", "enable"):
            ports.append(f"in_{register}_{bank}")
        body += flop(prefix + "s1_valid$_SDFF_PP0_", f"in_valid_{bank}", f"qn_valid_{bank}")
        body += flop(prefix + "s1_kind[0]$_SDFF_PP0_", f"in_kind0_{bank}", f"qn_kind0_{bank}")
        body += flop(prefix + "s1_kind[1]$_SDFF_PP1_", f"in_kind1_{bank}", f"qn_kind1_{bank}")
        body += flop(prefix + "s1_error$_SDFF_PP0_", f"in_error_{bank}", f"qn_error_{bank}")
        body += flop(prefix + "s1_enable$_DFF_P_", f"in_enable_{bank}", f"qn_enable_{bank}")
        body += gate("INVx1", f"valid_inv_{bank}", A=f"qn_valid_{bank}", Y=f"valid_{bank}")
        body += gate("INVx1", f"enable_inv_{bank}", A=f"qn_enable_{bank}", Y=f"enable_{bank}")
        body += gate("INVx1", f"error_inv_{bank}", A=f"qn_error_{bank}", Y=f"error_{bank}")
        body += flop(prefix + "s2_error$_DFF_P_", f"error_{bank}", f"qn_s2_error_{bank}")
        body += gate("AND3x1", f"completion_and_{bank}", A=f"valid_{bank}", B=f"qn_kind0_{bank}",
                     C=f"qn_kind1_{bank}", Y=f"completion_{bank}")
        if push == "old":
            body += gate("AND2x2", f"push_and_{bank}", A=f"completion_{bank}", B=f"enable_{bank}", Y=f"push_{bank}")
        else:
            body += gate("OR2x2", f"accept_or_{bank}", A=f"enable_{bank}", B=f"error_{bank}", Y=f"accept_{bank}")
            if push == "xor":
                body += gate("XOR2x1", f"accept_xor_{bank}", A=f"enable_{bank}", B=f"error_{bank}",
                             Y=f"accept_{bank}_x")
                body += gate("AND2x2", f"push_and_{bank}", A=f"completion_{bank}", B=f"accept_{bank}_x",
                             Y=f"push_{bank}")
            else:
                body += gate("AND2x2", f"push_and_{bank}", A=f"completion_{bank}", B=f"accept_{bank}",
                             Y=f"push_{bank}")
        body += flop(prefix + "u_events.vev_valid$_SDFF_PP0_", f"push_{bank}", f"qn_vev_{bank}")
        if drop == "old":
            body += gate("AND2x2", f"drop_and_{bank}", A=f"completion_{bank}", B=f"qn_enable_{bank}",
                         Y=f"dropped_{bank}")
        else:
            body += gate("AND3x1", f"drop_and_{bank}", A=f"completion_{bank}", B=f"qn_enable_{bank}",
                         C=f"qn_error_{bank}", Y=f"dropped_{bank}")
        body += flop(f"u_qctx.dropped_held[{8 * bank}]$_SDFF_PP0_", f"dropped_{bank}", f"qn_held_{bank}")
    if extra_change:
        body = body.replace(".D(error_0)", ".D(qn_error_0)")
    header = f"module aim({', '.join(ports)});\n" + "".join(f" input {port};\n" for port in ports)
    return header + body + "endmodule\n"


def instances(text):
    names = []
    for line in text.splitlines():
        fields = line.split()
        if len(fields) > 2 and fields[0].endswith("_ASAP7_75t_L"):
            names.append((fields[0], fields[1].lstrip("\\")))
    return names


def layout(text, spare_kinds=("ao22", "and2", "or2")):
    masters = {"ao22": "AO22x1_ASAP7_75t_L", "and2": "AND2x2_ASAP7_75t_L", "or2": "OR2x2_ASAP7_75t_L"}
    lines = []
    for cell, name in instances(text):
        match = re.search(r"g_bank\[(\d)\]|_(\d)$", name)
        bank = int(match.group(1) or match.group(2)) if match else 0
        if name.startswith("u_qctx.dropped_held["):
            bank = int(name.split("[")[1].split("]")[0]) // 8
        lines.append(f"    - {name} {cell} + PLACED ( {10000 + 50000 * bank} 10000 ) N ;")
    for bank in range(BANKS):
        for index, kind in enumerate(spare_kinds):
            lines.append(f"    - spare_0{bank}_00_{kind}_0 {masters[kind]} + FIXED "
                         f"( {12000 + 50000 * bank + 1000 * index} 20000 ) N ;")
    return ("VERSION 5.8 ;\nDESIGN aim ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")


def run(tmp_path, start, new, def_text=None):
    (tmp_path / "start.v").write_text(start)
    (tmp_path / "new.v").write_text(new)
    (tmp_path / "start.def").write_text(def_text if def_text is not None else layout(start))
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "eco_patch.py"), "--start", str(tmp_path / "start.v"),
         "--new", str(tmp_path / "new.v"), "--def", str(tmp_path / "start.def"),
         "--lef", str(platform() / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"), "--lib", *libs(),
         "--tcl", str(tmp_path / "patch.tcl"), "--use", str(tmp_path / "use.csv"), "--run", "a test"],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_patch_found_for_every_bank(tmp_path):
    code, out = run(tmp_path, netlist(), netlist(push="new", drop="new"))
    assert code == 0, out
    assert "8 differ" in out
    assert "equals the new one at all" in out
    rows = [line for line in (tmp_path / "use.csv").read_text().splitlines()[2:]]
    assert len(rows) == 8, rows
    for bank in range(BANKS):
        assert any(row.startswith(f"spare_0{bank}_00_ao22_0,") and f"Y=eco_bank{bank}_push" in row for row in rows)
        assert any(row.startswith(f"spare_0{bank}_00_and2_0,") and f"B=qn_error_{bank}" in row for row in rows)
    script = (tmp_path / "patch.tcl").read_text()
    assert script.count("eco_connect ") == 8


def test_no_change_fails(tmp_path):
    code, out = run(tmp_path, netlist(), netlist())
    assert code == 1, out
    assert "bank 0: no change found in its event buffer or its dropped count" in out


def test_change_outside_the_banks_fails(tmp_path):
    code, out = run(tmp_path, netlist(), netlist(push="new", drop="new", extra_change=True))
    assert code == 1, out
    assert "1 changed points lie outside the banks' event buffers and dropped counts" in out
    assert "s2_error" in out


def test_change_no_single_net_fixes_fails(tmp_path):
    code, out = run(tmp_path, netlist(), netlist(push="xor", drop="new"))
    assert code == 1, out
    assert "bank 0: no single net of the push fixes the event buffer" in out


def test_no_spare_of_a_kind_fails(tmp_path):
    start = netlist()
    code, out = run(tmp_path, start, netlist(push="new", drop="new"), layout(start, spare_kinds=("and2", "or2")))
    assert code == 1, out
    assert "no unused ao22 spare is left" in out
