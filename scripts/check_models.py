#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

GROUPS = ("completion", "doorbell", "fire", "apb")
SHOWN = 8
TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                group.attributes[name] = take().strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take(";")
                continue
            take("(")
            args = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    args.append(token.strip('"'))
            take(")")
            if position < len(tokens) and tokens[position] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                group.complex[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    take(";")

    root = Group("file", [])
    try:
        tokens.append("}")
        body(root)
    except IndexError:
        raise ValueError(f"{path}: ends inside a group") from None
    if position != len(tokens) - 1 or len(root.find("library")) != 1:
        raise ValueError(f"{path}: not one library")
    return root.find("library")[0]


def numbers(text):
    return [float(value) for value in ",".join(text).replace(" ", "").split(",") if value]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    share = (x - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def evaluate(table, templates, point):
    values = numbers(table.complex.get("values", []))
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        return values[0]
    template = templates[name]
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = numbers(table.complex.get(f"index_{number}") or template.complex[f"index_{number}"])
        if variable not in point:
            raise ValueError(f"table {name} varies with {variable}")
        axes.append((index, point[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    if len(axes) == 2:
        (rows, x), (columns, y) = axes
        width = len(columns)
        if len(values) != len(rows) * width:
            raise ValueError(f"table {name}: {len(values)} values for {len(rows)} x {width}")
        line = [interpolate(columns, values[row * width:(row + 1) * width], y) for row in range(len(rows))]
        return interpolate(rows, line, x)
    raise ValueError(f"table {name} with {len(axes)} variables")


def model_arcs(library, design, load):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise ValueError(f"no cell {design} in library {library.args[0]}")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    # ports see an ideal clock edge and data edge, as in the block's session
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    arcs = {}
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            tables = {table.kind: evaluate(table, templates, point) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            if not tables:
                continue
            if kind.startswith(("setup_", "hold_")):
                key = "late" if kind.startswith("setup_") else "early"
                value = max(tables.values())
            elif kind in ("rising_edge", "falling_edge"):
                key = "both"
                value = (max(tables.values()), min(tables.values()))
            else:
                continue
            arcs.setdefault(pin.args[0], {}).setdefault(related, {}).setdefault(key, []).append(value)
    return arcs


def read_block(path):
    corner = None
    ports = []
    with open(path) as table:
        for line in table:
            words = line.split()
            if words[:1] == ["corner"]:
                corner = words[1]
            elif len(words) == 6:
                group, clock, direction, port, late, early = words
                ports.append((group, clock, direction, port, None if late == "-" else float(late),
                              None if early == "-" else float(early)))
            elif words:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    return corner, ports


def sdc_load(path):
    with open(path) as sdc:
        loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", sdc.read(), re.M)
    if len(loads) != 1:
        raise ValueError(f"{path}: {len(loads)} output loads, one expected")
    return float(loads[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--block", required=True, help="port timing of the routed block")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        load = sdc_load(args.sdc)
        library = parse_liberty(args.model)
        units = (library.attributes.get("time_unit"), library.complex.get("capacitive_load_unit"))
        if units != ("1ps", ["1", "fF"]):
            raise ValueError(f"{args.model}: units {units}, ps and fF expected")
        arcs = model_arcs(library, args.design, load)
        corner, ports = read_block(args.block)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"MODELS FAIL {args.corner}: {type(error).__name__}: {error}")
        sys.exit(1)

    failures = []
    gaps = []
    if corner != args.corner or library.args[0] != f"{args.design}_{args.corner}":
        failures.append(f"block timed at {corner}, model {library.args[0]}, corner {args.corner} asked")
    untimed = []
    summary = {}
    for group, clock, direction, port, late, early in ports:
        found = arcs.get(port, {}).get(clock, {})
        if direction == "input":
            model = (max(found["late"]) if "late" in found else None,
                     max(found["early"]) if "early" in found else None)
            names = ("setup", "hold")
        else:
            model = ((max(value[0] for value in found["both"]), min(value[1] for value in found["both"]))
                     if "both" in found else (None, None))
            names = ("clock-to-output max", "clock-to-output min")
        others = sorted(set(arcs.get(port, {})) - {clock})
        if others:
            failures.append(f"{port}: arcs to {' '.join(map(str, others))} besides {clock}")
        for name, block_value, model_value in zip(names, (late, early), model):
            if block_value is None and model_value is None:
                untimed.append(f"{port} {name}")
                continue
            if block_value is None or model_value is None:
                failures.append(f"{port} {name}: block {block_value}, model {model_value}")
                continue
            difference = model_value - block_value
            entry = summary.setdefault((group, name), {"ports": 0, "beyond": 0, "block": None, "model": None,
                                                       "gap": (0.0, "")})
            entry["ports"] += 1
            if abs(difference) > args.tolerance:
                entry["beyond"] += 1
                gaps.append((abs(difference),
                             f"{port} {name}: model {model_value:.2f} ps, block {block_value:.2f} ps"))
            pick = min if name == "clock-to-output min" else max
            entry["block"] = block_value if entry["block"] is None else pick(entry["block"], block_value)
            entry["model"] = model_value if entry["model"] is None else pick(entry["model"], model_value)
            if abs(difference) >= abs(entry["gap"][0]):
                entry["gap"] = (difference, port)

    print(f"{args.corner}: {args.model} against the block, output load {load} fF, tolerance {args.tolerance} ps")
    print(f"  {'group':<11} {'arc':<20} {'ports':>5} {'beyond':>6} {'model ps':>9} {'block ps':>9}"
          f" {'largest gap':>12}  at")
    for group in GROUPS:
        names = [name for name in ("setup", "hold", "clock-to-output max", "clock-to-output min")
                 if (group, name) in summary]
        if not names:
            failures.append(f"{group}: no timed port")
        for name in names:
            entry = summary[(group, name)]
            print(f"  {group:<11} {name:<20} {entry['ports']:>5} {entry['beyond']:>6} {entry['model']:>9.2f}"
                  f" {entry['block']:>9.2f} {entry['gap'][0]:>+12.2f}  {entry['gap'][1]}")
    if untimed:
        print(f"  untimed in both: {', '.join(untimed)}")

    for failure in failures:
        print(f"MODELS FAIL {args.corner}: {failure}")
    gaps.sort(reverse=True)
    for _, failure in gaps[:SHOWN]:
        print(f"MODELS FAIL {args.corner}: {failure}")
    if len(gaps) > SHOWN:
        print(f"MODELS FAIL {args.corner}: {len(gaps) - SHOWN} more arcs beyond {args.tolerance} ps")
    if failures or gaps:
        sys.exit(1)
    print(f"MODELS PASS {args.corner}: {sum(entry['ports'] for entry in summary.values())} arcs within "
          f"{args.tolerance} ps")

if __name__ == "__main__":
    main()
