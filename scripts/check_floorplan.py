#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT_RANGE = (1.0, 1.2)
KEEPOUT_SIZE = 30.0
KEEPOUT_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
CHAINS = {"clk": 15, "pclk": 1}
SYNCHRONIZER_FIRST = re.compile(r"sync\w*\.stage1\b")

# DEF orientation of each bank: banks 0 and 1 in the left column, even banks in the lower row
BANK_ORIENTATION = {0: "FN", 1: "S", 2: "N", 3: "FS"}
HEAP_ORIENTATION = "FN"
BANK_MASTER = "fakeram_256x128"
HEAP_MASTERS = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28")


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'MISS'}  {name}: {detail}")
        if not passed:
            self.misses += 1


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_numbers(path):
    numbers = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"set ::floorplan\((\w+)\) (\S+)", line)
            if match:
                numbers[match.group(1)] = float(match.group(2))
    return numbers


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special": defaultdict(lambda: defaultdict(int)), "die": None, "units": 1000}
    with open(path) as source:
        text = source.read()

    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        design["die"] = tuple(int(v) / units for v in match.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units,
                               (y + max(count_y, 1) * max(step_y, 270)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        special = "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "direction": direction.group(1) if direction else None,
            "net": unescape(match.group(2)),
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "layer": layer.group(1) if layer else None,
            "special": special,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")[0]
        design["nets"][unescape(match.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        kind = re.search(r"-\s+(LAYER (\S+)|PLACEMENT)", entry)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if kind and rect:
            layer = kind.group(2) if kind.group(2) else "PLACEMENT"
            design["blockages"].append((layer, tuple(int(v) / units for v in rect.groups())))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \(", entry):
            design["special"][match.group(1)][layer] += 1
    return design


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def covers(rectangles, target):
    """True when the union of rectangles covers the target, on the grid of their edges."""
    xs = sorted({target[0], target[2]} | {r[i] for r in rectangles for i in (0, 2)
                                            if target[0] < r[i] < target[2]})
    ys = sorted({target[1], target[3]} | {r[i] for r in rectangles for i in (1, 3)
                                            if target[1] < r[i] < target[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rectangles):
                return False
    return True


def check_floorplan(report, design, numbers):
    die = design["die"]
    expected_die = (0.0, 0.0, numbers["die_width"], numbers["die_height"])
    report.item("die", die is not None and all(abs(a - b) < 0.01 for a, b in zip(die, expected_die)),
                f"DEF {die}, flow {expected_die}")

    utilization = numbers["utilization"]
    report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{100 * utilization:.1f}% of the core at the floorplan, target "
                f"{100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")

    aspect = numbers["core_width"] / numbers["core_height"]
    report.item("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                f"core {numbers['core_width']:.3f} x {numbers['core_height']:.3f} um, "
                f"{aspect:.3f}:1")


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 0


def check_keepout(report, design, masters):
    die = design["die"]
    keepout = (die[2] - KEEPOUT_SIZE, die[3] - KEEPOUT_SIZE, die[2], die[3])

    inside = [name for name, c in design["components"].items()
              if c["x"] is not None and overlaps(footprint(c, masters), keepout)]
    report.item("keep-out cells", not inside,
                f"{len(inside)} cells in {keepout}" + (f", such as {inside[0]}" if inside else ""))

    rows = [row for row in design["rows"] if overlaps(row, keepout)]
    report.item("keep-out rows", not rows, f"{len(rows)} rows reach into it")

    # the rule holds M1 to M7; the supply straps' pins on M8 and M9 may cross it
    pins = [name for name, p in design["pins"].items()
            if p["x"] is not None and keepout[0] <= p["x"] <= keepout[2]
            and keepout[1] <= p["y"] <= keepout[3] and layer_index(p["layer"]) <= 7]
    report.item("keep-out pins", not pins, f"{len(pins)} pins on M1 to M7 in it"
                + (f", such as {pins[0]}" if pins else ""))

    placement = [rect for layer, rect in design["blockages"] if layer == "PLACEMENT"]
    report.item("keep-out placement blockage", covers(placement, keepout),
                "covered" if covers(placement, keepout) else "not covered")
    for layer in KEEPOUT_LAYERS:
        rectangles = [rect for name, rect in design["blockages"] if name == layer]
        covered = covers(rectangles, keepout)
        report.item(f"keep-out {layer} blockage", covered, "covered" if covered else "gap or missing")


def pin_side(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"]),
                 "south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


def check_pins(report, design):
    die = design["die"]
    keepout_bottom = die[3] - KEEPOUT_SIZE
    misses = []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            misses.append(f"{name} unplaced")
            continue
        side = pin_side(pin, die)
        counts[side] += 1
        if name.startswith(("cpl_", "db_")):
            wanted = "west"
        elif name.startswith("fire_"):
            wanted = "east"
        else:
            wanted = "south"
        if side != wanted:
            misses.append(f"{name} on the {side} side, wanted {wanted}")
        elif wanted == "east" and pin["y"] >= keepout_bottom:
            misses.append(f"{name} at y {pin['y']:.2f} beside the keep-out")
    report.item("pin sides", not misses and design["pins"],
                ", ".join(f"{n} {s}" for s, n in sorted(counts.items()))
                + (f"; {len(misses)} misplaced, such as {misses[0]}" if misses else ""))


def check_macros(report, design, masters, numbers):
    core = (numbers["core_x0"], numbers["core_y0"], numbers["core_x0"] + numbers["core_width"],
            numbers["core_y0"] + numbers["core_height"])
    macros = {name: c for name, c in design["components"].items()
              if c["master"] == BANK_MASTER or c["master"] in HEAP_MASTERS}
    report.item("macro count", len(macros) == 12, f"{len(macros)} SRAM macros")

    for group in ("qctx", "vstate"):
        banks = sorted((name for name, c in macros.items()
                        if c["master"] == BANK_MASTER and group in name.split(".")[0]),
                       key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))
                       if re.search(r"\[(\d+)\]", name) else name)
        if len(banks) != 4:
            report.item(f"{group} banks", False, f"{len(banks)} found, 4 wanted")
            continue
        wrong = [f"{name} {macros[name]['orient']}, wanted {BANK_ORIENTATION[index]}"
                 for index, name in enumerate(banks)
                 if macros[name]["orient"] != BANK_ORIENTATION[index]]
        place = [macros[name] for name in banks]
        columns = place[0]["x"] == place[1]["x"] and place[2]["x"] == place[3]["x"] \
            and place[0]["x"] < place[2]["x"]
        rows = place[0]["y"] < place[1]["y"] and place[2]["y"] < place[3]["y"]
        report.item(f"{group} banks", not wrong and columns and rows,
                    "two columns of two, pins facing the channel" if not wrong and columns and rows
                    else "; ".join(wrong) or "not two columns of two")

    heap = [name for name, c in macros.items() if c["master"] in HEAP_MASTERS]
    wrong = [name for name in heap if macros[name]["orient"] != HEAP_ORIENTATION]
    report.item("heap macros", len(heap) == 4 and not wrong,
                f"{len(heap)} found, {len(wrong)} not facing east")

    outside = [name for name, c in macros.items()
               if c["x"] is None or not (core[0] - 1e-3 <= footprint(c, masters)[0]
                                         and footprint(c, masters)[2] <= core[2] + 1e-3
                                         and core[1] - 1e-3 <= footprint(c, masters)[1]
                                         and footprint(c, masters)[3] <= core[3] + 1e-3)]
    clash = [(a, b) for i, a in enumerate(macros) for b in list(macros)[i + 1:]
             if macros[a]["x"] is not None and macros[b]["x"] is not None
             and overlaps(footprint(macros[a], masters), footprint(macros[b], masters))]
    fixed = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM")]
    report.item("macros legal", not outside and not clash and not fixed,
                f"{len(outside)} outside the core, {len(clash)} overlaps, {len(fixed)} not fixed")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    if port is None:
                        continue
                    if port["direction"] == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst))
        return master["pins"].get(pin, "INPUT") if master else "INPUT"

    def passes(self, inst):
        return re.match(r"(BUF|HB|INV)", self.master(inst)) is not None

    def inverts(self, inst):
        return self.master(inst).startswith("INV")

    def forward(self, net):
        """Scan inputs and output ports reached from a net through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif self.passes(inst):
                    out = [p for p, d in self.masters[self.master(inst)]["pins"].items()
                           if d == "OUTPUT"]
                    if out and (inst, out[0]) in self.net_of:
                        pending.append(self.net_of[(inst, out[0])])
        return found

    def clock_source(self, inst, pin="CLK"):
        """The port at the root of a clock pin, back through buffers, inverters and gates."""
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None


def check_scan(report, design, masters):
    netlist = Netlist(design, masters)
    # The spare groups' flops stay off the chains (specification, Spare cells); the spare
    # check holds their ties.
    spares = {name for name, c in design["components"].items()
              if name.startswith("spare_") and re.match(r"(SDFH|DFF)", c["master"])}
    flops = {name for name, c in design["components"].items()
             if c["master"].startswith("SDFH") and name not in spares}
    plain = [name for name, c in design["components"].items()
             if re.match(r"(DFF|DHL|DLL|SDFL)", c["master"]) and name not in spares]
    report.item("scan flops", flops and not plain,
                f"{len(flops)} scan flops, {len(plain)} flops without scan"
                + (f", such as {plain[0]}" if plain else "")
                + (f"; {len(spares)} spare flops left off the chains" if spares else ""))

    enable = [name for name in flops
              if netlist.net_of.get((name, "SE")) is None
              or not scan_enable_root(netlist, netlist.net_of[(name, "SE")])]
    report.item("scan enable", not enable and flops,
                f"{len(flops) - len(enable)} of {len(flops)} SE pins on scan_en")

    chains = []
    problems = []
    visited = set()
    for index in range(sum(CHAINS.values())):
        start = f"scan_in[{index}]"
        net = design["pins"].get(start, {}).get("net")
        members = []
        end = None
        while net is not None:
            reached = netlist.forward(net)
            if len(reached) != 1:
                problems.append(f"chain {index} forks or stops after {len(members)} flops "
                                f"({len(reached)} successors)")
                break
            inst, pin = reached[0]
            if inst == "PIN":
                end = pin
                break
            if inst in visited:
                problems.append(f"chain {index} meets {inst} twice")
                break
            visited.add(inst)
            members.append(inst)
            net = netlist.net_of.get((inst, "QN"))
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        clocks = {netlist.clock_source(inst) for inst in members}
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        if members and SYNCHRONIZER_FIRST.search(members[-1]):
            problems.append(f"chain {index} ends on synchronizer stage {members[-1]}")
        chains.append((index, len(members), clocks.pop() if len(clocks) == 1 else None))

    per_clock = defaultdict(int)
    for _, length, clock in chains:
        if length:
            per_clock[clock] += 1
    if dict(per_clock) != CHAINS:
        problems.append(f"chains per clock {dict(per_clock)}, wanted {CHAINS}")
    missing = flops - visited
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    lengths = [length for _, length, _ in chains]
    report.item("scan chains", not problems,
                f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                + (f"; {len(problems)} faults, first: {problems[0]}" if problems else ""))


def scan_enable_root(netlist, net):
    inversions = 0
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return False
        inst, pin = source
        if inst == "PIN":
            return pin == "scan_en" and inversions % 2 == 0
        if not netlist.passes(inst):
            return False
        inversions += netlist.inverts(inst)
        net = netlist.net_of.get((inst, "A"))
    return False


def check_layers(report, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report.item("signal layers", top == "M7" and bottom == "M2",
                f"flow routes signals on {bottom} to {top}")
    high = [name for name, pin in design["pins"].items()
            if not pin["special"] and pin["layer"] not in (None,) + tuple(f"M{n}" for n in range(1, 8))]
    report.item("pin layers", not high, f"{len(high)} signal pins above M7")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, {})
        present = [layer for layer in SUPPLY_LAYERS if layers.get(layer)]
        report.item(f"{net} straps", present == SUPPLY_LAYERS,
                    ", ".join(f"{layer} {layers.get(layer, 0)}" for layer in SUPPLY_LAYERS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--numbers", required=True, help="floorplan numbers the flow used")
    parser.add_argument("--config", required=True, help="flow settings (make syntax)")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        numbers = read_numbers(args.numbers)
        settings = read_config(args.config)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise ValueError(f"no LEF for {', '.join(sorted(unknown))}")
        if design["die"] is None:
            raise ValueError("no DIEAREA")
        check_floorplan(report, design, numbers)
        check_keepout(report, design, masters)
        check_pins(report, design)
        check_macros(report, design, masters, numbers)
        check_scan(report, design, masters)
        check_layers(report, design, settings)
    except (OSError, KeyError, ValueError, TypeError) as error:
        report.item("inputs", False, f"{type(error).__name__}: {error}")
    print(f"{report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
