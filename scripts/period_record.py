#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = {"SS_eol": ("max", "min"), "TT": ("min",), "FF": ("min",)}
FIELDS = {
    "corner": 1, "limit": 1, "summary": 4, "endpoint": 4, "path": 10, "stage": 10, "wire": 2, "instance": 4, "end": 0,
}

# first match wins; a path is tested on its startpoint, endpoint or both
CLASSES = [
    ("SRAM read to register", lambda p: p["start_macro"]),
    ("clock-gate enable", lambda p: p["end_gate"]),
    ("port budget in", lambda p: p["start_port"]),
    ("port budget out", lambda p: p["end_port"]),
    ("context bank forwarded update",
     lambda p: re.match(r"u_qctx\.g_bank\[\d+\]\.u_bank\.(s2_context|s3_context)\[", p["endpoint"])),
    ("vector bank forwarded update",
     lambda p: re.match(r"u_vstate\.g_bank\[\d+\]\.u_bank\.(row_q|pending_q|fire_q|fire_req_data|fire_req_valid"
                        r"|open_batch_q|check_clear_q|check_reinsert_q|credit_free|ins_valid|ins_deadline)", p["endpoint"])
     and re.match(r"u_vstate\.g_bank\[\d+\]\.u_bank\.(row_q|op_|pending_q|fire_q|u1_valid|u2_valid)", p["startpoint"])),
    ("profile table read mux", lambda p: p["startpoint"].startswith("u_vstate.u_profile.")),
    ("lane update", lambda p: ".u_lane." in p["startpoint"] or ".u_lane." in p["endpoint"]),
    ("heap compare and child select", lambda p: p["startpoint"].startswith("u_heap.") or p["endpoint"].startswith("u_heap.")),
    ("APB crossing, core side", lambda p: p["startpoint"].startswith("u_regs.") or p["endpoint"].startswith("u_regs.")),
]
UNCLASSIFIED = "no class"
REPAIR_BUFFERS = ("rebuffer", "load")

# inserted cells by name prefix, and what inserts them
INSERTED = {
    "rebuffer": "repair_design in timing-driven placement (slew, load, fanout), later repair_timing (setup)",
    "split": "setup: repair_timing load splitting",
    "clone": "setup: repair_timing gate cloning",
    "hold": "hold: repair_timing -hold",
    "wire": "slew, capacitance, length: repair_design wire buffers",
    "fanout": "fanout: repair_design",
    "load": "slew: repair_design after placement, the tree and routing",
    "max_cap": "capacitance: repair_design",
    "max_length": "length: repair_design",
    "place": "repair_design during placement",
    "input": "port buffering: buffer_ports",
    "output": "port buffering: buffer_ports",
    "remap": "setup: repair_timing logic rebuilt",
    "clkbuf": "clock tree: clock_tree_synthesis",
    "clkload": "clock tree: dummy loads",
    "delaybuf": "clock tree: delay buffers",
    "spare": "spare groups of the floorplan, no repair",
    "FILLER": "fillers and decaps, no repair",
    "PHY": "endcaps, no repair",
    "TAP": "well taps, no repair",
}


class DumpError(Exception):
    pass


def flavour(master):
    match = re.search(r"_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def size(master):
    match = re.search(r"x(\d+(?:p\d+)?)", master.split("_ASAP7")[0])
    return "x" + match.group(1) if match else "-"


def number(text, line_number):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise DumpError(f"line {line_number}: not a number: {text}") from None


def read_dump(file):
    if not file.exists():
        raise DumpError(f"{file}: missing")
    corner = None
    limit = None
    summaries = {}
    endpoints = defaultdict(list)
    paths = []
    instances = {}
    wires = {}
    ended = False
    for line_number, line in enumerate(file.read_text().splitlines(), 1):
        fields = line.split("\t")
        tag, values = fields[0], fields[1:]
        if ended:
            raise DumpError(f"{file}:{line_number}: text after the end row")
        if tag not in FIELDS or len(values) != FIELDS[tag]:
            raise DumpError(f"{file}:{line_number}: unparsed row: {line[:120]}")
        where = f"{file}:{line_number}"
        if tag == "corner":
            corner = values[0]
        elif tag == "limit":
            limit = int(values[0])
        elif tag == "summary":
            side, worst, total, count = values
            summaries[side] = {"wns": number(worst, where), "tns": number(total, where), "failing": int(count)}
        elif tag == "endpoint":
            side, slack, start, end = values
            endpoints[side].append({"slack": number(slack, where), "startpoint": start, "endpoint": end})
        elif tag == "path":
            index, slack, start, end, start_clock, end_clock, launch, capture, skew, margin = values
            if int(index) != len(paths) + 1:
                raise DumpError(f"{where}: path {index} out of order")
            paths.append({
                "slack": number(slack, where), "startpoint": start, "endpoint": end,
                "start_clock": start_clock, "end_clock": end_clock, "launch": number(launch, where),
                "capture": number(capture, where), "skew": number(skew, where), "setup": number(margin, where),
                "stages": [],
            })
        elif tag == "stage":
            index, pin, instance, master, direction, edge, arrival, delay, net, cap = values
            if not paths or int(index) != len(paths):
                raise DumpError(f"{where}: stage of no current path")
            paths[-1]["stages"].append({
                "pin": pin, "instance": instance, "master": master, "direction": direction, "edge": edge,
                "arrival": number(arrival, where), "delay": number(delay, where), "net": net,
                "cap": number(cap, where),
            })
        elif tag == "wire":
            wires[values[0].replace("\\", "")] = number(values[1], where)
        elif tag == "instance":
            name, master, kind, role = values
            # the database escapes the brackets that the timer's names carry bare
            name = name.replace("\\", "")
            instances[name] = {"name": name, "master": master, "kind": kind, "role": role}
        elif tag == "end":
            ended = True
    if not ended:
        raise DumpError(f"{file}: no end row, the dump is cut short")
    if corner != file.stem or corner not in CORNERS:
        raise DumpError(f"{file}: corner row says {corner}")
    for side in CORNERS[corner]:
        if side not in summaries:
            raise DumpError(f"{file}: no {side} summary")
        if len(endpoints[side]) != summaries[side]["failing"]:
            raise DumpError(f"{file}: {side} lists {len(endpoints[side])} failing endpoints, summary says "
                            f"{summaries[side]['failing']}")
    if "max" in CORNERS[corner]:
        if limit is None:
            raise DumpError(f"{file}: no limit row")
        expected = min(limit, summaries["max"]["failing"])
        if len(paths) != expected:
            raise DumpError(f"{file}: {len(paths)} setup paths, expected {expected}")
        for path in paths:
            if not path["stages"]:
                raise DumpError(f"{file}: path to {path['endpoint']} has no stages")
            for stage in path["stages"]:
                net = stage["net"].replace("\\", "")
                if net != "-" and net not in wires:
                    raise DumpError(f"{file}: no routed length of net {stage['net']}")
                stage["wire"] = wires.get(net)
    if not instances:
        raise DumpError(f"{file}: no instances")
    return {"corner": corner, "summaries": summaries, "endpoints": endpoints, "paths": paths, "instances": instances}


def is_port(name):
    return "/" not in name


def describe(path, instances):
    start_instance = path["startpoint"].rsplit("/", 1)[0]
    end_instance, _, end_pin = path["endpoint"].rpartition("/")
    path["start_port"] = is_port(path["startpoint"])
    path["end_port"] = is_port(path["endpoint"])
    path["start_macro"] = not path["start_port"] and instances.get(start_instance, {}).get("kind") == "BLOCK"
    path["end_gate"] = (not path["end_port"] and end_pin == "ENA"
                        and instances.get(end_instance, {}).get("master", "").startswith("ICG"))
    path["class"] = next((name for name, test in CLASSES if test(path)), UNCLASSIFIED)
    unit_of = path["startpoint"] if path["end_port"] else path["endpoint"]
    path["unit"] = unit_of.split(".")[0].split("/")[0] if not is_port(unit_of) else "port"
    cells = [stage for stage in path["stages"] if stage["direction"] == "output" and stage["instance"] != "port"]
    if cells and cells[0]["instance"] == start_instance:
        cells = cells[1:]
    path["cells"] = cells
    path["depth"] = len(cells)
    wires = [stage["wire"] for stage in path["stages"] if stage["direction"] == "output" and stage["wire"] is not None]
    path["wire"] = sum(wires) if wires else None
    if path["capture"] is not None and path["launch"] is not None:
        path["clock_skew"] = path["capture"] - path["launch"]
    else:
        path["clock_skew"] = None
    return path


def mean(values):
    values = [value for value in values if value is not None]
    return sum(values) / len(values) if values else None


def shown(value, digits=1):
    return "-" if value is None else f"{value:,.{digits}f}"


def shares(counter, total):
    return ", ".join(f"{key} {100 * count / total:.0f}%" for key, count in counter.most_common()) if total else "-"


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def group_rows(paths, key):
    groups = defaultdict(list)
    for path in paths:
        groups[path[key]].append(path)
    rows = []
    for name, members in sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1])):
        cells = [cell["master"] for path in members for cell in path["cells"]]
        rows.append([
            name, len(members), shown(min(path["slack"] for path in members)),
            shown(mean(path["depth"] for path in members)),
            shares(Counter(flavour(master) for master in cells), len(cells)),
            shares(Counter(size(master) for master in cells), len(cells)),
            shown(mean(path["wire"] for path in members)),
            shown(mean(path["clock_skew"] for path in members)),
        ])
    return rows


def prefix(name):
    if "." in name or re.fullmatch(r"_\d+_", name):
        return None
    stem = re.sub(r"[_\d]+$", "", name)
    return re.match(r"[A-Za-z]+", stem).group(0) if re.match(r"[A-Za-z]+", stem) else None


def placed_names(netlist):
    if not netlist.exists():
        raise DumpError(f"{netlist}: missing")
    names = set()
    for line in netlist.read_text().splitlines():
        match = re.match(r"\s+\S+\s+(\S+)\s*\(", line)
        if match:
            names.add(match.group(1))
    if not names:
        raise DumpError(f"{netlist}: no instances")
    return names


def record(dumps, period, placed=None):
    setup = dumps["SS_eol"]
    instances = setup["instances"]
    paths = [describe(path, instances) for path in setup["paths"]]
    title = f"Timing at a {period:g} ps core period"
    lines = [title, "=" * len(title), ""]

    lines.append("Slack per corner")
    lines.append("-" * 16)
    lines.append("")
    rows = []
    for corner, sides in (("SS_eol", ("max", "min")), ("TT", ("min",)), ("FF", ("min",))):
        for side in sides:
            summary = dumps[corner]["summaries"][side]
            rows.append([corner, "setup" if side == "max" else "hold", shown(summary["wns"], 2), shown(summary["tns"], 1),
                         f"{summary['failing']:,}"])
    lines += table(["corner", "check", "WNS, ps", "TNS, ps", "failing endpoints"], rows)

    lines.append("Setup slack at SS_eol")
    lines.append("-" * 21)
    lines.append("")
    slacks = [end["slack"] for end in setup["endpoints"]["max"]]
    bins = Counter(math.floor(slack / 10) for slack in slacks)
    rows = [[f"{10 * low} to {10 * low + 10}", bins[low], "``" + ("#" * bins[low] if bins[low] <= 60 else "#" * 60 + "+") + "``"]
            for low in range(min(bins), max(bins) + 1)] if bins else []
    lines += table(["slack, ps", "endpoints", ""], rows) if rows else ["No setup endpoint fails.", ""]

    lines.append("Failing setup paths by class")
    lines.append("-" * 28)
    lines.append("")
    header = ["group", "paths", "worst, ps", "mean depth", "flavours", "sizes", "wire per path, um", "mean skew, ps"]
    lines += table(header, group_rows(paths, "class"))
    lines.append("Failing setup paths by unit")
    lines.append("-" * 27)
    lines.append("")
    lines += table(header, group_rows(paths, "unit"))
    unclassified = [path for path in paths if path["class"] == UNCLASSIFIED]
    if unclassified:
        lines.append("Paths in no class:")
        lines.append("")
        for path in unclassified[:20]:
            lines.append(f"- {path['slack']:.1f} ps, {path['startpoint']} to {path['endpoint']}")
        lines.append("")

    lines.append("Worst setup paths")
    lines.append("-" * 17)
    lines.append("")
    for path in paths[:10]:
        cells = " ".join(f"{cell['master'].replace('_ASAP7_75t', '')}" for cell in path["cells"])
        lines.append(f"- {path['slack']:.1f} ps, {path['class']}, {path['startpoint']} to {path['endpoint']}, "
                     f"depth {path['depth']}, skew {shown(path['clock_skew'])} ps: {cells}")
    lines.append("")
    for number_, path in enumerate(paths[:5], 1):
        lines.append(f"Path {number_}: {path['slack']:.2f} ps, launch {shown(path['launch'], 1)} ps, "
                     f"capture {shown(path['capture'], 1)} ps, setup {shown(path['setup'], 1)} ps")
        lines.append("")
        rows = [[stage["pin"], stage["master"], stage["edge"], shown(stage["delay"], 1), shown(stage["arrival"], 1),
                 shown(stage["wire"], 1), shown(stage["cap"], 2)] for stage in path["stages"]]
        lines += table(["pin", "master", "edge", "delay, ps", "arrival, ps", "wire, um", "wire cap, fF"], rows)

    lines.append("Inserted cells")
    lines.append("-" * 14)
    lines.append("")
    on_paths = Counter()
    for instance in {cell["instance"] for path in paths for cell in path["cells"]}:
        on_paths[prefix(instance)] += 1
    kinds = defaultdict(list)
    for name, instance in instances.items():
        kind = prefix(name)
        if kind is not None:
            kinds[kind].append(instance)
    rows = []
    for kind, members in sorted(kinds.items(), key=lambda item: -len(item[1])):
        roles = Counter(member["role"] for member in members)
        early = "-" if placed is None else sum(1 for member in members if member["name"] in placed)
        masters = [member["master"] for member in members]
        rows.append([kind, f"{len(members):,}", roles["buffer"], roles["inverter"], roles["other"],
                     shares(Counter(size(master) for master in masters), len(masters)),
                     shares(Counter(flavour(master) for master in masters), len(masters)),
                     early, on_paths[kind], INSERTED.get(kind, "-")])
    lines += table(["prefix", "cells", "buffers", "inverters", "other", "sizes", "flavours", "placed", "on failing paths",
                    "inserted for"], rows)
    if placed is not None:
        lines.append("The column placed counts the cells already in the placed netlist, before the clock tree and routing.")
        lines.append("")
    through = defaultdict(list)
    for path in paths:
        delays = Counter()
        for stage in path["stages"]:
            kind = prefix(stage["instance"]) if stage["instance"] != "port" else None
            if kind is not None and stage["delay"] is not None:
                delays[kind] += stage["delay"]
        for kind, delay in delays.items():
            through[kind].append(delay)
    if through:
        lines.append("Inserted cells on the failing setup paths, with their delay (wire to the input and the cell):")
        lines.append("")
        rows = [[kind, len(delays), f"{len(paths):,}", shown(mean(delays)), shown(max(delays))]
                for kind, delays in sorted(through.items(), key=lambda item: -len(item[1]))]
        lines += table(["prefix", "paths through", "of paths", "mean delay, ps", "most delay, ps"], rows)
    repair = [member for kind in REPAIR_BUFFERS for member in kinds.get(kind, []) if member["role"] in ("buffer", "inverter")]
    lines.append(f"Repair buffers and inverters ({', '.join(REPAIR_BUFFERS)}): {len(repair):,}. Hold buffers: "
                 f"{len(kinds.get('hold', [])):,}. Port buffers: {len(kinds.get('input', [])) + len(kinds.get('output', [])):,}.")
    # repair_tie_fanout names its copies after the load, with a count behind
    ties = Counter(prefix(name) or ("repair_tie_fanout" if re.search(r"_\d+$", name) else "synthesis")
                   for name, instance in instances.items() if instance["master"].startswith("TIE"))
    lines.append(f"Tie cells: {sum(ties.values()):,} ({', '.join(f'{kind} {count}' for kind, count in ties.most_common()) or 'none'}).")
    lines.append("")
    return "\n".join(lines)


def main(arguments=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", type=Path, help="folder with SS_eol.tsv, TT.tsv and FF.tsv")
    parser.add_argument("output", type=Path)
    parser.add_argument("--period", type=float, default=1000.0, help="core period in ps")
    parser.add_argument("--placed", type=Path, help="placed netlist, to tell the repairs of placement from later ones")
    options = parser.parse_args(arguments)
    try:
        dumps = {corner: read_dump(options.dump / f"{corner}.tsv") for corner in CORNERS}
        placed = placed_names(options.placed) if options.placed else None
        text = record(dumps, options.period, placed)
    except DumpError as error:
        print(f"period_record: {error}", file=sys.stderr)
        return 1
    options.output.write_text(text)
    print(f"period_record: wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
