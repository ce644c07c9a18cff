#!/usr/bin/env python3
"""Write the long-life slow corner (SS_eol) of the ASAP7 cell libraries.

Every cell_rise and cell_fall table of the kit's SS Liberty is scaled by the
end-of-life factor, the library is renamed to the SS_eol corner, and the
transition limits are lowered to the data limit.  The clock layer rule and
a make include listing the libraries of every corner are written beside
them.  Nothing is rewritten while the inputs keep their content.
"""

import argparse
import gzip
import hashlib
import json
import multiprocessing
import os
import re
import sys
from pathlib import Path

EOL_DELAY_FACTOR = 1.05
MAX_TRANSITION_PS = 100.0
CLOCK_LAYERS = ("M6", "M7")
SIGNAL_LAYERS = ("M2", "M7")

FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28")
CORNER = "SS_eol"

LIBRARY_LINE = re.compile(r"^(\s*library\s*\(\s*)([^)\s]+)(\s*\).*)$")
DEFAULT_LIMIT_LINE = re.compile(r"^(\s*default_max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$")
PIN_LIMIT_LINE = re.compile(r"^(\s*max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$")
DELAY_GROUP_LINE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
VALUES_LINE = re.compile(r"^\s*values\s*\(")
QUOTED = re.compile(r'"([^"]*)"')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def kit_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


def kit_library(group, flavour, corner):
    stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{GROUPS[group]}"
    matches = [path for path in (kit_dir() / f"{stem}.lib.gz", kit_dir() / f"{stem}.lib") if path.is_file()]
    if len(matches) != 1:
        raise SystemExit(f"expected one library {stem} in {kit_dir()}, found {len(matches)}")
    return matches[0]


def eol_name(group, flavour):
    return f"asap7sc7p5t_{group}_{flavour}_{CORNER}"


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def format_number(value):
    text = f"{value:.10g}"
    return text


def scale_quoted(line, factor):
    def scale_string(match):
        scaled = NUMBER.sub(lambda number: format_number(float(number.group(0)) * factor), match.group(1))
        return f'"{scaled}"'

    return QUOTED.sub(scale_string, line)


def lowered_limit(match):
    limit = min(float(match.group(2)), MAX_TRANSITION_PS)
    return f"{match.group(1)}{format_number(limit)}{match.group(3)}"


def brace_change(line):
    outside = QUOTED.sub("", line)
    return outside.count("{") - outside.count("}")


def convert(source, target, library_name):
    depth = 0
    delay_depth = None
    in_values = False
    tables = 0
    with open_text(source) as reader, open(target, "w") as writer:
        for line in reader:
            text = line.rstrip("\n")
            if delay_depth is None and DELAY_GROUP_LINE.match(text):
                delay_depth = depth
                tables += 1
            if delay_depth is not None and VALUES_LINE.match(text):
                in_values = True
            if in_values:
                text = scale_quoted(text, EOL_DELAY_FACTOR)
                if ");" in text:
                    in_values = False
            elif LIBRARY_LINE.match(text):
                text = LIBRARY_LINE.sub(lambda match: f"{match.group(1)}{library_name}{match.group(3)}", text)
            elif DEFAULT_LIMIT_LINE.match(text):
                text = DEFAULT_LIMIT_LINE.sub(lowered_limit, text)
            elif PIN_LIMIT_LINE.match(text):
                text = PIN_LIMIT_LINE.sub(lowered_limit, text)
            depth += brace_change(text)
            if delay_depth is not None and depth <= delay_depth:
                delay_depth = None
            writer.write(text + "\n")
    if tables == 0:
        raise SystemExit(f"{source}: no cell_rise or cell_fall table")
    return tables


def convert_job(job):
    source, target, library_name = job
    temporary = Path(str(target) + ".part")
    tables = convert(Path(source), temporary, library_name)
    temporary.replace(target)
    return target, tables


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_hash(jobs):
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    for source, target, library_name in jobs:
        digest.update(f"{Path(target).name} {library_name} {file_hash(source)}\n".encode())
    for path in corner_libraries("TT") + corner_libraries("FF") + macro_libraries():
        digest.update(f"{path}\n".encode())
    return digest.hexdigest()


def corner_libraries(corner):
    return [str(kit_library(group, flavour, corner)) for flavour in FLAVOURS for group in GROUPS]


def macro_libraries():
    paths = [kit_dir() / f"{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise SystemExit(f"missing macro library: {' '.join(missing)}")
    return [str(path) for path in paths]


def make_list(name, paths):
    return f"{name} := \\\n" + " \\\n".join(f"  {path}" for path in paths) + "\n"


def write_libs_mk(out, eol_paths):
    text = (
        "# written by tech/make_eol_kit.py\n"
        + make_list("SS_EOL_LIBS", eol_paths)
        + make_list("TT_LIBS", corner_libraries("TT"))
        + make_list("FF_LIBS", corner_libraries("FF"))
        + make_list("SRAM_LIBS", macro_libraries())
        + f"EOL_CORNER := {CORNER}\n"
        + f"EOL_DELAY_FACTOR := {EOL_DELAY_FACTOR}\n"
        + f"CLOCK_LAYERS_TCL := {out / 'clock_layers.tcl'}\n"
    )
    (out / "libs.mk").write_text(text)


def write_clock_layers(out):
    bottom, top = CLOCK_LAYERS
    text = (
        "# written by tech/make_eol_kit.py\n"
        "# clock nets that reach no register or macro clock pin take the clock range\n"
        f"set signal_bottom [expr {{[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : \"{SIGNAL_LAYERS[0]}\"}}]\n"
        f"set_routing_layers -signal $signal_bottom-{SIGNAL_LAYERS[1]} -clock {bottom}-{top}\n"
        "puts \"clock layers: above the leaf level on "
        f"{bottom}-{top}\"\n"
    )
    (out / "clock_layers.tcl").write_text(text)


def outputs_intact(out, manifest):
    for name, digest in manifest.get("outputs", {}).items():
        path = out / name
        if not path.is_file() or file_hash(path) != digest:
            return False
    return bool(manifest.get("outputs"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "8")))
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    (out / "lib").mkdir(parents=True, exist_ok=True)
    jobs = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            name = eol_name(group, flavour)
            jobs.append((str(kit_library(group, flavour, "SS")), str(out / "lib" / f"{name}.lib"), name))

    manifest_path = out / "manifest.json"
    wanted = input_hash(jobs)
    if manifest_path.is_file():
        manifest = json.loads(manifest_path.read_text())
        if manifest.get("inputs") == wanted and outputs_intact(out, manifest):
            print(f"{out}: up to date")
            return 0
        manifest_path.unlink()

    threads = max(1, min(args.threads, 8, len(jobs)))
    with multiprocessing.Pool(threads) as pool:
        for target, tables in pool.imap_unordered(convert_job, jobs):
            print(f"{target}: {tables} delay tables scaled by {EOL_DELAY_FACTOR}")

    eol_paths = [target for _, target, _ in jobs]
    write_clock_layers(out)
    write_libs_mk(out, eol_paths)

    names = [f"lib/{Path(path).name}" for path in eol_paths] + ["clock_layers.tcl", "libs.mk"]
    manifest = {
        "inputs": wanted,
        "sources": {f"lib/{Path(target).name}": source for source, target, _ in jobs},
        "outputs": {name: file_hash(out / name) for name in names},
    }
    manifest_path.write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
