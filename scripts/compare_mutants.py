#!/usr/bin/env python3
"""Compare two mutant tables of the same draw, mutant by mutant.

Each mutant of the earlier table must be in the later one with the same draw and change,
and every mutant caught before must still be caught. Prints each draw's figures in both
tables and every mutant whose verdict moved; exits 1 on a lost or missing mutant, 2 on a
table that can't be read.
"""
import argparse
import csv
import sys

COLUMNS = ("number", "draw", "verdict", "run", "change")


def load(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise SystemExit(f"MUTANTS ERROR: {path}: {error.strerror}")
    if not rows or any(column not in rows[0] for column in COLUMNS):
        raise SystemExit(f"MUTANTS ERROR: {path}: no rows, or not the columns {', '.join(COLUMNS)}")
    table = {}
    for row in rows:
        key = (row["draw"], row["change"])
        if key in table:
            raise SystemExit(f"MUTANTS ERROR: {path}: mutant drawn twice: {row['change']}")
        table[key] = row
    return table


# mutants proved equivalent or set aside count in neither figure
def figures(table):
    draws = {}
    for (draw, _), row in table.items():
        caught, counted = draws.get(draw, (0, 0))
        judged = row["verdict"] not in ("equivalent", "set aside")
        draws[draw] = (caught + (row["verdict"] == "caught"), counted + judged)
    return draws


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    try:
        before = load(args.before)
        after = load(args.after)
    except SystemExit as error:
        print(error)
        return 2

    lost = 0
    for key, row in sorted(before.items(), key=lambda item: int(item[1]["number"])):
        later = after.get(key)
        if later is None:
            print(f"MISSING {row['number']} ({row['draw']}): {row['change']}")
            lost += 1
        elif later["verdict"] != row["verdict"]:
            moved = row["verdict"] == "caught"
            lost += moved
            print(f"{'LOST' if moved else 'MOVED'} {row['number']} ({row['draw']}): {row['verdict']} -> "
                  f"{later['verdict']} {later['run']}: {row['change']}")
    for key, row in after.items():
        if key not in before:
            print(f"NEW {row['number']} ({row['draw']}): {row['verdict']}: {row['change']}")

    was, now = figures(before), figures(after)
    for draw in sorted(set(was) | set(now)):
        caught, total = was.get(draw, (0, 0))
        caught_now, total_now = now.get(draw, (0, 0))
        print(f"draw {draw}: {caught} of {total} caught before, {caught_now} of {total_now} now"
              " (equivalent and set-aside mutants not counted)")
    print("MUTANTS SAME OR BETTER" if lost == 0 else f"MUTANTS WORSE: {lost} caught mutants lost or missing")
    return 0 if lost == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
