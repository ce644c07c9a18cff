#!/usr/bin/env python3
"""Break the sign-off command's power of the workload run down by unit, cell class and SRAM.

Each window is one output folder of `signoff run --only power`: its report.json gives the
command's figures, power/instances.tsv each instance's internal, switching and leakage
power, and activity/activity.tcl the activity it was computed with. The final DEF gives
the connectivity, so that logic cells and clock buffers, which have no hierarchical name,
are charged to the unit that most of the first named registers, clock gates or SRAMs that
they feed belong to.

Fails when a window lacks a figure, a table or the activity of an SRAM pin, when a net
has no driver or two, or when the instances' sum and the command's power_mw differ by
more than the SRAMs' fixed figure and 0.1%.
"""

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys
import tomllib

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
UNITS = ["u_ingress", "u_qctx", "u_vstate", "u_heap", "u_fire", "u_regs", "u_apb", "u_timer",
         "u_rst_sync"]
CLASSES = ["SRAM views", "flops clocked every cycle", "flops behind a stopped clock",
           "clock tree buffers", "clock gates", "synthesized logic", "repair buffers",
           "hold buffers", "port buffers", "spare cells", "tie cells"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    if not outputs:
        fail("no output pins read from the LEF files")
    return outputs


def read_def(path, outputs):
    text = open(path).read()
    masters = {}
    comps = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not comps:
        fail(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", comps.group(1), re.M):
        masters[match.group(1).replace("\\", "")] = match.group(2)
    inputs_ports = set(re.findall(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION INPUT", text, re.M))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail(f"{path}: no NETS section")
    fanout = collections.defaultdict(set)
    bad = 0
    for entry in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        head = entry.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in outputs.get(masters.get(inst, ""), ())]
        inputs = [pin for pin in pins if pin[0] != "PIN" and pin[0] not in drivers]
        port_driven = any(inst == "PIN" and pin.replace("\\", "") in inputs_ports for inst, pin in pins)
        if len(drivers) > 1 or (not drivers and not port_driven and inputs):
            bad += 1
            continue
        for driver in drivers:
            for inst, _ in inputs:
                fanout[driver].add(inst)
    if bad:
        fail(f"{path}: {bad} nets with no driver or more than one")
    return masters, fanout


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def attribute(masters, fanout):
    # a logic cell takes the unit of the nearest named cell that it feeds
    named = {inst: unit_of(inst) for inst in masters if unit_of(inst)}
    memo = dict(named)
    for inst in masters:
        if inst in memo:
            continue
        seen = {inst}
        frontier = [inst]
        found = None
        while frontier and not found:
            votes = collections.Counter()
            following = []
            for cell in frontier:
                for load in sorted(fanout.get(cell, ())):
                    if load in memo and memo[load]:
                        votes[memo[load]] += 1
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
            if votes:
                found = min(votes, key=lambda unit: (-votes[unit], unit))
            frontier = following
        memo[inst] = found or "ports"
    return memo


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path}: no activity for clk")
    return activity


def cell_class(name, master, activity, clock_density):
    if master.startswith("fakeram"):
        return "SRAM views"
    if re.match(r"(DFF|SDF)", master):
        clock = activity.get(f"{name}.CLK")
        if clock is None:
            fail(f"no clock activity for {name}")
        return "flops clocked every cycle" if clock[0] >= 0.99 * clock_density else "flops behind a stopped clock"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "load", "split")):
        return "repair buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("spare"):
        return "spare cells"
    if master.startswith("TIE"):
        return "tie cells"
    return "synthesized logic"


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro"


def window(folder, macro_mw, units):
    report = os.path.join(folder, "report.json")
    table = os.path.join(folder, "power", "instances.tsv")
    for path in (report, table, os.path.join(folder, "activity", "activity.tcl")):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    figures = json.load(open(report))["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{report}: no {', '.join(missing)}")
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    clock_density = activity["clk"][0]
    rows = list(csv.reader(open(table), delimiter="\t"))
    if rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table}: unexpected header {rows[0]}")
    by_unit = collections.defaultdict(float)
    by_class = collections.defaultdict(float)
    count_class = collections.Counter()
    by_flop_flavour = collections.defaultdict(float)
    count_flop_flavour = collections.Counter()
    srams = []
    instance_power = []
    total = 0.0
    for name, master, internal, switching, leakage, power in rows[1:]:
        power = float(power) * 1e3
        total += power
        if power == 0.0 and master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        instance_power.append((name, master, power))
        kind = cell_class(name, master, activity, clock_density)
        by_class[kind] += power
        count_class[kind] += 1
        if kind.startswith("flops"):
            by_flop_flavour[(kind, flavour(master))] += power
            count_flop_flavour[(kind, flavour(master))] += 1
        if kind == "SRAM views":
            fixed = macro_mw.get(master)
            if fixed is None:
                fail(f"no fixed power for {master}")
            enable = activity.get(f"{name}.ce_in")
            write = activity.get(f"{name}.we_in")
            if enable is None or write is None:
                fail(f"no activity for {name}'s ce_in or we_in")
            srams.append((name, master, float(internal) * 1e3, float(switching) * 1e3,
                          float(leakage) * 1e3, fixed, enable[1], write[1]))
            by_unit["SRAMs"] += power + fixed
        else:
            by_unit[units.get(name) or "ports"] += power
    fixed_total = sum(sram[5] for sram in srams)
    if abs(total + fixed_total - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"{folder}: instances sum to {total:.3f} mW and the SRAMs' fixed figures to "
             f"{fixed_total:.3f}, against power_mw {figures['power_mw']:.3f}")
    by_class["SRAM views"] += fixed_total
    return {"figures": figures, "units": by_unit, "classes": by_class, "class_counts": count_class,
            "flops": by_flop_flavour, "flop_counts": count_flop_flavour, "srams": srams,
            "instance_power": instance_power}


def census_table(path, windows, names, mw):
    """Power by the repair census's class of each instance; fillers, decaps and taps draw none."""
    classes = {}
    rows = list(csv.reader(open(path), delimiter="\t"))
    if not rows or rows[0] != ["instance", "class", "prefix", "step"]:
        fail(f"{path}: not a census instance list")
    for name, kind, _, _ in rows[1:]:
        classes[name.replace("\\", "")] = kind
    order = []
    power = []
    counts = collections.Counter()
    for _, data in windows:
        by_kind = collections.defaultdict(float)
        for name, master, value in data["instance_power"]:
            kind = classes.get(name.replace("\\", ""))
            if kind is None:
                fail(f"{path}: no census class for instance {name}")
            by_kind[kind] += value
            if data is windows[0][1]:
                counts[kind] += 1
            if kind not in order:
                order.append(kind)
        power.append(by_kind)
    repair = [kind for kind in order if kind in CENSUS_REPAIR]
    rows = [[kind, counts[kind]] + [mw(by_kind.get(kind, 0.0)) for by_kind in power] for kind in order]
    rows.append(["repair in all", sum(counts[k] for k in repair)] +
                [mw(sum(by_kind.get(k, 0.0) for k in repair)) for by_kind in power])
    return table("By the repair census's class (mW; the SRAMs' fixed figures not included)",
                 ["class", "cells"] + names, rows)


CENSUS_REPAIR = {"synth_buffer", "synth_inverter_pair", "port_buffer", "buffer", "inverter", "clone", "rebuilt"}


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--window", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="the limits file with [power.macro_mw]")
    parser.add_argument("--census", help="the repair census's classes of the final instances (census.py --instances)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.limits, "rb") as limits:
        macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{args.limits} has no [power.macro_mw]")
    lefs = [path for pattern in args.lef for path in glob.glob(pattern)]
    masters, fanout = read_def(args.def_path, read_lef_outputs(lefs))
    units = attribute(masters, fanout)
    windows = []
    for item in args.window:
        name, folder = item.split("=", 1)
        windows.append((name, window(folder, macro_mw, units)))
    names = [name for name, _ in windows]
    mw = lambda value: f"{value:.3f}"

    text = []
    rows = [[figure] + [mw(data["figures"][figure]) for _, data in windows] for figure in FIGURES]
    rows.append(["power_mw - macro_power_mw"] +
                [mw(data["figures"]["power_mw"] - data["figures"]["macro_power_mw"]) for _, data in windows])
    text.append(table("The command's figures (mW)", ["figure"] + names, rows))

    keys = UNITS + ["ports", "SRAMs"]
    rows = [[key] + [mw(data["units"].get(key, 0.0)) for _, data in windows] for key in keys]
    text.append(table("By unit, logic and clock buffers charged to the unit that most of their loads belong to (mW)",
                      ["unit"] + names, rows))

    rows = [[kind, windows[0][1]["class_counts"][kind]] + [mw(data["classes"].get(kind, 0.0)) for _, data in windows]
            for kind in CLASSES]
    text.append(table("By cell class (mW; cells counted on the first window)", ["class", "cells"] + names, rows))

    if args.census:
        text.append(census_table(args.census, windows, names, mw))

    keys = sorted(set(key for _, data in windows for key in data["flops"]))
    rows = [[kind, flav, windows[0][1]["flop_counts"][(kind, flav)]] +
            [mw(data["flops"].get((kind, flav), 0.0)) for _, data in windows] for kind, flav in keys]
    text.append(table("Flops by flavour (mW)", ["flops", "flavour", "cells"] + names, rows))

    rows = []
    for index, sram in enumerate(windows[0][1]["srams"]):
        row = [sram[0].replace(".u_macro", ""), sram[1]]
        for _, data in windows:
            entry = data["srams"][index]
            row += [mw(entry[2]), mw(entry[3]), mw(entry[4]), mw(entry[5]), f"{entry[6]:.3f}", f"{entry[7]:.3f}"]
        rows.append(row)
    header = ["SRAM", "macro"]
    for name in names:
        header += [f"{name} internal", "switching", "leakage", "fixed", "ce share", "we share"]
    text.append(table("SRAMs: view figures (mW) and the share of cycles with ce_in and we_in high", header, rows))

    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()
