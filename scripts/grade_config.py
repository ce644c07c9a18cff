#!/usr/bin/env python3
"""Write the sign-off configuration of another speed grade of the same layout.

Copies design.json with the core clock's period and target set to the grade's, both
SDCs with their core_period set to it, and the configuration with its design file and
SDCs pointed at the copies. Files, corners, limits and everything else stay as they are.
"""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default="signoff/aim.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder, relative to the project's root")
    args = parser.parse_args()

    design = json.load(open(args.design))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("grade_config: design.json has no single clk")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    with open(f"{args.out}/design.json", "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")

    text = open(args.config).read()
    for mode in ("func", "shift"):
        sdc = open(f"constraints/{mode}.sdc").read()
        sdc, count = re.subn(r"^set core_period [0-9.]+$", f"set core_period {args.period_ns * 1000:.1f}", sdc,
                             flags=re.M)
        if count != 1:
            sys.exit(f"grade_config: constraints/{mode}.sdc sets core_period {count} times")
        with open(f"{args.out}/{mode}.sdc", "w") as out:
            out.write(sdc)
        text, count = re.subn(rf'"constraints/{mode}\.sdc"', f'"{args.out}/{mode}.sdc"', text)
        if count != 1:
            sys.exit(f"grade_config: {args.config} names constraints/{mode}.sdc {count} times")
    text, count = re.subn(r'^design = "design\.json"$', f'design = "{args.out}/design.json"', text, flags=re.M)
    if count != 1:
        sys.exit(f"grade_config: {args.config} has no design = \"design.json\"")
    # A name of its own keeps the design's pending rows, which are kept for its own clock, off it.
    with open(f"{args.out}/grade.toml", "w") as out:
        out.write(text)
    print(f"grade_config: clk at {args.period_ns} ns in {args.out}")


if __name__ == "__main__":
    main()
