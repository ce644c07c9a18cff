#!/usr/bin/env python3
"""Compare the SS_eol Liberty with the kit's SS Liberty it was written from.

Every number of a cell_rise or cell_fall table must be the kit's times the
end-of-life factor.  Apart from those, only the library name and the
transition limits may differ, and they must hold the values that the
technology script sets.  Exits 1 on any other difference.
"""

import argparse
import gzip
import json
import math
import multiprocessing
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\|[^\s{}();:,"\\]+', re.S)
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
DELAY_GROUPS = ("cell_rise", "cell_fall")
LIMIT_ATTRIBUTES = ("default_max_transition", "max_transition")


def read_tokens(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as reader:
        return TOKEN.findall(reader.read())


def numbers_of(text):
    return [float(value) for value in NUMBER.findall(text)]


def close(actual, expected):
    return math.isclose(actual, expected, rel_tol=1e-9, abs_tol=1e-9)


def compare(kit_path, eol_path, library_name, factor, max_transition, limit=20):
    kit = read_tokens(kit_path)
    eol = read_tokens(eol_path)
    errors = []
    tables = 0
    scaled = 0
    default_limit = None

    if len(kit) != len(eol):
        errors.append(f"token counts differ: kit {len(kit)}, written {len(eol)}")

    groups = []
    call = None
    previous = None
    attribute = None
    library_seen = False
    for index, (old, new) in enumerate(zip(kit, eol)):
        if len(errors) >= limit:
            break
        where = f"{'/'.join(groups) or 'top'} token {index}"

        if old.startswith('"') and call == "values" and groups and groups[-1] in DELAY_GROUPS:
            old_numbers = numbers_of(old)
            new_numbers = numbers_of(new)
            if not new.startswith('"') or len(old_numbers) != len(new_numbers):
                errors.append(f"{where}: delay table shape differs")
            for old_value, new_value in zip(old_numbers, new_numbers):
                scaled += 1
                if not close(new_value, old_value * factor):
                    errors.append(f"{where}: delay {new_value} is not {factor} x {old_value}")
                    break
        elif call == "library" and previous == "(" and not library_seen:
            library_seen = True
            if new != library_name:
                errors.append(f"{where}: library named {new}, expected {library_name}")
        elif attribute in LIMIT_ATTRIBUTES and previous == ":":
            try:
                wanted = min(float(old), max_transition)
                value = float(new)
            except ValueError:
                errors.append(f"{where}: {attribute} is not a number ({old!r}, {new!r})")
            else:
                if not close(value, wanted):
                    errors.append(f"{where}: {attribute} {new}, expected {wanted:g}")
                if attribute == "default_max_transition":
                    default_limit = value
        elif old != new:
            errors.append(f"{where}: {old[:40]!r} became {new[:40]!r}")

        if old == "(":
            call = previous
        elif old == ")":
            if call in DELAY_GROUPS and kit[index + 1:index + 2] == ["{"]:
                tables += 1
        elif old == "{":
            groups.append(call)
            call = None
        elif old == "}":
            if groups:
                groups.pop()
            call = None
        elif old == ";":
            call = None
            attribute = None
        elif old == ":":
            attribute = previous
        if not old.startswith("/*"):
            previous = old

    if not library_seen:
        errors.append("no library group")
    if tables == 0 or scaled == 0:
        errors.append("no cell_rise or cell_fall table was compared")
    if default_limit is None:
        errors.append("no default_max_transition")
    return errors, tables, scaled


def check_job(job):
    kit_path, eol_path, library_name, factor, max_transition = job
    errors, tables, scaled = compare(kit_path, eol_path, library_name, factor, max_transition)
    return eol_path, errors, tables, scaled


def jobs_of_tech_dir(tech_dir, factor, max_transition):
    manifest_path = Path(tech_dir) / "manifest.json"
    if not manifest_path.is_file():
        raise SystemExit(f"{manifest_path}: missing")
    manifest = json.loads(manifest_path.read_text())
    jobs = []
    for name, source in sorted(manifest["sources"].items()):
        jobs.append((source, str(Path(tech_dir) / name), Path(name).stem, factor, max_transition))
    if not jobs:
        raise SystemExit(f"{manifest_path}: lists no library")
    return jobs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-dir", help="check every library that the technology script wrote there")
    parser.add_argument("--kit", help="one kit library")
    parser.add_argument("--eol", help="the library written from it")
    parser.add_argument("--name", help="expected library name of --eol (default: its file name)")
    parser.add_argument("--factor", type=float, default=1.05)
    parser.add_argument("--max-transition", type=float, default=100.0)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    if args.tech_dir:
        jobs = jobs_of_tech_dir(args.tech_dir, args.factor, args.max_transition)
    elif args.kit and args.eol:
        name = args.name or Path(args.eol).name.split(".")[0]
        jobs = [(args.kit, args.eol, name, args.factor, args.max_transition)]
    else:
        parser.error("give --tech-dir, or --kit with --eol")

    failed = 0
    threads = max(1, min(args.threads, 8, len(jobs)))
    with multiprocessing.Pool(threads) as pool:
        for eol_path, errors, tables, scaled in pool.imap(check_job, jobs):
            if errors:
                failed += 1
                print(f"FAIL {eol_path}")
                for error in errors:
                    print(f"  {error}")
            else:
                print(f"ok   {eol_path}: {tables} delay tables, {scaled} values")
    print(f"{len(jobs) - failed} of {len(jobs)} libraries match the kit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
