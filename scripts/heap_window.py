#!/usr/bin/env python3
"""Find the stretch of a bench run in which the heap's SRAM levels are busiest.

Reads the HEAP_SRAM lines that tests/power/heap_sram_monitor.sv prints (time in
ps and macro instance, one line for each access) and groups accesses that are
less than --gap ns apart. The group with the most accesses, from its first
access to one cycle after its last, is the window. Fails when the log holds no
access after reset or the bench did not pass.
"""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--run", required=True, help="the bench run's name, as the power check takes it")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--gap", type=float, default=5000.0, help="largest gap within a stretch, ns")
    parser.add_argument("--after", type=float, default=1000.0,
                        help="accesses before this time (the clearing after reset) are left out, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    accesses = []
    passed = False
    for line in open(args.log, errors="replace"):
        if line.startswith("HEAP_SRAM "):
            _, time_ps, instance = line.split()
            accesses.append((int(time_ps) / 1000.0, instance))
        elif line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        sys.exit(f"heap_window: {args.log} has no BENCH PASS")
    accesses = [access for access in accesses if access[0] >= args.after]
    if not accesses:
        sys.exit(f"heap_window: no heap SRAM access after {args.after:.0f} ns in {args.log}")

    groups = [[accesses[0]]]
    for access in accesses[1:]:
        if access[0] - groups[-1][-1][0] < args.gap:
            groups[-1].append(access)
        else:
            groups.append([access])
    busiest = max(groups, key=len)
    start = busiest[0][0] - args.period_ns / 2
    end = busiest[-1][0] + args.period_ns / 2
    cycles = len({time for time, _ in busiest})
    by_macro = collections.Counter(instance for _, instance in busiest)

    with open(args.out, "w") as out:
        out.write(f"run {args.run}\n")
        out.write(f"from_ns {start:.1f}\n")
        out.write(f"to_ns {end:.1f}\n")
        out.write(f"accesses {len(busiest)}\n")
        out.write(f"cycles {cycles}\n")
        for instance, count in sorted(by_macro.items()):
            out.write(f"macro {instance} {count}\n")
    print(f"heap window: {args.run} {start:.1f} to {end:.1f} ns, {len(busiest)} macro accesses in {cycles} cycles"
          f" ({len(groups)} stretches, {len(accesses)} accesses in the run)")
    for instance, count in sorted(by_macro.items()):
        print(f"  {instance}: {count}")


if __name__ == "__main__":
    main()
