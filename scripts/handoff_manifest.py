#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path


def utc(seconds):
    return datetime.fromtimestamp(seconds, timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--tech", nargs="+", required=True, help="technology script and its output")
    parser.add_argument("--kit", nargs="*", default=[], help="kit libraries the technology output names")
    parser.add_argument("--run", required=True, help="the run that built the views")
    args = parser.parse_args()

    out = Path(args.out)
    sections = [("view", args.views), ("tech", args.tech), ("kit", args.kit)]
    missing = [path for _, paths in sections for path in paths if not Path(path).is_file()]
    if not any(path.endswith(".lib") for path in args.tech):
        missing.append("the technology script's Liberty")
    if missing:
        out.unlink(missing_ok=True)
        for path in missing:
            print(f"MANIFEST FAIL missing {path}")
        sys.exit(1)

    try:
        commit = git("rev-parse", "HEAD").strip()
        state = "dirty" if git("status", "--porcelain").strip() else "clean"
    except (OSError, RuntimeError) as error:
        out.unlink(missing_ok=True)
        print(f"MANIFEST FAIL {error}")
        sys.exit(1)

    lines = []
    for section, paths in sections:
        for path in paths:
            path = Path(path)
            status = path.stat()
            try:
                name = str(path.resolve().relative_to(out.resolve().parent))
            except ValueError:
                name = str(path)
            lines.append(f"{section} {sha256(path)} {status.st_size} {utc(status.st_mtime)} {name}")
    built = max(Path(path).stat().st_mtime for path in args.views)

    text = ["# hand-off views of the block, written by scripts/handoff_manifest.py",
            f"commit {commit} {state}",
            f"run {args.run}",
            f"built {utc(built)}",
            f"written {utc(datetime.now(timezone.utc).timestamp())}",
            "# kind sha256 bytes modified path",
            *lines]
    partial = out.with_name(out.name + ".partial")
    partial.write_text("\n".join(text) + "\n")
    os.replace(partial, out)
    print(f"manifest: {len(lines)} files, commit {commit[:12]} {state}, built {utc(built)}, in {out}")


if __name__ == "__main__":
    main()
