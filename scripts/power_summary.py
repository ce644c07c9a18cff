#!/usr/bin/env python3
"""Print one line for each window of the sign-off command's power: the judged power outside
the SRAMs, the total, and the heap SRAMs' accesses and internal power.

Each window is the output folder of `signoff run --only power`. Accesses are counted from
the chip enable's high time in the activity that the power was computed with, one access
per core cycle. Fails when a folder lacks its report, figures, instance table or the
activity of a heap SRAM's chip enable.
"""

import argparse
import csv
import json
import os
import re
import sys

HEAP_MACRO = re.compile(r"u_heap\.\S*u_macro$")


def fail(message):
    sys.exit(f"power_summary: {message}")


def summary(name, folder, period_ns):
    report = os.path.join(folder, "report.json")
    table = os.path.join(folder, "power", "instances.tsv")
    activity = os.path.join(folder, "activity", "activity.tcl")
    for path in (report, table, activity):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    figures = json.load(open(report))["figures"]
    missing = [figure for figure in ("power_mw", "macro_power_mw", "workload_ns") if figure not in figures]
    if missing:
        fail(f"{report}: no {', '.join(missing)}")

    rows = list(csv.reader(open(table), delimiter="\t"))
    heap = {row[0]: float(row[2]) * 1e3 for row in rows[1:] if HEAP_MACRO.search(row[0])}
    if not heap:
        fail(f"{table}: no heap SRAM")

    duty = {}
    pattern = re.compile(r'set "::so::activity\((\S+)\.ce_in\)" \{(\S+) (\S+)\}')
    for line in open(activity):
        match = pattern.match(line)
        if match and match.group(1) in heap:
            duty[match.group(1)] = float(match.group(3))
    if set(duty) != set(heap):
        fail(f"{activity}: no chip enable activity for {', '.join(sorted(set(heap) - set(duty)))}")

    window_ns = figures["workload_ns"]
    accesses = sum(round(duty[macro] * window_ns / period_ns) for macro in heap)
    judged = figures["power_mw"] - figures["macro_power_mw"]
    print(f"{name}: {window_ns:.0f} ns, power outside the SRAMs {judged:.3f} mW, in all {figures['power_mw']:.3f} mW,"
          f" heap SRAM accesses {accesses}, heap SRAM internal {sum(heap.values()):.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--window", action="append", required=True, help="NAME=FOLDER")
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()
    for window in args.window:
        name, _, folder = window.partition("=")
        summary(name, folder, args.period_ns)


if __name__ == "__main__":
    main()
