#!/usr/bin/env python3
# ==============================================================================
# strip_outputs.py -- turn named top outputs of a netlist into wires
# ==============================================================================
"""Copy a flat gate netlist, leaving the named output ports out of the port
list and declaring them as plain wires, so that their drivers stay. Cells
whose instance name has a given prefix (the spare cells, inputs tied and
outputs open) are left out of the copy and counted."""

import argparse
import re
import sys


def strip(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_outputs: module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    missing = set(names) - set(ports)
    if missing:
        sys.exit(f"strip_outputs: {top} has no port {', '.join(sorted(missing))}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if not count:
            sys.exit(f"strip_outputs: no output declaration for {name}")
    return text


def drop_instances(text, prefix):
    statement = re.compile(r"^\s*\w+\s+\\?" + re.escape(prefix) + r"\S*\s*\(.*?\);[ \t]*\n", re.M | re.S)
    text, count = statement.subn("", text)
    if count == 0:
        sys.exit(f"strip_outputs: no instance named {prefix}* in the netlist")
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--drop-prefix", help="leave out the instances with this name prefix")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    text = strip(text, args.top, args.port)
    if args.drop_prefix:
        text, count = drop_instances(text, args.drop_prefix)
        print(f"strip_outputs: {count} instances named {args.drop_prefix}* left out")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
