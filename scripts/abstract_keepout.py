#!/usr/bin/env python3
# The abstract writer obstructs the whole die on every layer. Below M8 the monitor
# keep-out is opened, once the final DEF shows no cell, wire or via of the block in it.
import argparse
import re
import sys

OPEN_LAYERS = [f"M{level}" for level in range(1, 8)] + ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"]
ROUTING_LAYERS = {f"M{level}" for level in range(1, 8)}


class AbstractError(Exception):
    pass


def read_numbers(path):
    numbers = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"set ::floorplan\((\w+)\) (\S+)", line)
            if match:
                numbers[match.group(1)] = float(match.group(2))
    try:
        return tuple(numbers[name] for name in ("keepout_x0", "keepout_y0", "keepout_x1", "keepout_y1"))
    except KeyError as missing:
        raise AbstractError(f"{path}: no keep-out corner {missing}") from None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise AbstractError("no cell sizes in the LEFs")
    return sizes


def overlaps(box, keepout):
    return box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]


def check_def(path, keepout, sizes):
    """Return the units, and every cell or shape below M8 found in the keep-out."""
    found = []
    units = None
    section = None
    statement = ""
    counts = {"COMPONENTS": 0, "NETS": 0, "SPECIALNETS": 0}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            if words[0] in counts and len(words) >= 2 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            counts[section] += 1
            text, statement = statement, ""
            if units is None:
                raise AbstractError(f"{path}: no UNITS before {section}")
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 text, re.S)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    raise AbstractError(f"{path}: no size for {master} of {name}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / units, int(y) / units
                if overlaps((x, y, x + width, y + height), keepout):
                    found.append(f"cell {name}")
                continue
            for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)\s+(\d+\s+)?(?:\+\s+SHAPE\s+\w+\s+)?"
                                     r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", text):
                layer = match.group(1)
                if layer not in ROUTING_LAYERS:
                    continue
                points = []
                x = y = None
                for point in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(3)):
                    x = x if point.group(1) == "*" else int(point.group(1)) / units
                    y = y if point.group(2) == "*" else int(point.group(2)) / units
                    points.append((x, y))
                spans = list(zip(points, points[1:])) or [(points[0], points[0])]
                for (xa, ya), (xb, yb) in spans:
                    if overlaps((min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)), keepout):
                        found.append(f"{section.lower()} {text.split()[1]} on {layer} at ({xa}, {ya})")
                        break
    for section, count in counts.items():
        if count == 0:
            raise AbstractError(f"{path}: no {section} read")
    return found


def rewrite(lef_text, die, keepout):
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", lef_text, re.S | re.M)
    if not match:
        raise AbstractError("the abstract has no OBS section")
    indent = match.group(1)
    layers = re.findall(r"LAYER\s+(\S+)\s*;", match.group(2))
    for layer in OPEN_LAYERS:
        if layer not in layers:
            raise AbstractError(f"the abstract has no obstruction on {layer}")
    width, height = die
    x0, y0 = keepout[0], keepout[1]
    below = f"0 0 {width:g} {y0:g}"
    beside = f"0 {y0:g} {x0:g} {height:g}"
    lines = [f"{indent}OBS"]
    for layer in layers:
        lines.append(f"{indent}  LAYER {layer} ;")
        if layer in OPEN_LAYERS:
            lines.append(f"{indent}   RECT  {below} ;")
            lines.append(f"{indent}   RECT  {beside} ;")
        else:
            lines.append(f"{indent}   RECT  0 0 {width:g} {height:g} ;")
    lines.append(f"{indent}END")
    return lef_text[:match.start()] + "\n".join(lines) + "\n" + lef_text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--numbers", required=True, help="floorplan numbers")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        keepout = read_numbers(args.numbers)
        with open(args.lef) as source:
            lef_text = source.read()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
        if not size:
            raise AbstractError(f"{args.lef}: no SIZE")
        die = (float(size.group(1)), float(size.group(2)))
        if abs(keepout[2] - die[0]) > 1e-6 or abs(keepout[3] - die[1]) > 1e-6:
            raise AbstractError(f"keep-out {keepout} does not end at the die's corner {die}")
        found = check_def(args.def_path, keepout, read_sizes(args.cell_lef))
        if found:
            raise AbstractError(f"{len(found)} objects below M8 in the keep-out, such as " + "; ".join(found[:5]))
        with open(args.out, "w") as target:
            target.write(rewrite(lef_text, die, keepout))
    except (AbstractError, OSError) as error:
        print(f"ABSTRACT FAIL {error}")
        return 1
    print(f"abstract: keep-out {keepout} left open on {', '.join(OPEN_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
