#!/usr/bin/env python3
# ==============================================================================
# drop_reset.py  Netlist copy with one flop that never resets
# ==============================================================================
"""Copy a netlist and feed the D pin of one flop from its own QN.

The flop then toggles from its power-up value whatever the reset does, so
it stays unknown in a four-state simulation, as a register without reset.
"""

import argparse
import re
import sys


def instance_block(lines, name):
    start = re.compile(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s*\(")
    for index, line in enumerate(lines):
        if start.match(line):
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return index, end
    sys.exit(f"drop_reset: instance {name} not found")


def pin(lines, block, name):
    for index in range(block[0], block[1] + 1):
        match = re.search(r"\." + name + r"\(([^()]*)\)", lines[index])
        if match:
            return index, match
    sys.exit(f"drop_reset: no {name} pin on the instance at line {block[0] + 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="flop instance, without the leading backslash")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()
    block = instance_block(lines, args.instance)
    _, output = pin(lines, block, "QN")
    index, data = pin(lines, block, "D")
    lines[index] = lines[index][:data.start(1)] + output.group(1) + lines[index][data.end(1):]
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"drop_reset: {args.instance} D {data.group(1).strip()} -> {output.group(1).strip()}")


if __name__ == "__main__":
    main()
