#!/usr/bin/env python3
"""Write a copy of the sign-off configuration for each window of the workload run's power.

whole: the run from start to end; traffic: between the bench's FIGURE lines
workload_start_ns and workload_end_ns; idle: from the start of the run to
workload_start_ns (reset, configuration and doorbells, with no completion traffic).
heap (with --heap): another run of the bench over a stretch in which the heap's
SRAM levels are accessed, as scripts/heap_window.py found it.
Fails when the configuration has no [power] table.
"""

import argparse
import os
import re
import sys

WINDOWS = {
    "whole": None,
    "traffic": ('"workload_start_ns"', '"workload_end_ns"'),
    "idle": ("0", '"workload_start_ns"'),
}


def read_heap(path):
    fields = {}
    for line in open(path):
        key, _, value = line.partition(" ")
        fields[key] = value.strip()
    missing = {"run", "from_ns", "to_ns"} - fields.keys()
    if missing:
        sys.exit(f"power_windows: {path} gives no {', '.join(sorted(missing))}")
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", help="build folder that the configuration's build/ paths are taken from")
    parser.add_argument("--heap", help="window file written by scripts/heap_window.py")
    parser.add_argument("--windows", nargs="+", help="windows to write (default: whole, traffic, idle)")
    args = parser.parse_args()
    text = open(args.config).read()
    if not re.search(r"^\[power\]$", text, re.M):
        sys.exit(f"power_windows: {args.config} has no [power] table")
    text = re.sub(r"^(from_ns|to_ns|workload) = .*\n", "", text, flags=re.M)

    # build folders other than build/ are named by absolute path
    if args.build:
        build = os.path.abspath(args.build)
        text = re.sub(r'"build/', f'"{build}/', text)

    windows = dict(WINDOWS)
    if args.heap:
        heap = read_heap(args.heap)
        windows["heap"] = (heap["from_ns"], heap["to_ns"], f'"{heap["run"]}"')
    names = args.windows or list(WINDOWS)
    unknown = [name for name in names if name not in windows]
    if unknown:
        sys.exit(f"power_windows: no window {', '.join(unknown)} (heap needs --heap)")

    for name in names:
        body = text
        window = windows[name]
        if window:
            lines = f"from_ns = {window[0]}\nto_ns = {window[1]}\n"
            if len(window) > 2:
                lines += f"workload = {window[2]}\n"
            body = re.sub(r"^\[power\]\n", f"[power]\n{lines}", body, count=1, flags=re.M)
        with open(f"{args.out}/{name}.toml", "w") as out:
            out.write(body)
    print(f"power_windows: {', '.join(names)} written to {args.out}")


if __name__ == "__main__":
    main()
