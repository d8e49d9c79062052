#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_layers.py : inputs and summaries of the flow's static-drop estimate
# ----------------------------------------------------------------------------
#   power   instance powers of a sign-off run's drop analysis -> TSV
#   vsrc    feed points of a sources file -> the estimate's source file
#   summary worst drop by terminal layer and by memory, currents by layer
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

VOLTS = 0.7
POINT = 0.544   # side of a feed point on an M7 strap, um


def power(args):
    text = args.script.read_text()
    match = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.MULTILINE)
    if not match:
        sys.exit("ir_layers: ERROR: no instance power list in %s" % args.script)
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    if len(words) % 2 or not words:
        sys.exit("ir_layers: ERROR: odd or empty power list in %s" % args.script)
    rows = [(words[i].replace("\\", ""), float(words[i + 1])) for i in range(0, len(words), 2)]
    with args.out.open("w") as out:
        for name, watts in rows:
            out.write("%s\t%.6e\n" % (name, watts))
    print("ir_layers: %d instances, %.2f mW, to %s" % (len(rows), 1e3 * sum(w for _, w in rows), args.out))


def vsrc(args):
    rail, found = None, 0
    lines = []
    for line in args.sources.read_text().splitlines():
        head = re.match(r"^sources\.(\w+)\s*=", line)
        if head:
            rail = head.group(1)
            continue
        point = re.match(r'^\s*\["M7",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$', line)
        if point:
            if rail == args.net:
                lines.append("%s, %s, %.3f, %.3f" % (point.group(1), point.group(2), POINT,
                                                     VOLTS if args.net == "VDD" else 0.0))
                found += 1
        elif line.strip().startswith("[") and rail and not line.startswith("["):
            sys.exit("ir_layers: ERROR: unread line in %s: %s" % (args.sources, line))
    if not found:
        sys.exit("ir_layers: ERROR: no %s points in %s" % (args.net, args.sources))
    args.out.write_text("\n".join(lines) + "\n")
    print("ir_layers: %d %s points to %s" % (found, args.net, args.out))


def drop_of(net, volts):
    return VOLTS - volts if net == "VDD" else volts


def summary(args):
    worst = {}
    by_memory = {}
    with (args.folder / ("%s.voltage.csv" % args.net)).open() as stream:
        for row in csv.DictReader(stream):
            drop = drop_of(args.net, float(row["Voltage"]))
            name = row["Instance"]
            if name.endswith(".u_macro"):
                by_memory[name] = max(drop, by_memory.get(name, 0.0))
            layer = row["Layer"]
            if drop > worst.get(layer, (0.0, ""))[0]:
                worst[layer] = (drop, "%s (%s, %s)" % (name, row["X location"], row["Y location"]))
    if not worst:
        sys.exit("ir_layers: ERROR: no voltages read")
    top = max(d for d, _ in worst.values())
    print("%s worst drop %.1f mV = %.2f %%" % (args.net, 1e3 * top, 100 * top / VOLTS))
    for name, drop in sorted(by_memory.items(), key=lambda item: -item[1])[:args.memories]:
        print("  memory %-16s %.1f mV" % (name, 1e3 * drop))
    currents = defaultdict(lambda: [0, 0.0])
    with (args.folder / ("%s.current.csv" % args.net)).open() as stream:
        for row in csv.reader(stream):
            if row[0].startswith("Node0"):
                continue
            key = row[0] if row[0] == row[3] else "%s-%s" % (row[0], row[3])
            entry = currents[key]
            entry[0] += 1
            entry[1] = max(entry[1], float(row[6]))
    for key in sorted(currents):
        print("  %-7s %8d pieces, largest current %.3f mA" % (key, currents[key][0], 1e3 * currents[key][1]))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("power")
    p.add_argument("--script", type=Path, required=True)
    p.add_argument("--out", type=Path, required=True)
    p = sub.add_parser("vsrc")
    p.add_argument("--sources", type=Path, required=True)
    p.add_argument("--net", required=True, choices=["VDD", "VSS"])
    p.add_argument("--out", type=Path, required=True)
    p = sub.add_parser("summary")
    p.add_argument("--folder", type=Path, required=True)
    p.add_argument("--net", required=True, choices=["VDD", "VSS"])
    p.add_argument("--memories", type=int, default=4)
    args = parser.parse_args()
    {"power": power, "vsrc": vsrc, "summary": summary}[args.command](args)


if __name__ == "__main__":
    main()
