#!/usr/bin/env python3
import argparse
import re
import sys

# one database unit of the final DEF
TOLERANCE = 0.001
KEEPOUT_SIZE = 30.0
KEEPOUT_LAYERS = [f"M{level}" for level in range(1, 8)]

LEF_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
               "SYMMETRY", "SITE", "PROPERTY", "SHAPE", "PORT"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lef(path):
    abstract = {"macro": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if abstract["macro"] is not None:
                    raise ValueError(f"{path}:{number}: a second MACRO {words[1]}")
                abstract["macro"] = words[1]
            elif keyword == "SIZE":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                abstract["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                abstract["pins"][words[1]] = pin
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) >= 6 and words[1] != "MASK":
                box = tuple(float(value) for value in words[1:5])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if pin is not None:
                    pin["shapes"].append((layer, box))
                elif in_obstruction:
                    abstract["obstructions"].append((layer, box))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword == "END":
                if pin is not None and len(words) > 1 and words[1] in abstract["pins"]:
                    pin = None
                elif in_obstruction and len(words) == 1:
                    in_obstruction = False
            elif keyword in LEF_IGNORED or keyword.startswith("ANTENNA"):
                continue
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if abstract["macro"] is None or abstract["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return abstract


def read_def(path):
    design = {"name": None, "units": None, "die": None, "pins": {}}
    in_pins = False
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise ValueError(f"{path}: die area is not a rectangle: {line.strip()}")
                    design["die"] = tuple(int(value) for point in points for value in point)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                read_pin(design, statement)
                statement = []
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"{path}: no units or die area")
    units = design["units"]
    design["die"] = tuple(value / units for value in design["die"])
    for pin in design["pins"].values():
        pin["shapes"] = [(layer, tuple(value / units for value in box)) for layer, box in pin["shapes"]]
    return design


def read_pin(design, words):
    name = words[1].replace("\\", "")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    design["pins"][name] = pin
    pending = []
    index = 2
    while index < len(words) - 1:
        word = words[index]
        if word != "+":
            raise ValueError(f"pin {name}: unparsed '{word}'")
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword in ("SPECIAL", "PORT"):
            if keyword == "PORT" and pending:
                raise ValueError(f"pin {name}: a port without placement")
            index += 2
        elif keyword == "LAYER":
            if words[index + 3] != "(" or words[index + 7] != "(":
                raise ValueError(f"pin {name}: unparsed layer shape")
            x0, y0, x1, y1 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
            pending.append((words[index + 2], (x0, y0, x1, y1)))
            index += 11
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 3]), int(words[index + 4])
            orientation = words[index + 6]
            if orientation not in ORIENTATIONS:
                raise ValueError(f"pin {name}: orientation {orientation} not handled")
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in pending:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
            pending = []
            index += 7
        else:
            raise ValueError(f"pin {name}: unparsed '+ {keyword}'")
    if pending or not pin["shapes"]:
        raise ValueError(f"pin {name}: not placed")


def edges(shapes, width, height):
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= TOLERANCE:
            found.add("west")
        if x1 >= width - TOLERANCE:
            found.add("east")
        if y0 <= TOLERANCE:
            found.add("south")
        if y1 >= height - TOLERANCE:
            found.add("north")
    return found or {"inside"}


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    return all(a[0] == b[0] and all(abs(p - q) <= TOLERANCE + 1e-9 for p, q in zip(a[1], b[1]))
               for a, b in zip(sorted(first), sorted(second)))


def overlap(a, b):
    return a[0] < b[2] - 1e-9 and b[0] < a[2] - 1e-9 and a[1] < b[3] - 1e-9 and b[1] < a[3] - 1e-9


def listed(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def compare(report, abstract, design):
    report.item("macro", abstract["macro"] == design["name"],
                f"LEF {abstract['macro']}, DEF {design['name']}")

    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    lef_width, lef_height = abstract["size"]
    report.item("size", abs(lef_width - width) <= TOLERANCE and abs(lef_height - height) <= TOLERANCE
                and abstract["origin"] == (0.0, 0.0) and (x0, y0) == (0.0, 0.0),
                f"LEF {lef_width} x {lef_height} um at origin {abstract['origin']}, "
                f"DEF die {design['die']}")

    lef_pins, def_pins = abstract["pins"], design["pins"]
    missing = set(def_pins) - set(lef_pins)
    extra = set(lef_pins) - set(def_pins)
    report.item("pin names", not missing and not extra,
                f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                + (f"; missing {listed(missing)}" if missing else "")
                + (f"; extra {listed(extra)}" if extra else ""))

    common = sorted(set(lef_pins) & set(def_pins))
    checks = {
        "pin directions": lambda pin: pin["direction"],
        "pin uses": lambda pin: pin["use"],
        "pin layers": lambda pin: sorted({layer for layer, _ in pin["shapes"]}),
        "pin edges": lambda pin: sorted(edges(pin["shapes"], width, height)),
    }
    for name, value in checks.items():
        differ = [f"{pin} (LEF {value(lef_pins[pin])}, DEF {value(def_pins[pin])})"
                  for pin in common if value(lef_pins[pin]) != value(def_pins[pin])]
        report.item(name, not differ, f"{len(common) - len(differ)} of {len(common)} agree"
                    + (f"; {listed(differ, 3)}" if differ else ""))

    moved = [pin for pin in common if not same_shapes(lef_pins[pin]["shapes"], def_pins[pin]["shapes"])]
    report.item("pin shapes", not moved, f"{len(common) - len(moved)} of {len(common)} within {TOLERANCE} um"
                + (f"; differ: {listed(moved)}" if moved else ""))

    sides = {}
    for pin in common:
        if def_pins[pin]["use"] == "SIGNAL":
            for side in edges(def_pins[pin]["shapes"], width, height):
                sides[side] = sides.get(side, 0) + 1
    print(f"      signal pins by edge: {', '.join(f'{side} {count}' for side, count in sorted(sides.items()))}")

    # The integration notes keep this square free of the block on M1 to M7 for the monitor,
    # which takes its supply from the block's straps across it.
    keepout = (x1 - KEEPOUT_SIZE, y1 - KEEPOUT_SIZE, x1, y1)
    blocked = sorted({layer for layer, box in abstract["obstructions"]
                      if layer in KEEPOUT_LAYERS and overlap(box, keepout)})
    report.item("keep-out obstructions", not blocked,
                f"{keepout} free on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}" if not blocked
                else f"{keepout} obstructed on {' '.join(blocked)}")
    inside = [pin for pin, data in lef_pins.items()
              if any(layer in KEEPOUT_LAYERS and overlap(box, keepout) for layer, box in data["shapes"])]
    report.item("keep-out pins", not inside, f"{len(inside)} pins on M1 to M7 in it"
                + (f": {listed(inside)}" if inside else ""))
    supplies = {pin: sorted({layer for layer, box in data["shapes"] if overlap(box, keepout)})
                for pin, data in lef_pins.items() if data["use"] in ("POWER", "GROUND")}
    crossing = [f"{pin} on {' '.join(layers)}" for pin, layers in sorted(supplies.items()) if layers]
    report.item("keep-out supplies", bool(supplies) and len(crossing) == len(supplies),
                f"{', '.join(crossing) or 'none'} across it, of {len(supplies)} supply pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        abstract = read_lef(args.lef)
        design = read_def(args.def_file)
        compare(report, abstract, design)
    except (OSError, ValueError, IndexError) as error:
        report.item("inputs", False, f"{type(error).__name__}: {error}")
    print(f"abstract: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
