#!/usr/bin/env python3
# ==============================================================================
# strip_outputs.py -- turn named top outputs of a netlist into wires
# ==============================================================================
"""Copy a flat gate netlist, leaving the named output ports out of the port
list and declaring them as plain wires, so that their drivers stay. Spare
cells (instance name with a given prefix) that are unused, every pin on a
spare net or open, are left out of the copy; spare cells in use are kept.
Both are counted."""

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.M | re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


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


def net_name(expression):
    return re.sub(r"\s+", "", expression).lstrip("\\")


def drop_unused_spares(text, prefix):
    """Leave out the spare instances whose every pin is on a spare net or open."""
    dropped = []
    used = 0
    kept_nets = {}
    for statement in STATEMENT.finditer(text):
        master, instance = statement.group(1), statement.group(2).lstrip("\\")
        if master in KEYWORDS:
            continue
        nets = [net_name(match.group(2)) for match in CONNECTION.finditer(statement.group(3))]
        if instance.startswith(prefix) and all(not net or net.startswith(prefix) for net in nets):
            dropped.append((statement.span(), instance, nets))
            continue
        used += instance.startswith(prefix)
        for net in nets:
            kept_nets.setdefault(net, instance)
    if not dropped:
        sys.exit(f"strip_outputs: no unused instance named {prefix}* in the netlist")

    # A kept cell or an assignment on a net of a dropped spare would lose that net's tie
    for assignment in ASSIGN.finditer(text):
        for name in IDENTIFIER.findall(assignment.group(1)):
            kept_nets.setdefault(net_name(name), "an assign statement")
    shared = {}
    for _, instance, nets in dropped:
        for net in nets:
            if net in kept_nets:
                shared.setdefault(net, set()).add(instance)
    if shared:
        for net in sorted(shared)[:20]:
            print(f"strip_outputs: ERROR: net {net} is on {len(shared[net])} unused spares, which are left out, "
                  f"and on {kept_nets[net]}, which is kept")
        sys.exit(f"strip_outputs: {len(shared)} nets of unused spare cells reach kept cells; "
                 "leaving the spares out would leave them undriven")

    pieces = []
    position = 0
    for (start, end), _, _ in dropped:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces), len(dropped), used


def rename_instances(text, path):
    """Give instances the names of a file of 'instance new-name' lines. Only
    the names change: cells and connections stay as they are."""
    count = 0
    with open(path) as names:
        for line in names:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                sys.exit(f"strip_outputs: {path}: line '{line.strip()}' is not 'instance new-name'")
            old, new = words
            declaration = re.compile(r"^(\s*\w+\s+)\\?" + re.escape(old) + r"(\s*\()", re.M)
            text, found = declaration.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text, count=1)
            if not found:
                sys.exit(f"strip_outputs: {path}: no instance {old} in the netlist")
            count += 1
    print(f"strip_outputs: {count} instances renamed from {path}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--drop-prefix", help="leave out the unused instances with this name prefix")
    parser.add_argument("--rename", help="file of 'instance new-name' lines, names that guide the equivalence search")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    text = strip(text, args.top, args.port)
    if args.drop_prefix:
        text, dropped, used = drop_unused_spares(text, args.drop_prefix)
        print(f"strip_outputs: {dropped} unused instances named {args.drop_prefix}* left out, {used} in use kept")
    if args.rename:
        text = rename_instances(text, args.rename)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
