#!/usr/bin/env python3
"""Judge one bench run from its log and exit status.

The run passes when it exited 0, the log's last line is the pass line and the log has
exactly one 'clk period X ns' line, measured by the bench, within 1 ps of the period
that the run asked for. The testbench rounds each half period to its 1 ps precision, so
0.997 ns runs at 0.998 ns there. Prints one PASS or FAIL line and exits 0 or 1.
"""
import argparse
import re
import sys

TOLERANCE_NS = 0.001 + 1e-9


def judge(text, status, pass_line, period_ns):
    lines = [line.rstrip() for line in text.splitlines() if line.strip()]
    measured = [float(m.group(1)) for m in (re.fullmatch(r"clk period ([0-9.]+) ns", line) for line in lines) if m]
    if status != 0:
        return False, f"exit status {status}"
    if not lines or lines[-1] != pass_line:
        return False, f"last line {lines[-1] if lines else '(empty log)'!r}, not {pass_line!r}"
    if len(measured) != 1:
        return False, f"{len(measured)} 'clk period' lines, expected one"
    if abs(measured[0] - period_ns) > TOLERANCE_NS:
        return False, f"ran at clk period {measured[0]:.4f} ns, asked for {period_ns} ns"
    return True, f"clk period {measured[0]:.4f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    try:
        text = open(args.log, errors="replace").read()
    except OSError as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    passed, detail = judge(text, args.status, args.pass_line, args.period)
    print(f"{'PASS' if passed else 'FAIL'} {args.name}: {detail} ({args.log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
