#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

UTILIZATION = 0.52
ASPECT_MIN = 1.0
ASPECT_MAX = 1.2
ASPECT_TARGET = 1.1

SITE_X = 0.054
ROW_Y = 0.27
CORE_MARGIN = 1.08
KEEPOUT = 30.0

# the clock trunk and the address pins of both rows share the gap at mid height
MID_GAP = 8.1
SOUTH_BAND = 8.1
REGION_MIN = 10.8
HEAP_SPACING = 2.16

BANK_MASTER = "fakeram_256x128"
HEAP_MASTERS = ["fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28"]

# A frozen floorplan keeps every shape of the outline, rows, columns and regions, and
# the netlist may fill its core up to one point above the planned utilization.
FROZEN_MARGIN = 0.01
FROZEN_KEYS = ["aspect", "die_width", "die_height", "core_x0", "core_y0", "core_width", "core_height",
               "bank_height", "mid_gap", "south_band", "heap_spacing", "keepout_x0", "keepout_y0",
               "keepout_x1", "keepout_y1", "row_lower", "row_upper", "column_qctx_left",
               "column_qctx_right", "column_vstate_left", "column_vstate_right", "column_heap",
               "region_west", "region_qctx", "region_vstate", "region_east"]

# floorplan region by a word in the top-level instance name
REGIONS = {
    "west": ["ingress"],
    "qctx": ["qctx"],
    "vstate": ["vstate"],
    "east": ["heap", "fire"],
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    instances = []
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in skip:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def scan_twin(master):
    return re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def region_of(name):
    top = name.split(".")[0]
    for region, words in REGIONS.items():
        if any(word in top for word in words):
            return region
    return "south"


def read_frozen(path):
    numbers = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"set ::floorplan\((\w+)\) (\S+)", line)
            if match:
                numbers[match.group(1)] = float(match.group(2))
    missing = [key for key in FROZEN_KEYS if key not in numbers]
    if missing:
        sys.exit(f"floorplan: {path} lacks {', '.join(missing)}")
    return {key: numbers[key] for key in FROZEN_KEYS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--make", required=True, help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--tcl", required=True, help="numbers for the layout hooks")
    parser.add_argument("--frozen", help="numbers of the frozen floorplan, whose outline, rows, columns "
                        "and regions are kept")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    masters = Counter(master for master, _ in instances)
    unknown = [m for m in masters if m not in sizes]
    if unknown:
        sys.exit(f"floorplan: no LEF size for {', '.join(sorted(unknown))}")

    macro_masters = [m for m in masters if m.startswith("fakeram")]
    macro_area = sum(sizes[m][0] * sizes[m][1] * masters[m] for m in macro_masters)
    cell_area = 0.0
    scan_area = 0.0
    region_area = Counter()
    unnamed_area = 0.0
    for master, name in instances:
        if master in macro_masters:
            continue
        width, height = sizes[master]
        twin = sizes.get(scan_twin(master), (width, height))
        cell_area += width * height
        scan_area += twin[0] * twin[1]
        if "." in name:
            region_area[region_of(name)] += twin[0] * twin[1]
        else:
            unnamed_area += twin[0] * twin[1]
    if masters[BANK_MASTER] != 8:
        sys.exit(f"floorplan: expected 8 {BANK_MASTER}, found {masters[BANK_MASTER]}")

    if args.frozen:
        frozen = read_frozen(args.frozen)
        width, height = frozen["core_width"], frozen["core_height"]
        utilization = (scan_area + macro_area) / (width * height)
        if utilization > UTILIZATION + FROZEN_MARGIN:
            sys.exit(f"floorplan: the netlist fills {100 * utilization:.1f}% of the frozen core, "
                     f"over {100 * (UTILIZATION + FROZEN_MARGIN):.1f}%")
        x0, y0 = frozen["core_x0"], frozen["core_y0"]
        die_width, die_height = frozen["die_width"], frozen["die_height"]
        keepout = tuple(frozen[f"keepout_{k}"] for k in ("x0", "y0", "x1", "y1"))
        widths = {r: frozen[f"region_{r}"] for r in REGIONS}
        aspect = frozen["aspect"]
        numbers = {"cell_area": scan_area, "cell_area_before_scan": cell_area, "macro_area": macro_area,
                   "utilization": utilization}
        numbers.update(frozen)
    else:
        # core from utilization, height at least two bank rows with the gap and the south band
        core_area = (scan_area + macro_area) / UTILIZATION
        bank_width, bank_height = sizes[BANK_MASTER]
        height_min = 2 * bank_height + MID_GAP + SOUTH_BAND
        height = max(math.sqrt(core_area / ASPECT_TARGET), height_min)
        width = core_area / height
        if width / height < ASPECT_MIN:
            width = height * ASPECT_MIN
        if width / height > ASPECT_MAX:
            sys.exit(f"floorplan: aspect {width / height:.3f} above {ASPECT_MAX}")
        width = snap(width, SITE_X)
        height = snap(height, ROW_Y)
        aspect = width / height
        utilization = (scan_area + macro_area) / (width * height)

        # region widths follow the named cell area of each region
        heap_width = max(sizes[m][0] for m in HEAP_MASTERS if m in sizes)
        free_width = width - 4 * bank_width - heap_width
        shares = {r: region_area[r] for r in REGIONS}
        total = sum(shares.values())
        if total == 0:
            shares = {r: 1.0 for r in REGIONS}
            total = len(REGIONS)
        spare = free_width - len(REGIONS) * REGION_MIN
        if spare < 0:
            sys.exit(f"floorplan: {free_width:.1f} um left beside the macros, below {len(REGIONS)} regions")
        widths = {r: snap(REGION_MIN + spare * shares[r] / total, SITE_X) for r in REGIONS}
        widths["east"] = round(free_width - widths["west"] - widths["qctx"] - widths["vstate"], 4)

        x0 = CORE_MARGIN
        y0 = CORE_MARGIN
        upper = round(y0 + height - bank_height, 4)
        lower = math.floor((upper - MID_GAP - bank_height - y0) / ROW_Y) * ROW_Y + y0
        south = round(lower - y0, 4)
        columns = {}
        x = x0 + widths["west"]
        columns["qctx_left"] = x
        x += bank_width + widths["qctx"]
        columns["qctx_right"] = snap(x, SITE_X)
        x = columns["qctx_right"] + bank_width
        columns["vstate_left"] = x
        x += bank_width + widths["vstate"]
        columns["vstate_right"] = snap(x, SITE_X)
        columns["heap"] = columns["vstate_right"] + bank_width
        rows = {"lower": round(lower, 4), "upper": upper}

        die_width = width + 2 * CORE_MARGIN
        die_height = height + 2 * CORE_MARGIN
        keepout = (die_width - KEEPOUT, die_height - KEEPOUT, die_width, die_height)

        numbers = {
            "cell_area": scan_area,
            "cell_area_before_scan": cell_area,
            "macro_area": macro_area,
            "utilization": utilization,
            "aspect": aspect,
            "die_width": die_width,
            "die_height": die_height,
            "core_x0": x0,
            "core_y0": y0,
            "core_width": width,
            "core_height": height,
            "bank_height": bank_height,
            "mid_gap": round(upper - lower - bank_height, 4),
            "south_band": south,
            "heap_spacing": HEAP_SPACING,
            "keepout_x0": keepout[0],
            "keepout_y0": keepout[1],
            "keepout_x1": keepout[2],
            "keepout_y1": keepout[3],
            "row_lower": rows["lower"],
            "row_upper": rows["upper"],
        }
        numbers.update({f"column_{k}": v for k, v in columns.items()})
        numbers.update({f"region_{k}": v for k, v in widths.items()})

    with open(args.make, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {x0:.3f} {y0:.3f} {x0 + width:.3f} {y0 + height:.3f}\n")
        out.write(f"export PLACE_PINS_ARGS = -exclude top:{keepout[0]:.3f}-{keepout[2]:.3f}"
                  f" -exclude right:{keepout[1]:.3f}-{keepout[3]:.3f}\n")

    with open(args.tcl, "w") as out:
        for key, value in numbers.items():
            out.write(f"set ::floorplan({key}) {value:.4f}\n")

    print(f"cells {cell_area:.0f} um2 ({scan_area:.0f} with scan flops), macros {macro_area:.0f} um2, "
          f"{unnamed_area:.0f} um2 of cells without a unit name")
    print(f"core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"utilization {100 * utilization:.1f}%, aspect {aspect:.3f}")
    print("regions " + ", ".join(f"{r} {w:.1f} um" for r, w in widths.items()))


if __name__ == "__main__":
    main()
