#!/usr/bin/env python3
# ==============================================================================
# strip_outputs.py -- turn named top outputs of a netlist into wires
# ==============================================================================
"""Copy a flat gate netlist, leaving the named output ports out of the port
list and declaring them as plain wires, so that their drivers stay."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip(text, args.top, args.port))


if __name__ == "__main__":
    main()
