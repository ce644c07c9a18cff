#!/usr/bin/env python3
"""Write the lock that a release's sign-off compared, from the release's own commit.

The sign-off command compares the project's copies of the locked paths with a lock folder
beside the checkout. The lock moves on (release 2.1 locked a fixed testbench), so a clean
checkout of an older release fails today's lock. runs/release-locks.csv lists, for each
release, the commit, every path its sign-off locked with the file's SHA-256, and the rows
of the locked pending list. This script takes each path from the release's commit with
git, checks its SHA-256 against the table, and writes the files and the pending list into
the folder given, so that the release's sign-off can be run again against the lock of its
time. A release signed off with no lock has no files in the table; the script then says
so and writes nothing.

Exits 1 on a hash that differs, a path missing from the commit, an unknown release or a
folder that is not empty; 2 on a table that can't be read.
"""
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

COLUMNS = ("release", "commit", "kind", "path", "sha256")
KINDS = ("file", "pending", "none")


def load(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        print(f"LOCK TABLE ERROR: {path}: {error.strerror}")
        sys.exit(2)
    if not rows or any(row.get(column) is None for row in rows for column in COLUMNS):
        print(f"LOCK TABLE ERROR: {path}: no rows, or a row without the columns {', '.join(COLUMNS)}")
        sys.exit(2)
    for row in rows:
        if row["kind"] not in KINDS:
            print(f"LOCK TABLE ERROR: {path}: release {row['release']}: unknown kind {row['kind']!r}")
            sys.exit(2)
    return rows


def git_show(repo, commit, path):
    run = subprocess.run(["git", "-C", str(repo), "show", f"{commit}:{path}"], capture_output=True)
    if run.returncode != 0:
        return None
    return run.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release", help="release name, for example 2.0")
    parser.add_argument("--out", required=True, help="empty folder to write the lock into")
    parser.add_argument("--table", default="runs/release-locks.csv")
    parser.add_argument("--repo", default=".", help="the repository holding the release's commit")
    args = parser.parse_args()

    rows = [row for row in load(args.table) if row["release"] == args.release]
    if not rows:
        print(f"LOCK FAIL: release {args.release} is not in {args.table}")
        return 1
    commits = {row["commit"] for row in rows}
    if len(commits) != 1:
        print(f"LOCK TABLE ERROR: release {args.release} names more than one commit: {', '.join(sorted(commits))}")
        return 2
    commit = commits.pop()
    if any(row["kind"] == "none" for row in rows):
        if len(rows) != 1:
            print(f"LOCK TABLE ERROR: release {args.release} is marked as locking nothing and lists files")
            return 2
        print(f"LOCK NONE: release {args.release} (commit {commit}) was signed off with no lock beside "
              f"its checkout: {rows[0]['path']}. Run its sign-off with no lock; nothing written.")
        return 0

    out = Path(args.out)
    if out.exists() and any(out.iterdir()):
        print(f"LOCK FAIL: {out} is not empty")
        return 1
    failures = []
    files = {}
    for row in rows:
        if row["kind"] != "file":
            continue
        content = git_show(args.repo, commit, row["path"])
        if content is None:
            failures.append(f"{row['path']}: not in commit {commit}")
            continue
        digest = hashlib.sha256(content).hexdigest()
        if digest != row["sha256"]:
            failures.append(f"{row['path']}: SHA-256 {digest} in commit {commit}, the table has {row['sha256']}")
            continue
        files[row["path"]] = content
    if failures:
        for failure in failures:
            print(f"LOCK FAIL: {failure}")
        return 1
    # each pending row carries the SHA-256 of its line, newline included
    pending = [row["path"] for row in rows if row["kind"] == "pending"]
    for row in rows:
        if row["kind"] == "pending" and row_hash((row["path"] + "\n").encode()) != row["sha256"]:
            failures.append(f"pending row {row['path']!r}: SHA-256 differs from the table's {row['sha256']}")
    if failures:
        for failure in failures:
            print(f"LOCK FAIL: {failure}")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    for path, content in files.items():
        target = out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(content)
        print(f"{row_hash(content)}  {path}")
    if pending:
        text = "".join(line + "\n" for line in pending)
        (out / "tb").mkdir(exist_ok=True)
        (out / "tb" / "pending").write_text(text)
        print(f"{row_hash(text.encode())}  tb/pending ({len(pending)} row{'s' if len(pending) != 1 else ''})")
    print(f"LOCK WRITTEN: release {args.release}, commit {commit}, {len(files)} files and "
          f"{len(pending)} pending rows in {out}")
    return 0


def row_hash(content):
    return hashlib.sha256(content).hexdigest()


if __name__ == "__main__":
    sys.exit(main())
