#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOLERANCE = 0.001


def read_lef(path):
    macro = None
    size = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                if macro is not None:
                    raise ValueError(f"{path}: more than one MACRO")
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None and size is None:
                size = (float(words[1]), float(words[3]))
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size


def microns(box):
    return "(" + ", ".join(f"{value:.4f}" for value in box) + ")"


def close(box, expected):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(box, expected))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--die-layer", required=True, help="layer/datatype of the die outline")
    args = parser.parse_args()

    failures = []
    try:
        macro, (width, height) = read_lef(args.lef)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  inputs: {type(error).__name__}: {error}")
        sys.exit(1)
    outline = (0.0, 0.0, width, height)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        failures.append(f"top cells {tops}, LEF macro {macro}")
    top = layout.cell(macro)
    if top is None:
        failures.append(f"no cell {macro}")
    else:
        box = top.dbbox()
        extent = (box.left, box.bottom, box.right, box.top)
        if not close(extent, outline):
            failures.append(f"extent {microns(extent)}, LEF size {width} x {height} um")

        layer, datatype = (int(value) for value in args.die_layer.split("/"))
        index = layout.find_layer(layer, datatype)
        shapes = []
        if index is not None:
            shapes = [shape.dbbox() for shape in top.shapes(index).each()]
        boxes = [(shape.left, shape.bottom, shape.right, shape.top) for shape in shapes]
        if len(boxes) != 1 or not close(boxes[0], outline):
            failures.append(f"die outline on {args.die_layer}: {' '.join(map(microns, boxes)) or 'none'}, "
                            f"LEF size {width} x {height} um")
        print(f"      {args.gds}: top cells {' '.join(tops)}, extent {microns(extent)}, "
              f"{len(boxes)} die outlines, database unit {layout.dbu} um")

    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print(f"PASS  GDS top cell {macro}, extent and die outline {width} x {height} um as the LEF")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
