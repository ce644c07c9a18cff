#!/usr/bin/env python3
"""Write a copy of the sign-off configuration for each window of the workload run's power.

whole: the run from start to end; traffic: between the bench's FIGURE lines
workload_start_ns and workload_end_ns; idle: from the start of the run to
workload_start_ns (reset, configuration and doorbells, with no completion traffic).
Fails when the configuration has no [power] table.
"""

import argparse
import re
import sys

WINDOWS = {
    "whole": None,
    "traffic": ('"workload_start_ns"', '"workload_end_ns"'),
    "idle": ("0", '"workload_start_ns"'),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.config).read()
    if not re.search(r"^\[power\]$", text, re.M):
        sys.exit(f"power_windows: {args.config} has no [power] table")
    text = re.sub(r"^(from_ns|to_ns) = .*\n", "", text, flags=re.M)
    for name, window in WINDOWS.items():
        body = text
        if window:
            body = re.sub(r"^\[power\]\n", f"[power]\nfrom_ns = {window[0]}\nto_ns = {window[1]}\n", body,
                          count=1, flags=re.M)
        with open(f"{args.out}/{name}.toml", "w") as out:
            out.write(body)
    print(f"power_windows: {', '.join(WINDOWS)} written to {args.out}")


if __name__ == "__main__":
    main()
