#!/usr/bin/env python3
# ==============================================================================
# break_chain.py  Netlist copy with one scan flop bypassed
# ==============================================================================
"""Copy a netlist and drive the SI of one chain flop from its predecessor's SI.

The flop at POSITION then loads the same bit as the one before it, so the
chain is one flop shorter and inverts once less than the chain file says.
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
    sys.exit(f"break_chain: instance {name} not found")


def scan_input(lines, block):
    for index in range(block[0], block[1] + 1):
        match = re.search(r"\.SI\(([^()]*)\)", lines[index])
        if match:
            return index, match
    sys.exit(f"break_chain: no SI pin on the instance at line {block[0] + 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=700)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = {}
    with open(args.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and int(fields[0]) == args.chain:
                members[int(fields[1])] = fields[2]
    if args.position < 1 or args.position not in members:
        sys.exit(f"break_chain: chain {args.chain} has no position {args.position} with a predecessor")

    with open(args.netlist) as handle:
        lines = handle.readlines()
    _, source = scan_input(lines, instance_block(lines, members[args.position - 1]))
    index, target = scan_input(lines, instance_block(lines, members[args.position]))
    lines[index] = lines[index][:target.start(1)] + source.group(1) + lines[index][target.end(1):]
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"break_chain: {members[args.position]} (chain {args.chain} position {args.position}) "
          f"SI {target.group(1).strip()} -> {source.group(1).strip()}")


if __name__ == "__main__":
    main()
