#!/usr/bin/env python3
"""Check that the core period is one value.

design.json's clk period_ns and target_ns, the core_period that each SDC sets, the
func clock, the crossing bounds (one core period) and the scan ports' func budget (40%
of the core period) must all follow the same figure. Prints the period in ns on
success, or each mismatch and exits 1.
"""
import argparse
import json
import re
import sys


def sdc_period(text, name, errors):
    values = re.findall(r"^set core_period ([0-9.]+)\s*$", text, re.M)
    if len(values) != 1:
        errors.append(f"{name}: expected one 'set core_period', found {len(values)}")
        return None
    return float(values[0])


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--design", default="design.json")
    ap.add_argument("--func", default="constraints/func.sdc")
    ap.add_argument("--shift", default="constraints/shift.sdc")
    args = ap.parse_args()
    errors = []
    design = json.load(open(args.design))
    clk = [c for c in design["clocks"] if c["port"] == "clk"]
    if len(clk) != 1:
        print("design.json: no single clk entry")
        return 1
    period_ns, target_ns = clk[0]["period_ns"], clk[0]["target_ns"]
    if period_ns != target_ns:
        errors.append(f"design.json: period_ns {period_ns} differs from target_ns {target_ns}")
    ps = period_ns * 1000.0
    texts = {}
    for name in (args.func, args.shift):
        texts[name] = open(name).read()
        value = sdc_period(texts[name], name, errors)
        if value is not None and abs(value - ps) > 1e-6:
            errors.append(f"{name}: core_period {value} ps, design.json {ps} ps")
        bounds = re.findall(r"^set_max_delay (\S+)", texts[name], re.M)
        if not bounds:
            errors.append(f"{name}: no crossing bound found")
        for bound in bounds:
            if bound != "$core_period":
                errors.append(f"{name}: crossing bound {bound} is not the core period")
    func = texts[args.func]
    clocks = re.findall(r"^create_clock -name clk -period (\S+)", func, re.M)
    if clocks != ["$core_period"]:
        errors.append(f"{args.func}: clk period {clocks} is not the core period")
    scan = re.findall(r"^set_(?:input|output)_delay \{\*\}\$core_clock -max (.+) \$core_chain(?:s|_ends)\s*$", func, re.M)
    if len(scan) != 2 or any(s != "[expr {0.4 * $core_period}]" for s in scan):
        errors.append(f"{args.func}: scan budgets {scan} are not 40% of the core period")
    for e in errors:
        print(e)
    if errors:
        return 1
    print(f"core period {period_ns} ns in design.json and both SDCs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
