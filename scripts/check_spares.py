#!/usr/bin/env python3
"""Check the spare groups of a placed or routed DEF.

Reads the group (flow/spare_group.txt), the cells' LEF and the DEF, and fails when:
- a group of the committed list is missing from the DEF, or the DEF has a group or a
  spare cell that the list lacks, or a group stands elsewhere than the list says;
- a group lacks a cell, has a wrong cell, or its cells are not abutted in one row in the
  group's order, or are not fixed;
- a spare's input is not on its group's tie-low net, that net carries anything else, or a
  spare's output (the tie-low's aside) is on a net;
- a logic cell (a standard cell of class CORE that is no spare) lies farther than the
  bound from a whole group, measured from the cell's centre to the farthest cell centre of
  the nearest group, in Manhattan distance.

With --used (doc/spare_use.csv, the spares that a metal-only ECO wired in), a spare may
leave its spare state only if the list names it with its group, cell and place and each
moved pin on exactly the listed net, and every listed spare must be wired. A group with a
used cell is no longer whole, and used cells count for no distance. The bound then holds
for the groups as placed, and --used-bound for the groups left whole.

It prints every group with its place and cells, the largest distance to the nearest spare
of each kind and to a whole group, and with --write-list writes the list (the committed
doc/spare_groups.csv is written so, from the final DEF of a signed-off run).
"""
import argparse
import os
import re
import sys

import numpy as np


def fail(message):
    print(f"check_spares: FAIL: {message}")
    sys.exit(1)


def read_group(path):
    cells = []  # (suffix, kind, master)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[2].isdigit() or int(fields[2]) < 1:
                fail(f"{path}:{number}: expected 'kind cell count', read '{line}'")
            kind, master, count = fields[0], fields[1], int(fields[2])
            for index in range(count):
                cells.append((f"{kind}_{index}", kind, master))
    if not any(kind == "tielo" for _, kind, _ in cells):
        fail(f"{path}: the group has no tielo cell")
    return cells


def read_lef(paths):
    """Size, class and signal pin directions of each macro."""
    macros = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {name} without SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": " ".join(kind.group(1).split()), "pins": pins}
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))

    components = {}
    statement = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    body = section(text, "COMPONENTS")
    for match in statement.finditer(body):
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = placement.search(rest)
        if not place:
            fail(f"{path}: component {name} is not placed")
        components[name] = {"master": master, "status": place.group(1),
                            "x": int(place.group(2)) / dbu, "y": int(place.group(3)) / dbu,
                            "orient": place.group(4)}
    if not components:
        fail(f"{path}: no components")

    # connections of every net that touches a spare cell
    nets = {}
    pin_net = {}
    body = section(text, "NETS")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=^\s*-\s|\Z)", body, re.S | re.M):
        if "spare_" not in match.group(2):
            continue
        name = unescape(match.group(1))
        connections = match.group(2).split("+", 1)[0]
        pairs = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name] = pairs
        for inst, pin in pairs:
            pin_net[(inst, pin)] = name
    return components, nets, pin_net


def read_list(path):
    groups = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("group,"):
                continue
            fields = line.split(",")
            if len(fields) < 5:
                fail(f"{path}:{number}: expected 'group,x_um,y_um,orient,cells', read '{line}'")
            groups[fields[0]] = (round(float(fields[1]), 3), round(float(fields[2]), 3), fields[3])
    if not groups:
        fail(f"{path}: no groups listed")
    return groups


USED_HEADER = "instance,cell,group,x_um,y_um,use,pins"


def read_used(path):
    if not os.path.isfile(path):
        fail(f"no used list {path}")
    used = {}
    header = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if not header:
                if line != USED_HEADER:
                    fail(f"{path}:{number}: expected the header '{USED_HEADER}', read '{line}'")
                header = True
                continue
            fields = line.split(",")
            if len(fields) != 7:
                fail(f"{path}:{number}: expected '{USED_HEADER}', read '{line}'")
            name, master, group, x, y, use, pin_text = (field.strip() for field in fields)
            try:
                x, y = round(float(x), 3), round(float(y), 3)
            except ValueError:
                fail(f"{path}:{number}: no place in '{line}'")
            pins = {}
            for pair in pin_text.split():
                match = re.fullmatch(r"([^=]+)=([^=]+)", pair)
                if not match or match.group(1) in pins:
                    fail(f"{path}:{number}: bad or repeated pin '{pair}'")
                pins[match.group(1)] = match.group(2)
            if not pins:
                fail(f"{path}:{number}: {name} lists no pin")
            if name in used:
                fail(f"{path}:{number}: {name} is listed twice")
            used[name] = {"master": master, "group": group, "x": x, "y": y, "use": use, "pins": pins}
    if not header:
        fail(f"{path}: no header line")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True, help="um, Manhattan, to a whole group")
    parser.add_argument("--list", help="the committed list of groups to compare with")
    parser.add_argument("--write-list", help="write the list of groups found")
    parser.add_argument("--run", default="", help="the run named in the written list")
    parser.add_argument("--used", help="the list of spares that the metal-only ECO wired in")
    parser.add_argument("--used-bound", type=float,
                        help="um, Manhattan, to a group left whole after the ECO; needed with --used")
    args = parser.parse_args()
    if not args.list and not args.write_list:
        fail("give --list to compare with, or --write-list")
    used = read_used(args.used) if args.used else None
    if used is not None and args.used_bound is None:
        fail("--used needs --used-bound")

    group_cells = read_group(args.group)
    macros = read_lef(args.lef)
    for _, _, master in group_cells:
        if master not in macros:
            fail(f"no LEF for the spare cell {master}")
    components, nets, pin_net = read_def(args.def_path)

    # groups, by their tie-low cell
    suffixes = {suffix: (kind, master) for suffix, kind, master in group_cells}
    names = sorted(name[: -len("_tielo_0")] for name in components
                   if name.startswith("spare_") and name.endswith("_tielo_0"))
    members = {}
    in_use = {}
    errors = []
    groups = []
    for group in names:
        cells = []
        for suffix, kind, master in group_cells:
            name = f"{group}_{suffix}"
            component = components.get(name)
            if component is None:
                errors.append(f"group {group} has no cell {suffix}")
                continue
            members[name] = group
            if component["master"] != master:
                errors.append(f"{name} is {component['master']}, not {master}")
            if component["status"] != "FIXED":
                errors.append(f"{name} is {component['status']}, not fixed")
            cells.append((name, suffix, kind, component))
        if len(cells) != len(group_cells):
            continue
        first = cells[0][3]
        x = first["x"]
        for name, suffix, kind, component in cells:
            if abs(component["y"] - first["y"]) > 1e-6 or abs(component["x"] - x) > 1e-6:
                errors.append(f"{name} at ({component['x']:.3f}, {component['y']:.3f}) is not abutted "
                              f"in the group's row at ({x:.3f}, {first['y']:.3f})")
            x += macros[component["master"]]["width"]

        # inputs on the tie-low net, outputs open
        tie = pin_net.get((f"{group}_tielo_0", "L"))
        if tie is None:
            errors.append(f"{group}: the tie-low output is on no net")
        expected = {(f"{group}_tielo_0", "L")}
        for name, suffix, kind, component in cells:
            pins = macros[component["master"]]["pins"]
            off = {}
            for pin, direction in pins.items():
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    expected.add((name, pin))
                    if net != tie:
                        off[pin] = net
                elif kind != "tielo" and net is not None:
                    off[pin] = net
            wired = any(net is not None for net in off.values())

            if used is not None and name in used:
                in_use[name] = group
                listed = used[name]["pins"]
                if not wired:
                    errors.append(f"{name} is listed but not wired")
                    continue
                for pin in sorted(set(listed) - set(pins)):
                    errors.append(f"{name} has no pin {pin}, which the used list names")
                for pin in pins:
                    net = pin_net.get((name, pin))
                    if pin in listed:
                        if net != listed[pin]:
                            errors.append(f"{name}/{pin} is on {net}, the used list says {listed[pin]}")
                    elif pin in off:
                        errors.append(f"{name}/{pin} is on {net}, but the used list does not name it "
                                      "and an unused pin stays tied or open")
            elif used is not None and wired:
                in_use[name] = group
                errors.append(f"{name} is wired but not listed ("
                              + " ".join(f"{pin}={net}" for pin, net in off.items()) + ")")
            else:
                for pin, net in off.items():
                    if pins[pin] == "INPUT":
                        errors.append(f"{name}/{pin} is on {net}, not on the group's tie-low net")
                    else:
                        errors.append(f"{name}/{pin} drives {net}; a spare's output stays open")
        if tie is not None:
            extra = sorted(set(nets[tie]) - expected)
            if extra:
                errors.append(f"{group}: the tie-low net {tie} also connects {extra[:3]}")
        groups.append({"name": group, "x": first["x"], "y": first["y"], "orient": first["orient"],
                       "width": x - first["x"], "cells": cells})

    strays = sorted(name for name in components if name.startswith("spare_") and name not in members)
    for name in strays:
        errors.append(f"{name} belongs to no whole group")

    # the used list against the DEF
    for name, entry in sorted((used or {}).items()):
        component = components.get(name)
        if component is None:
            errors.append(f"{name} of the used list is not in the DEF")
            continue
        if name not in members:
            errors.append(f"{name} of the used list is not a spare")
            continue
        if members[name] != entry["group"]:
            errors.append(f"{name} is a spare of {members[name]}, the used list says {entry['group']}")
        if component["master"] != entry["master"]:
            errors.append(f"{name} is {component['master']}, the used list says {entry['master']}")
        place = (round(component["x"], 3), round(component["y"], 3))
        if place != (entry["x"], entry["y"]):
            errors.append(f"{name} stands at {place}, the used list says {(entry['x'], entry['y'])}")

    if args.list:
        listed = read_list(args.list)
        found = {group["name"]: (round(group["x"], 3), round(group["y"], 3), group["orient"])
                 for group in groups}
        for name in sorted(set(listed) - set(found)):
            errors.append(f"group {name} of the list is missing from the DEF")
        for name in sorted(set(found) - set(listed)):
            errors.append(f"group {name} is not in the list")
        for name in sorted(set(found) & set(listed)):
            if found[name] != listed[name]:
                errors.append(f"group {name} stands at {found[name]}, the list says {listed[name]}")

    print(f"{len(groups)} spare groups of {len(group_cells)} cells in {args.def_path}")
    for group in groups:
        print(f"  {group['name']:12s} x {group['x']:8.3f} y {group['y']:8.3f} {group['orient']:2s} "
              f"width {group['width']:.3f}: " + " ".join(suffix for _, suffix, _, _ in group["cells"]))
    if not groups:
        errors.append("no spare group in the DEF")
    whole_groups = [group for group in groups if group["name"] not in in_use.values()]
    if used is not None:
        print(f"{len(in_use)} spare cells in use, {len(whole_groups)} of {len(groups)} groups whole:")
        for name, group in sorted(in_use.items()):
            use = used[name]["use"] if name in used else "not listed"
            print(f"  {name:24s} {group:12s} {use}")

    # distances from every logic cell
    logic = [(name, component) for name, component in components.items()
             if not name.startswith("spare_")
             and macros.get(component["master"], {}).get("class") == "CORE"]
    unknown = sorted({component["master"] for component in components.values()
                      if component["master"] not in macros})
    if unknown:
        fail(f"no LEF for {unknown[:5]}")
    if not logic:
        fail("no logic cell in the DEF")
    centre_x = np.array([c["x"] + macros[c["master"]]["width"] / 2 for _, c in logic])
    centre_y = np.array([c["y"] + macros[c["master"]]["height"] / 2 for _, c in logic])

    def nearest(spare_x, spare_y, span=None):
        """Per logic cell, the smallest distance to a spare point (or to a group's far end)."""
        best = np.full(len(logic), np.inf)
        for start in range(0, len(logic), 20000):
            cx = centre_x[start:start + 20000, None]
            cy = centre_y[start:start + 20000, None]
            if span is None:
                distance = np.abs(cx - spare_x[None, :]) + np.abs(cy - spare_y[None, :])
            else:
                left, right = span
                distance = np.maximum(np.abs(cx - left[None, :]), np.abs(cx - right[None, :])) \
                    + np.abs(cy - spare_y[None, :])
            best[start:start + 20000] = distance.min(axis=1)
        return best

    worst = {}
    kinds = []
    for _, kind, _ in group_cells:
        if kind not in kinds:
            kinds.append(kind)
    if groups:
        for kind in kinds:
            points = [(c["x"] + macros[c["master"]]["width"] / 2, c["y"] + macros[c["master"]]["height"] / 2)
                      for group in groups for name, _, k, c in group["cells"] if k == kind and name not in in_use]
            if not points:
                worst[kind] = (np.inf, "every one in use")
                continue
            distance = nearest(np.array([p[0] for p in points]), np.array([p[1] for p in points]))
            worst[kind] = (distance.max(), logic[int(distance.argmax())][0])
        print(f"largest distance from any of {len(logic)} logic cells (um, Manhattan, centre to centre)"
              + (", used cells left out:" if used is not None else ":"))
        for kind in kinds:
            print(f"  nearest {kind:6s} {worst[kind][0]:6.2f}  ({worst[kind][1]})")

        def whole_distance(chosen):
            left = np.array([g["cells"][0][3]["x"] + macros[g["cells"][0][3]["master"]]["width"] / 2
                             for g in chosen])
            right = np.array([g["cells"][-1][3]["x"] + macros[g["cells"][-1][3]["master"]]["width"] / 2
                              for g in chosen])
            middle_y = np.array([g["y"] + macros[g["cells"][0][3]["master"]]["height"] / 2 for g in chosen])
            distance = nearest(None, middle_y, span=(left, right))
            return distance.max(), logic[int(distance.argmax())][0]

        # The bound holds for the groups as placed. Once an ECO has used cells, the groups
        # left whole are held to the looser bound that the ECO's list is checked against.
        whole = whole_distance(groups)
        label = "whole group as placed" if used is not None else "whole group   "
        print(f"  {label} {whole[0]:6.2f}  ({whole[1]}), bound {args.bound:.2f}")
        if whole[0] > args.bound:
            errors.append(f"{whole[1]} lies {whole[0]:.2f} um from the nearest whole group, over the "
                          f"bound of {args.bound:.2f} um")
        if used is not None:
            if whole_groups:
                left_whole = whole_distance(whole_groups)
                print(f"  whole group left     {left_whole[0]:6.2f}  ({left_whole[1]}), bound {args.used_bound:.2f}")
                if left_whole[0] > args.used_bound:
                    errors.append(f"{left_whole[1]} lies {left_whole[0]:.2f} um from the nearest group left "
                                  f"whole, over the bound of {args.used_bound:.2f} um after the ECO")
            else:
                print(f"  whole group left       none, bound {args.used_bound:.2f}")
                errors.append("no spare group is left whole")

    if args.write_list:
        with open(args.write_list, "w") as target:
            target.write("# Spare groups of the block: generated by scripts/check_spares.py "
                         "(make spare-list) from the final DEF")
            target.write(f" of {args.run}\n" if args.run else "\n")
            target.write("# x_um, y_um: lower-left corner of the group's first cell in block coordinates; "
                         "orient: the row's; cells from west to east\n")
            target.write(f"# spares in use: listed in {args.used}\n" if args.used else "# spares in use: none\n")
            target.write("group,x_um,y_um,orient,cells\n")
            for group in groups:
                target.write(f"{group['name']},{group['x']:.3f},{group['y']:.3f},{group['orient']},"
                             + " ".join(suffix for _, suffix, _, _ in group["cells"]) + "\n")
        print(f"wrote {args.write_list}")

    if errors:
        for error in errors[:40]:
            print(f"  {error}")
        if len(errors) > 40:
            print(f"  ... {len(errors) - 40} more")
        fail(f"{len(errors)} faults")
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
