#!/usr/bin/env python3
# draws doc/images/floorplan.png from the final DEF; flow/pictures.mk has the rule
import argparse
import re
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("ingress", "#ff7f0e", ("u_ingress.",)),
    ("context banks", "#1f77b4", ("u_qctx.",)),
    ("lanes and profile table", "#9467bd", ("u_vstate.g_lane[", "u_vstate.u_profile.")),
    ("vector banks", "#2ca02c", ("u_vstate.",)),
    ("heap", "#d62728", ("u_heap.",)),
    ("fire", "#e377c2", ("u_fire.",)),
    ("APB and registers", "#17becf", ("u_apb.", "u_regs.")),
    ("timer and reset synchronizers", "#6e6e6e", ("u_timer.", "u_rst_sync.")),
]

# cells that no unit owns, by the names the flow gives them
CLASSES = [
    ("clock tree", "#3c3c3c", re.compile(r"clkbuf_\w+")),
    ("repair and port buffers", "#a8a8a8",
     re.compile(r"(rebuffer|hold|load_slew|wire|max_cap|max_length|fanout|split|input|output)\d+")),
    ("spare groups", "#ffd600", re.compile(r"spare_\w+")),
    ("tap and edge cells", "#cdcdcd", re.compile(r"(TAP|PHY_EDGE)_\w+")),
    ("fill and decap cells", "#ececec", re.compile(r"FILLER_\w+")),
]
SPARES = "spare groups"
SPARE_MARGIN = 0.5
# a used spare is under a micron wide, so it is marked by a square this many um across
USED_COLOUR = "#d500f9"
USED_SIZE = 4.0
ANONYMOUS = re.compile(r"_\d+_|remap\d+")

PIN_GROUPS = [
    ("completion", "#000000", re.compile(r"cpl_\w+")),
    ("doorbell", "#8c564b", re.compile(r"db_\w+")),
    ("fire", "#c2185b", re.compile(r"fire_\w+")),
    ("APB", "#0d47a1", re.compile(r"p(addr|enable|prot|rdata|ready|sel|slverr|strb|wdata|write)")),
    ("scan", "#2e7d32", re.compile(r"scan_\w+")),
    ("clocks and resets", "#ef6c00", re.compile(r"clk|rst_n|pclk|presetn")),
]

MACROS = 12
MACRO_FILL = "#fafafa"
KEEPOUT_COLOUR = "#b71c1c"
TEXT_COLOUR = "#000000"

WIDTH = 1200
PIN_LENGTH = 3.5
PIN_WIDTH = 0.6
TEXT_HEIGHT = 3.4


class PictureError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            lef = open(path)
        except OSError as error:
            raise PictureError(f"cannot read LEF {path}: {error.strerror}")
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "class": None, "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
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


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "blockages": [],
              "nets": [], "sections": {}}
    section = None
    statement = []
    skipping = False
    try:
        source = open(path)
    except OSError as error:
        raise PictureError(f"cannot read DEF {path}: {error.strerror}")

    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
                elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    design["sections"][section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                continue

            # only the connections of a net matter, not its routing
            if section == "NETS":
                if words[0] == "-":
                    skipping = False
                    statement = [words]
                elif skipping:
                    if line.rstrip().endswith(";"):
                        skipping = False
                    continue
                else:
                    statement.append(words)
                if any(word in ("+", ";") for word in words) or line.rstrip().endswith(";"):
                    design["nets"].append(net_connections(statement))
                    skipping = not line.rstrip().endswith(";")
                    statement = []
                continue

            statement.append(words)
            if line.rstrip().endswith(";"):
                entry = [word for part in statement for word in part]
                statement = []
                if section == "COMPONENTS":
                    design["components"].append(component(entry))
                elif section == "PINS":
                    design["pins"].append(pin(entry))
                elif section == "BLOCKAGES":
                    design["blockages"].append(blockage(entry))

    for section, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("BLOCKAGES", "blockages"),
                         ("NETS", "nets")):
        declared = design["sections"].get(section)
        if declared is not None and declared != len(design[key]):
            raise PictureError(f"the DEF's {section} section declares {declared} entries, "
                             f"{len(design[key])} were read")
    return design


def net_connections(statement):
    words = [word for part in statement for word in part]
    connections = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        connections.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    return connections


def component(words):
    name, master = unescape(words[1]), words[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            return {"name": name, "master": master, "x": int(words[at + 2]),
                    "y": int(words[at + 3]), "orient": words[at + 5]}
    return {"name": name, "master": master, "x": None, "y": None, "orient": None}


def pin(words):
    entry = {"name": unescape(words[1]), "special": "SPECIAL" in words or "POWER" in words
             or "GROUND" in words, "x": None, "y": None}
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            entry["x"], entry["y"] = int(words[at + 2]), int(words[at + 3])
    return entry


def blockage(words):
    kind = "PLACEMENT" if "PLACEMENT" in words else words[words.index("LAYER") + 1]
    at = words.index("RECT")
    return kind, tuple(int(words[at + i]) for i in (2, 3, 6, 7))


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def classify(design, masters):
    if "COMPONENTS" not in design["sections"]:
        raise PictureError("the DEF has no COMPONENTS section")
    if not design["components"]:
        raise PictureError("the DEF's COMPONENTS section is empty")
    cells = []
    for entry in design["components"]:
        master = masters.get(entry["master"])
        if master is None or master["size"] is None:
            raise PictureError(f"cell {entry['name']}: master {entry['master']} is in no LEF given")
        if entry["x"] is None:
            raise PictureError(f"cell {entry['name']} is not placed")
        name = entry["name"]
        cell = dict(entry, size=master["size"], macro=master["class"] == "BLOCK",
                    unit=unit_of(name), kind=None, named=False)
        if cell["unit"] is not None:
            cell["named"] = True
        elif cell["macro"]:
            raise PictureError(f"macro {name} belongs to no unit")
        else:
            for index, (_, _, pattern) in enumerate(CLASSES):
                if pattern.fullmatch(name):
                    cell["kind"] = index
                    break
            if cell["kind"] is None and not ANONYMOUS.fullmatch(name):
                raise PictureError(f"cell {name} matches no unit and no class of the flow's cells")
        cells.append(cell)

    for index, (label, _, prefixes) in enumerate(UNITS):
        count = sum(1 for cell in cells if cell["unit"] == index and not cell["macro"])
        if count == 0:
            names = " or ".join(prefix + "*" for prefix in prefixes)
            raise PictureError(f"unit {label}: no cell is named {names}")
    macros = [cell for cell in cells if cell["macro"]]
    if len(macros) != MACROS:
        raise PictureError(f"{len(macros)} macros in the DEF, {MACROS} expected")
    return cells


def attribute(design, masters, cells):
    """Gives each anonymous cell the unit of the nearest named cells in its fanout.

    Synthesis keeps the hierarchy only in the names of flops, clock gates and macros, so
    logic is traced back from them a level at a time. A cell reached at the same level
    from several units takes the unit with most fanout into it. What no named cell reads
    is traced forward from its drivers instead.
    """
    if "NETS" not in design["sections"]:
        raise PictureError("the DEF has no NETS section to trace the anonymous cells through")
    index_of = {cell["name"]: i for i, cell in enumerate(cells)}
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    drivers = []
    loads = []
    for connections in design["nets"]:
        net = len(drivers)
        drivers.append([])
        loads.append([])
        for inst, pin_name in connections:
            if inst == "PIN":
                continue
            i = index_of.get(inst)
            if i is None:
                raise PictureError(f"a net connects {inst}, which is no component")
            direction = masters[cells[i]["master"]]["pins"].get(pin_name)
            if direction is None:
                raise PictureError(f"{inst} has no pin {pin_name} in its LEF")
            if direction == "OUTPUT":
                drivers[net].append(i)
                outputs[i].append(net)
            else:
                loads[net].append(i)
                inputs[i].append(net)

    label = [cell["unit"] for cell in cells]
    frontier = [i for i, cell in enumerate(cells) if cell["unit"] is not None]
    spread(label, frontier, inputs, drivers)
    frontier = [i for i in range(len(cells)) if label[i] is not None]
    spread(label, frontier, outputs, loads)

    for i, cell in enumerate(cells):
        if cell["unit"] is None and cell["kind"] is None:
            if label[i] is None:
                raise PictureError(f"cell {cell['name']} connects to no cell of any unit")
            cell["unit"] = label[i]


def spread(label, frontier, through, reached):
    while frontier:
        votes = defaultdict(Counter)
        for i in frontier:
            for net in through[i]:
                for j in reached[net]:
                    if label[j] is None:
                        votes[j][label[i]] += 1
        frontier = []
        for j, counter in votes.items():
            label[j] = min(counter, key=lambda unit: (-counter[unit], unit))
            frontier.append(j)


def tabulate(cells):
    rows = []
    for index, (label, _, _) in enumerate(UNITS):
        members = [c for c in cells if c["unit"] == index and not c["macro"] and c["kind"] is None]
        rows.append((label, len(members), sum(c["named"] for c in members),
                     sum(c["size"][0] * c["size"][1] for c in members)))
    for index, (label, _, _) in enumerate(CLASSES):
        members = [c for c in cells if c["kind"] == index]
        rows.append((label, len(members), len(members),
                     sum(c["size"][0] * c["size"][1] for c in members)))
    macros = [c for c in cells if c["macro"]]
    lines = [f"{'unit':<32}{'cells':>8}{'named':>8}{'traced':>8}{'area um2':>11}"]
    for label, count, named, area in rows:
        traced = count - named
        lines.append(f"{label:<32}{count:>8}{named:>8}{traced if traced else '':>8}{area:>11.1f}")
    placed = rows[:-2]
    lines.append(f"{'cells, fill and taps aside':<32}{sum(r[1] for r in placed):>8}"
                 f"{'':>16}{sum(r[3] for r in placed):>11.1f}")
    lines.append(f"{'SRAM macros':<32}{len(macros):>8}{'':>16}"
                 f"{sum(c['size'][0] * c['size'][1] for c in macros):>11.1f}")
    return "\n".join(lines)


def footprint(cell, units):
    width, height = (round(v * units) for v in cell["size"])
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)


def pin_groups(design):
    if "PINS" not in design["sections"]:
        raise PictureError("the DEF has no PINS section")
    groups = defaultdict(list)
    for entry in design["pins"]:
        if entry["special"]:
            continue
        if entry["x"] is None:
            raise PictureError(f"pin {entry['name']} is not placed")
        bus = re.sub(r"\[\d+\]$", "", entry["name"])
        for index, (_, _, pattern) in enumerate(PIN_GROUPS):
            if pattern.fullmatch(bus):
                groups[index].append(entry)
                break
        else:
            raise PictureError(f"pin {entry['name']} is in no pin group")
    for index, (label, _, _) in enumerate(PIN_GROUPS):
        if not groups[index]:
            raise PictureError(f"pin group {label}: no pin")
    return groups


def keepout_of(design):
    boxes = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    if not boxes:
        raise PictureError("the DEF has no placement blockage for the monitor keep-out")
    return db.Box(min(b[0] for b in boxes), min(b[1] for b in boxes),
                  max(b[2] for b in boxes), max(b[3] for b in boxes))


def macro_label(name):
    words = []
    for part in name.split("."):
        generated = re.fullmatch(r"g_(\w+)\[(\d+)\]", part)
        if generated:
            words += [generated.group(1), generated.group(2)]
        elif part not in ("u_macro", "u_ram", "u_bank"):
            spaced = re.sub(r"(?<=[a-z])(\d)", r" \1", part.removeprefix("u_"))
            words.append(spaced.replace("_", " "))
    return " ".join(words)


class Canvas:
    def __init__(self, units):
        self.units = units
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("floorplan")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame or fill, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, string, x, y, height, rotate=False, anchor="left"):
        """Writes text as polygons, so that it scales with the picture."""
        region = self.font.text(string, self.layout.dbu, height / 0.7)
        box = region.bbox()
        if rotate:
            region = region.transformed(db.Trans(db.Trans.R90, 0, 0))
            box = region.bbox()
        dx = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[anchor]
        region = region.moved(round(x * self.units) + dx, round(y * self.units) - box.center().y)
        self.top.shapes(layer).insert(region)
        return region.bbox()

    def text_size(self, string, height):
        box = self.font.text(string, self.layout.dbu, height / 0.7).bbox()
        return box.width() / self.units, box.height() / self.units

    def render(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, line in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            properties.width = line
            properties.transparent = False
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * area.height() / area.width())
        pixels = view.get_pixels_with_options(width, height, 1, 1, 0, area)
        write_png(path, pixels)
        return width, height


def write_png(path, pixels):
    """Writes the picture with a palette, which keeps it a fraction of the RGB size."""
    width, height = pixels.width(), pixels.height()
    # the buffer starts with its width and height
    argb = np.frombuffer(pixels.to_bytes(), dtype="<u4", offset=8).reshape(height, width) & 0xFFFFFF
    colours, indices = np.unique(argb, return_inverse=True)
    if len(colours) > 256:
        raise PictureError(f"the picture has {len(colours)} colours, more than a palette holds")
    indices = indices.reshape(height, width).astype(np.uint8)
    palette = b"".join(struct.pack(">I", int(c))[1:] for c in colours)
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), indices]).tobytes()

    def chunk(kind, data):
        check = struct.pack(">I", zlib.crc32(kind + data))
        return struct.pack(">I", len(data)) + kind + data + check

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", palette))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def draw(design, cells, groups, keepout, path, used=()):
    units = design["units"]
    die = db.Box(*design["die"])
    canvas = Canvas(units)

    def um(value):
        return round(value * units)

    # Layers are drawn in the order they are made, so a pixel that a repair buffer shares
    # with a unit's cell shows the unit.
    # Spare groups come last and a little taller than a row, or the logic around them
    # would hide them.
    classes = [canvas.layer(colour) if label != SPARES else None
               for label, colour, _ in reversed(CLASSES)][::-1]
    unit_layers = [canvas.layer(colour) for _, colour, _ in UNITS]
    spare_index = [label for label, _, _ in CLASSES].index(SPARES)
    classes[spare_index] = canvas.layer(CLASSES[spare_index][1])
    macro_layer = canvas.layer(MACRO_FILL, "#000000", 0, 2)
    keepout_layer = canvas.layer(KEEPOUT_COLOUR, KEEPOUT_COLOUR, 5, 2)
    die_layer = canvas.layer("#ffffff", "#000000", 1, 2)
    pin_layers = [canvas.layer(colour) for _, colour, _ in PIN_GROUPS]
    halo_layer = canvas.layer("#ffffff")
    text_layer = canvas.layer(TEXT_COLOUR)

    # cells and macros
    for cell in cells:
        if cell["macro"]:
            continue
        layer = classes[cell["kind"]] if cell["kind"] is not None else unit_layers[cell["unit"]]
        box = footprint(cell, units)
        if cell["kind"] == spare_index:
            box = box.enlarged(0, um(SPARE_MARGIN))
        canvas.box(layer, box)
    used_layer = canvas.layer(USED_COLOUR, "#000000", 0, 1) if used else None
    for cell in cells:
        if cell["name"] in used:
            centre = footprint(cell, units).center()
            half = um(USED_SIZE / 2)
            canvas.box(used_layer, db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    canvas.box(die_layer, die)
    canvas.box(keepout_layer, keepout)
    for cell in sorted((c for c in cells if c["macro"]), key=lambda c: c["name"]):
        box = footprint(cell, units)
        canvas.box(macro_layer, box)
        label_macro(canvas, text_layer, halo_layer, macro_label(cell["name"]), box)

    # keep-out label
    x, y = keepout.center().x / units, keepout.center().y / units
    canvas.text(text_layer, "monitor", x, y + 2.6, 3.0, anchor="centre")
    canvas.text(text_layer, "keep-out", x, y - 2.6, 3.0, anchor="centre")

    # pins as ticks outside the die
    sides = defaultdict(list)
    for index, members in groups.items():
        for entry in members:
            side = nearest_side(entry, die)
            sides[side].append((index, entry))
            x, y, half = entry["x"], entry["y"], um(PIN_WIDTH / 2)
            tick = {"west": db.Box(die.left - um(PIN_LENGTH), y - half, die.left, y + half),
                    "east": db.Box(die.right, y - half, die.right + um(PIN_LENGTH), y + half),
                    "south": db.Box(x - half, die.bottom - um(PIN_LENGTH), x + half, die.bottom),
                    "north": db.Box(x - half, die.top, x + half, die.top + um(PIN_LENGTH))}[side]
            canvas.box(pin_layers[index], tick)
    gap = PIN_LENGTH + 1.5 + TEXT_HEIGHT / 2
    for side, members in sides.items():
        label = ", ".join(PIN_GROUPS[index][0] for index in sorted({index for index, _ in members}))
        axis = "y" if side in ("west", "east") else "x"
        middle = (min(e[axis] for _, e in members) + max(e[axis] for _, e in members)) / 2 / units
        offset = {"west": die.left / units - gap, "east": die.right / units + gap,
                  "south": die.bottom / units - gap, "north": die.top / units + gap}[side]
        if axis == "y":
            canvas.text(text_layer, label, offset, middle, TEXT_HEIGHT, rotate=True,
                        anchor="centre")
        else:
            canvas.text(text_layer, label, middle, offset, TEXT_HEIGHT, anchor="centre")

    # legend
    left = die.right / units + 2 * gap + 4.0
    y = die.top / units - TEXT_HEIGHT
    step = TEXT_HEIGHT * 1.9
    swatch = TEXT_HEIGHT * 1.3

    def entry(layer, label):
        nonlocal y
        half = swatch / 2
        canvas.box(layer, db.Box(um(left), um(y - half), um(left + swatch), um(y + half)))
        canvas.text(text_layer, label, left + swatch + 2.0, y, TEXT_HEIGHT)
        y -= step

    def heading(label):
        nonlocal y
        canvas.text(text_layer, label, left, y, TEXT_HEIGHT * 1.1)
        y -= step

    heading("standard cells by unit")
    for index, (label, _, _) in enumerate(UNITS):
        entry(unit_layers[index], label)
    for index, (label, _, _) in enumerate(CLASSES):
        entry(classes[index], label)
    if used:
        entry(used_layer, "spares used by the ECO")
    y -= step / 2
    entry(macro_layer, "SRAM macro")
    entry(keepout_layer, "monitor keep-out")
    y -= step / 2
    heading("pins")
    for index, (label, _, _) in enumerate(PIN_GROUPS):
        entry(pin_layers[index], label)

    return canvas.render(path, canvas.top.dbbox().enlarged(3.0), WIDTH)


def nearest_side(entry, die):
    distances = {"west": entry["x"] - die.left, "east": die.right - entry["x"],
                 "south": entry["y"] - die.bottom, "north": die.top - entry["y"]}
    return min(distances, key=distances.get)


def label_macro(canvas, text_layer, halo_layer, label, box):
    units = canvas.units
    width, height = box.width() / units, box.height() / units
    length, size = canvas.text_size(label, TEXT_HEIGHT)
    x, y = box.center().x / units, box.center().y / units
    if length + 2.0 <= width and size + 2.0 <= height:
        canvas.text(text_layer, label, x, y, TEXT_HEIGHT, anchor="centre")
    elif length + 2.0 <= height and size + 2.0 <= width:
        canvas.text(text_layer, label, x, y, TEXT_HEIGHT, rotate=True, anchor="centre")
    else:
        # too small for its name: the label stands beside it on a white ground
        written = canvas.text(text_layer, label, box.right / units + 1.5, y, TEXT_HEIGHT)
        canvas.box(halo_layer, written.enlarged(round(0.6 * units)))


def read_used(path, cells):
    names = {cell["name"] for cell in cells if cell["kind"] is not None
             and CLASSES[cell["kind"]][0] == SPARES}
    used = set()
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("instance,"):
                continue
            name = line.split(",", 1)[0]
            if name not in names:
                raise PictureError(f"used spare {name} is no spare cell of the DEF")
            used.add(name)
    if not used:
        raise PictureError(f"{path} lists no spare")
    return used


def main():
    parser = argparse.ArgumentParser(description="floorplan picture of the final layout, "
                                     "cells coloured by unit")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", help="also write the table of cells per unit here")
    parser.add_argument("--used", help="list of the spares that a metal-only ECO used, to be marked")
    args = parser.parse_args()

    start = time.time()
    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_path)
        if design["units"] is None or design["die"] is None:
            raise PictureError("the DEF has no UNITS or DIEAREA")
        cells = classify(design, masters)
        attribute(design, masters, cells)
        groups = pin_groups(design)
        keepout = keepout_of(design)
        table = tabulate(cells)
        used = read_used(args.used, cells) if args.used else set()
        size = draw(design, cells, groups, keepout, args.png, used)
    except PictureError as error:
        print(f"floorplan_picture: {error}", file=sys.stderr)
        return 1

    print(table)
    if args.table:
        with open(args.table, "w") as out:
            out.write(table + "\n")
    print(f"{args.png}: {size[0]} x {size[1]} pixels, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
