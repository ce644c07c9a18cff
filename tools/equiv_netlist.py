#!/usr/bin/env python3
import argparse
import re
import sys


def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    for port in ports:
        if names.count(port) != 1:
            sys.exit(f"port {port} is not in the header of {top}")
        names.remove(port)

        # the declaration keeps its range and becomes a wire
        declaration = re.compile(
            r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"{count} output declarations of {port} in {top}")

    return text[:header.start(1)] + ", ".join(names) + text[header.end(1):header.end()] + body + text[end:]


# Tap cells come without a single pin, and the check refuses cells that it would have to drop.
def drop_unconnected(text):
    pattern = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\n", re.M)
    text, count = pattern.subn("", text)
    return text, count


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist for the equivalence check.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-unconnected", action="store_true")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = strip_ports(text, args.top, args.remove_port)
    if args.drop_unconnected:
        text, count = drop_unconnected(text)
        print(f"{args.output}: {count} instances without pins dropped")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
