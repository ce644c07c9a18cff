#!/usr/bin/env python3
"""Census of the cells that the layout flow adds to the synthesized netlist.

Each stage's database is dumped by scripts/census_dump.tcl. Every instance of every
stage is compared with the synthesized netlist and given one class; an instance that no
rule classifies stops the census. Repair is what the flow adds outside the clock tree,
the hold buffers, the ECO stage's port buffers and the spare, tie, tap and filler cells:
every inserted buffer and inverter, every cloned gate, rebuilt logic, the net area growth
of resized synthesized cells, and the buffers that synthesis itself put in. Synthesized
cells that a repair takes out count against it. Inserted cells are charged to the step
whose database first holds them without a break to the last stage; resizing and removal
to the step whose database first shows them.

For the stages named by --trees, every tree of inserted buffers and inverters is traced
back to the cell or port that drives it, with that driver's cell, the loads that the tree
ends on, the half-perimeter of driver and loads, the unit, and a kind read from the net.

Usage: census.py --synth NETLIST --lef LEF... --stage NAME=DUMP... [--trees NAME...]
                 [--out REPORT.rst] [--csv TABLE.csv] [--base TABLE.csv]
"""

import argparse
import collections
import csv
import glob
import math
import re
import statistics
import sys

SIGNATURE = "# census dump of "

# classes, in report order; REPAIR marks those that count as repair
CLASSES = [
    ("macro", "SRAM macros", False),
    ("flop", "flops", False),
    ("clock_gate", "clock gates", False),
    ("logic", "synthesized logic", False),
    ("clock_tree", "clock tree buffers and inverters", False),
    ("hold", "hold buffers", False),
    ("eco_port", "ECO stage's port buffers", False),
    ("spare", "spare cells", False),
    ("tie", "tie cells and the buffers behind them", False),
    ("tap", "tap and end cells", False),
    ("filler", "filler and decap cells", False),
    ("synth_buffer", "repair: buffers from synthesis", True),
    ("synth_inverter_pair", "repair: inverter pairs from synthesis", True),
    ("port_buffer", "repair: port buffers of placement", True),
    ("buffer", "repair: inserted buffers", True),
    ("inverter", "repair: inserted inverters", True),
    ("clone", "repair: cloned gates", True),
    ("rebuilt", "repair: rebuilt logic", True),
    ("resize", "repair: growth of resized synthesized cells", True),
    ("removed", "repair: synthesized cells taken out", True),
]
CLASS_NAMES = [name for name, _, _ in CLASSES]
REPAIR = {name for name, _, repair in CLASSES if repair}
# the standard cells' area as the sign-off command counts it: every cell but macros,
# fillers, decaps and taps; the line of synthesized cells taken out is accounting only
CELL_AREA = set(CLASS_NAMES) - {"macro", "filler", "tap", "removed"}
TITLES = {name: title for name, title, _ in CLASSES}

# inserted instances, by the prefix of their name: the kind of cell they must be
INSERTED = {
    "rebuffer": "repair", "split": "repair", "wire": "repair", "load": "repair",
    "fanout": "repair", "max_cap": "repair", "max_length": "repair", "place": "repair",
    "gain": "repair", "buffer": "repair", "clone": "clone", "remap": "rebuilt",
    "input": "port_buffer", "output": "port_buffer",
    "hold": "hold", "clkbuf_port_": "eco_port", "clkbuf": "clock_tree", "clkload": "clock_tree",
    "delaybuf": "clock_tree", "spare_": "spare", "TAP_": "tap", "PHY_": "tap",
    "FILLER_": "filler",
}
# longest prefix first, so that clkbuf_port_ wins over clkbuf
PREFIXES = sorted(INSERTED, key=len, reverse=True)


class CensusError(Exception):
    pass


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_flop(master):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master) is not None


def is_tie(master):
    return re.match(r"TIE(HI|LO)", master) is not None


def is_filler(master):
    return re.match(r"(FILLER|DECAP)", master) is not None


def is_tap(master):
    return re.match(r"TAPCELL", master) is not None


def norm(name):
    """One spelling of a name: the netlist's escaped form and the database's backslashes."""
    return name.lstrip("\\").replace("\\", "").strip()


def read_lef_areas(patterns):
    areas = {}
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise CensusError(f"no LEF file matches {pattern}")
        files += found
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not areas:
        raise CensusError("no cell sizes read from the LEF files")
    return areas


def read_netlist(path):
    """Instances (name -> master) and the nets of inverter inputs and outputs."""
    text = open(path).read()
    instances = {}
    pins = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0",
                "supply1"}
    # one instance: master name ( .pin(net), ... );
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text,
                             re.M | re.S):
        master, name, body = match.groups()
        if master in keywords:
            continue
        name = norm(name)
        if name in instances:
            raise CensusError(f"{path}: instance {name} twice")
        instances[name] = master
        pins[name] = {pin: norm(net) for pin, net in
                      re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise CensusError(f"{path}: {len(modules)} modules, a flat netlist has one")
    if not instances:
        raise CensusError(f"{path}: no instances")
    return instances, pins


def synthesized_inverter_pairs(instances, pins):
    """Inverters of the synthesized netlist whose input an inverter drives: each with its
    driver is a buffer built of two inverters, and counts as repair."""
    drivers = {}
    for name, master in instances.items():
        if is_inverter(master):
            net = pins[name].get("Y")
            if net:
                drivers[net] = name
    pairs = set()
    for name, master in instances.items():
        if is_inverter(master):
            net = pins[name].get("A")
            if net in drivers:
                pairs.add(name)
    return pairs


def read_dump(path):
    instances = {}
    nets = {}
    complete = False
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith(SIGNATURE):
            raise CensusError(f"{path}: not a census dump")
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if line.startswith("# end "):
                match = re.match(r"# end (\d+) instances (\d+) nets$", line)
                if not match:
                    raise CensusError(f"{path}:{number}: unparsed end line")
                if int(match.group(1)) != len(instances) or int(match.group(2)) != len(nets):
                    raise CensusError(f"{path}: the end line counts {match.group(1)} instances and "
                                      f"{match.group(2)} nets, the dump holds {len(instances)} and {len(nets)}")
                complete = True
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "inst" and len(fields) == 8:
                name = norm(fields[1])
                instances[name] = {"master": fields[2], "area": float(fields[3]), "status": fields[4],
                                   "x": float(fields[5]), "y": float(fields[6])}
            elif fields[0] == "net" and len(fields) == 6:
                loads = [norm(pin) for pin in fields[5].split()] if fields[5] else []
                nets[norm(fields[1])] = {"type": fields[2], "driver": norm(fields[3]), "hpwl": float(fields[4]),
                                         "loads": loads}
            else:
                raise CensusError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not complete:
        raise CensusError(f"{path}: no end line, the dump was cut short")
    if not instances:
        raise CensusError(f"{path}: no instances")
    return instances, nets


def inserted_kind(name):
    for prefix in PREFIXES:
        if name.startswith(prefix):
            return prefix, INSERTED[prefix]
    return None, None


class Census:
    def __init__(self, synth_path, lef_patterns, stages):
        self.areas = read_lef_areas(lef_patterns)
        self.synth, self.synth_pins = read_netlist(synth_path)
        self.pairs = synthesized_inverter_pairs(self.synth, self.synth_pins)
        for name, master in self.synth.items():
            if master not in self.areas:
                raise CensusError(f"synthesized cell {name}: master {master} has no size in the LEF files")
        self.stage_names = [name for name, _ in stages]
        self.dumps = {name: read_dump(path) for name, path in stages}
        self.first = self.first_stages()
        self._tie_buffers = {}

    def base_master(self, name):
        """The master that a synthesized instance is judged against: its own, or for a flop the
        scan twin that the floorplan step swaps in, taken from the first stage's database."""
        master = self.synth[name]
        if is_flop(master):
            first_instances = self.dumps[self.stage_names[0]][0]
            if name in first_instances and is_flop(first_instances[name]["master"]):
                return first_instances[name]["master"]
        return master

    def first_stages(self):
        """For each instance of the last stage, the first stage from which it stands in every
        later one."""
        first = {}
        last = self.stage_names[-1]
        for name in self.dumps[last][0]:
            stage = last
            for earlier in reversed(self.stage_names[:-1]):
                if name in self.dumps[earlier][0]:
                    stage = earlier
                else:
                    break
            first[name] = stage
        return first

    def tie_buffers(self, stage):
        """Buffers that a tie cell drives: repair of tie fan-out puts them before pins of blocks and
        ports that one tie cell can't reach, named after the pin's instance."""
        if stage not in self._tie_buffers:
            instances, nets = self.dumps[stage]
            found = set()
            for net in nets.values():
                driver = net["driver"].rsplit("/", 1)[0]
                if driver in instances and is_tie(instances[driver]["master"]):
                    for pin in net["loads"]:
                        cell = pin.rsplit("/", 1)[0]
                        if cell in instances and cell not in self.synth and is_buffer(instances[cell]["master"]):
                            found.add(cell)
            self._tie_buffers[stage] = found
        return self._tie_buffers[stage]

    def classify(self, name, master, stage):
        """The class of one instance of one stage, and for inserted cells their prefix."""
        if name in self.synth:
            synth_master = self.synth[name]
            if synth_master.startswith("fakeram"):
                return "macro", None
            if synth_master.startswith("ICG"):
                return "clock_gate", None
            if is_flop(synth_master):
                return "flop", None
            if is_tie(synth_master):
                return "tie", None
            if is_buffer(synth_master):
                return "synth_buffer", None
            if name in self.pairs:
                return "synth_inverter_pair", None
            return "logic", None
        if is_filler(master):
            return "filler", None
        if is_tap(master):
            return "tap", None
        if name.startswith("spare_"):
            return "spare", "spare_"
        prefix, kind = inserted_kind(name)
        if kind == "repair":
            if is_buffer(master):
                return "buffer", prefix
            if is_inverter(master):
                return "inverter", prefix
            raise CensusError(f"{stage}: {name} is named as a repair buffer but is a {master}")
        if kind in ("port_buffer", "hold", "eco_port"):
            if not is_buffer(master):
                raise CensusError(f"{stage}: {name} is named as a {kind} buffer but is a {master}")
            return kind, prefix
        if kind == "clock_tree":
            if not (is_buffer(master) or is_inverter(master)):
                raise CensusError(f"{stage}: {name} is named as a clock tree cell but is a {master}")
            return kind, prefix
        if kind in ("clone", "rebuilt"):
            return kind, prefix
        if is_tie(master):
            return "tie", None
        if stage in self.dumps and name in self.tie_buffers(stage):
            return "tie", None
        raise CensusError(f"{stage}: cannot classify instance {name} ({master})")

    def stage_table(self, stage):
        """Counts and areas by class for one stage, with the repair by step for the last."""
        instances = self.dumps[stage][0]
        counts = collections.Counter()
        areas = collections.Counter()
        by_step = collections.defaultdict(lambda: [0, 0.0])
        resized = 0
        for name, inst in instances.items():
            master = inst["master"]
            area = self.areas.get(master, inst["area"])
            cls, prefix = self.classify(name, master, stage)
            counts[cls] += 1
            areas[cls] += area
            if name in self.synth:
                base = self.base_master(name)
                if base != master and cls in ("flop", "logic", "synth_inverter_pair", "synth_buffer"):
                    delta = area - self.areas[base]
                    if abs(delta) > 1e-9:
                        resized += 1
                        areas["resize"] += delta
                        areas[cls] -= delta
            elif cls in REPAIR and stage == self.stage_names[-1]:
                key = (self.first[name], cls, prefix)
                by_step[key][0] += 1
                by_step[key][1] += area
        counts["resize"] = resized
        removed = [name for name in self.synth if name not in instances]
        for name in removed:
            master = self.synth[name]
            if is_buffer(master) or is_flop(master) or master.startswith(("fakeram", "ICG")):
                if not is_buffer(master):
                    raise CensusError(f"{stage}: synthesized {name} ({master}) is gone")
                continue
            counts["removed"] += 1
            areas["removed"] -= self.areas[master]
        return counts, areas, by_step

    def step_growth(self):
        """Per step: resize growth and removed synthesized cells, first shown at that stage."""
        rows = []
        previous = {name: self.base_master(name) for name in self.synth}
        present = set(self.synth)
        for stage in self.stage_names:
            instances = self.dumps[stage][0]
            growth = 0.0
            resized = 0
            gone = 0
            gone_area = 0.0
            for name in list(present):
                if name not in instances:
                    master = previous[name]
                    if not is_buffer(self.synth[name]):
                        gone += 1
                        gone_area -= self.areas[master]
                    present.discard(name)
                    continue
                master = instances[name]["master"]
                if master != previous[name] and not self.synth[name].startswith(("ICG", "fakeram")) \
                        and not is_tie(self.synth[name]):
                    resized += 1
                    growth += self.areas[master] - self.areas[previous[name]]
                    previous[name] = master
            rows.append((stage, resized, growth, gone, gone_area))
        return rows

    def trees(self, stage):
        """Trees of inserted buffers and inverters, from the driver that feeds each."""
        instances, nets = self.dumps[stage]
        repair_cell = {}
        for name, inst in instances.items():
            if name in self.synth:
                continue
            prefix, kind = inserted_kind(name)
            if kind in ("repair", "port_buffer") and (is_buffer(inst["master"]) or is_inverter(inst["master"])):
                repair_cell[name] = prefix
        net_in = {}
        net_out = {}
        for net_name, net in nets.items():
            for pin in net["loads"]:
                cell = pin.rsplit("/", 1)[0]
                if cell in repair_cell:
                    net_in[cell] = net_name
            driver = net["driver"].rsplit("/", 1)[0]
            if driver in repair_cell:
                net_out[driver] = net_name
        for cell in repair_cell:
            if cell not in net_in or cell not in net_out:
                raise CensusError(f"{stage}: repair cell {cell} has no input or no output net")
        roots = {}

        def root_of(cell, seen=()):
            if cell in roots:
                return roots[cell]
            if cell in seen:
                raise CensusError(f"{stage}: a loop of repair cells through {cell}")
            driver = nets[net_in[cell]]["driver"]
            driver_cell = driver.rsplit("/", 1)[0]
            if driver_cell in repair_cell:
                result = root_of(driver_cell, seen + (cell,))
            else:
                result = net_in[cell]
            roots[cell] = result
            return result

        members = collections.defaultdict(list)
        for cell in repair_cell:
            members[root_of(cell)].append(cell)
        rows = []
        for root_net, cells in members.items():
            leaves = []
            stack = [root_net]
            while stack:
                net = nets[stack.pop()]
                for pin in net["loads"]:
                    cell = pin.rsplit("/", 1)[0]
                    if cell in repair_cell:
                        stack.append(net_out[cell])
                    else:
                        leaves.append(pin)
            driver = nets[root_net]["driver"]
            driver_cell = driver.rsplit("/", 1)[0]
            if driver == "-":
                raise CensusError(f"{stage}: net {root_net} feeds repair cells but has no driver")
            if driver.startswith("port/"):
                driver_master = "port"
            else:
                driver_master = instances[driver_cell]["master"]
            points = []
            for pin in [driver] + leaves:
                cell = pin.rsplit("/", 1)[0]
                if cell in instances:
                    points.append((instances[cell]["x"], instances[cell]["y"]))
            hpwl = 0.0
            if len(points) > 1:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                hpwl = max(xs) - min(xs) + max(ys) - min(ys)
            area = sum(self.areas.get(instances[c]["master"], instances[c]["area"]) for c in cells)
            buffers = sum(1 for c in cells if is_buffer(instances[c]["master"]))
            rows.append({
                "root_net": root_net, "driver": driver, "driver_master": driver_master,
                "unit": unit_of(driver_cell, leaves), "cells": len(cells), "buffers": buffers,
                "inverters": len(cells) - buffers, "area": area, "fanout": len(leaves), "hpwl": hpwl,
                "prefixes": collections.Counter(repair_cell[c] for c in cells),
                "kind": tree_kind(driver, driver_master, leaves, hpwl, cells, repair_cell),
            })
        return rows


UNITS = ["u_ingress", "u_qctx", "u_vstate", "u_heap", "u_fire", "u_regs", "u_apb", "u_timer", "u_rst_sync"]


def unit_of(driver_cell, leaves):
    for unit in UNITS:
        if driver_cell.startswith(unit + "."):
            return unit
    votes = collections.Counter()
    for pin in leaves:
        for unit in UNITS:
            if pin.startswith(unit + "."):
                votes[unit] += 1
    return votes.most_common(1)[0][0] if votes else "top logic"


def tree_kind(driver, driver_master, leaves, hpwl, cells, repair_cell):
    """What the net tells of the cause: its fan-out, its length or its driver."""
    if driver.startswith("port/"):
        return "port net"
    if driver_master.startswith(("SDF", "DFF")) and len(leaves) <= 16 and hpwl < 60:
        return "flop output, short net"
    if len(leaves) > 16:
        return "fan-out over 16"
    if hpwl >= 60:
        return "wire of 60 um or more"
    if re.match(r"FA|HA|MAJ", driver_master):
        return "adder output"
    return "gate output, short net"


def size_of(master):
    match = re.search(r"x(\d+)(p\d+)?", master.split("_ASAP7")[0])
    return "x" + match.group(1) + (match.group(2) or "") if match else "-"


def fmt_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = " ".join("=" * width for width in widths)
    out = [line, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), line]
    for row in rows:
        out.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=DUMP, in flow order")
    parser.add_argument("--trees", nargs="*", default=[])
    parser.add_argument("--title", default="Repair census")
    parser.add_argument("--out")
    parser.add_argument("--csv")
    parser.add_argument("--base", help="a census table to compare the last stage with")
    parser.add_argument("--instances", help="writes each instance of the last stage with its class, prefix and step")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        if "=" not in item:
            sys.exit(f"census: --stage {item}: give NAME=DUMP")
        stages.append(tuple(item.split("=", 1)))
    for name in args.trees:
        if name not in [stage for stage, _ in stages]:
            sys.exit(f"census: --trees {name}: no such stage")
    try:
        census = Census(args.synth, args.lef, stages)
        lines = report(census, args)
    except CensusError as error:
        sys.exit(f"census: {error}")
    if args.instances:
        write_instances(census, args.instances)
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)


def write_instances(census, path):
    last = census.stage_names[-1]
    with open(path, "w") as handle:
        handle.write("instance\tclass\tprefix\tstep\n")
        for name, inst in sorted(census.dumps[last][0].items()):
            cls, prefix = census.classify(name, inst["master"], last)
            step = census.first[name] if name not in census.synth else "synthesis"
            handle.write(f"{name}\t{cls}\t{prefix or '-'}\t{step}\n")


def synth_table(census):
    counts = collections.Counter()
    areas = collections.Counter()
    for name, master in census.synth.items():
        cls, _ = census.classify(name, master, "synthesis")
        counts[cls] += 1
        areas[cls] += census.areas[master]
    return counts, areas


def report(census, args):
    last = census.stage_names[-1]
    lines = [args.title, "=" * len(args.title), ""]
    lines.append(f"Synthesized netlist: {len(census.synth)} instances. Stages: {', '.join(census.stage_names)}.")
    lines.append("")
    tables = {"synthesis": synth_table(census)}
    for stage in census.stage_names:
        counts, areas, _ = census.stage_table(stage)
        tables[stage] = (counts, areas)
    columns = ["synthesis"] + census.stage_names
    header = ["class"] + [f"{c} n" if False else c for c in columns]
    rows = []
    for cls in CLASS_NAMES:
        row = [TITLES[cls]]
        for column in columns:
            counts, areas = tables[column]
            row.append(f"{counts[cls]} / {areas[cls]:.1f}")
        rows.append(row)
    for label, chosen in (("repair in all", REPAIR), ("cell area (no macros, fillers, taps)", CELL_AREA)):
        row = [label]
        for column in columns:
            counts, areas = tables[column]
            row.append(f"{sum(counts[c] for c in chosen if c not in ('resize', 'removed'))} / "
                       f"{sum(areas[c] for c in chosen):.1f}")
        rows.append(row)
    lines.append("Count / area in um2 by class and stage. Resize counts cells whose size differs from")
    lines.append("synthesis (flops: from the scan twin) and moves their area growth into its own row; the")
    lines.append("repair total counts cells without the resize row.")
    lines.append("")
    lines += fmt_table(header, rows)
    lines.append("")

    # repair of the last stage by step and prefix
    counts, areas, by_step = census.stage_table(last)
    lines.append(f"Repair cells of {last}, by the step whose database first holds them:")
    lines.append("")
    rows = []
    for (step, cls, prefix), (count, area) in sorted(by_step.items(),
                                                     key=lambda kv: (census.stage_names.index(kv[0][0]), kv[0][1])):
        rows.append([step, TITLES[cls].replace("repair: ", ""), prefix or "-", count, f"{area:.1f}"])
    lines += fmt_table(["step", "class", "prefix", "cells", "area um2"], rows)
    lines.append("")
    lines.append("Synthesized cells resized and taken out, by the stage that first shows it:")
    lines.append("")
    rows = [[stage, resized, f"{growth:+.1f}", gone, f"{gone_area:.1f}"]
            for stage, resized, growth, gone, gone_area in census.step_growth()]
    lines += fmt_table(["stage", "cells resized", "area growth um2", "cells taken out (no buffers)",
                        "area um2"], rows)
    lines.append("")

    csv_rows = []
    for cls in CLASS_NAMES:
        csv_rows.append({"class": cls, "count": counts[cls], "area": f"{areas[cls]:.3f}"})
    repair_area = sum(areas[c] for c in REPAIR)
    repair_count = sum(counts[c] for c in REPAIR if c not in ("resize", "removed"))
    cell_area = sum(areas[c] for c in CELL_AREA)
    csv_rows.append({"class": "repair_total", "count": repair_count, "area": f"{repair_area:.3f}"})
    csv_rows.append({"class": "cell_area", "count": sum(counts[c] for c in CELL_AREA if c != "resize"),
                     "area": f"{cell_area:.3f}"})
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["class", "count", "area"])
            writer.writeheader()
            writer.writerows(csv_rows)
    lines.append(f"Repair at {last}: {repair_count} cells, {repair_area:.1f} um2 net "
                 f"(inserted, synthesis buffers, resize growth, less synthesized cells taken out); "
                 f"cell area (no macros, fillers, decaps or taps) {cell_area:.1f} um2.")
    lines.append("")
    if args.base:
        base = {row["class"]: row for row in csv.DictReader(open(args.base))}
        missing = [row["class"] for row in csv_rows if row["class"] not in base]
        if missing:
            raise CensusError(f"{args.base}: no row for {', '.join(missing)}")
        rows = []
        for row in csv_rows:
            b = base[row["class"]]
            rows.append([TITLES.get(row["class"], row["class"]), b["count"], f"{float(b['area']):.1f}",
                         row["count"], f"{float(row['area']):.1f}",
                         f"{float(row['area']) - float(b['area']):+.1f}"])
        lines.append(f"Against {args.base}:")
        lines.append("")
        lines += fmt_table(["class", "base cells", "base um2", "cells", "um2", "change um2"], rows)
        lines.append("")

    for stage in args.trees:
        lines += tree_report(census, stage)
    return lines


def tree_report(census, stage):
    rows = census.trees(stage)
    lines = [f"Trees of inserted buffers and inverters at {stage}: {len(rows)} trees, "
             f"{sum(r['cells'] for r in rows)} cells, {sum(r['area'] for r in rows):.1f} um2", ""]

    def group(key, title, limit=None):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[key(row)].append(row)
        ordered = sorted(groups.items(), key=lambda kv: -sum(r["area"] for r in kv[1]))
        if limit:
            ordered = ordered[:limit]
        table = []
        for name, members in ordered:
            table.append([name, len(members), sum(r["cells"] for r in members),
                          sum(r["buffers"] for r in members), sum(r["inverters"] for r in members),
                          f"{sum(r['area'] for r in members):.1f}",
                          f"{statistics.median(r['fanout'] for r in members):g}",
                          f"{statistics.median(r['hpwl'] for r in members):.1f}"])
        return [title, ""] + fmt_table(["", "trees", "cells", "buffers", "inverters", "area um2",
                                         "median loads", "median hpwl um"], table) + [""]

    lines += group(lambda r: r["kind"], "By what the net tells:")
    lines += group(lambda r: re.sub(r"_ASAP7.*", "", r["driver_master"]), "By driver cell (the 20 largest):", 20)
    lines += group(lambda r: size_of(r["driver_master"]), "By driver size:")
    lines += group(lambda r: r["unit"], "By unit:")
    lines += group(lambda r: ("1" if r["cells"] == 1 else "2" if r["cells"] == 2 else "3-5" if r["cells"] <= 5
                              else "6-15" if r["cells"] <= 15 else "16+") + " cells", "By cells in the tree:")
    lines += group(lambda r: ("1-3" if r["fanout"] <= 3 else "4-7" if r["fanout"] <= 7 else "8-16"
                              if r["fanout"] <= 16 else "17-64" if r["fanout"] <= 64 else "65+") + " loads",
                   "By loads at the tree's ends:")
    return lines


if __name__ == "__main__":
    main()
