#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_tree_stats.py : clock tree of a placed DEF, by root and by clock gate
# ----------------------------------------------------------------------------
# Walks each clock port's tree through buffers and clock gates, and writes
# one row for the port and one for each gate: buffers and levels of the tree
# under it, its sinks (flip-flops, latches, macros), the half-perimeter of
# the sinks' box and the gate's distance to their centre. With --compare, the
# rows of a second DEF are set beside the first, gate by gate.
import argparse
import re
import sys
from collections import defaultdict

from layout_data import LayoutError, open_text

BUFFER = re.compile(r"^(BUF|HB\d)")
GATE = re.compile(r"^ICG")
SINK_PINS = {"CLK", "clk"}


def read_def(path):
    cells, places, nets = {}, {}, {}
    section, units = None, None
    with open_text(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[-1])
            continue
        while words and words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "END"):
            section = None if words[0] == "END" else words[0]
            words = words[2:]
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, cell = words[1], words[2]
            cells[name] = cell
            if "(" in words:
                at = words.index("(")
                places[name] = (float(words[at + 1]), float(words[at + 2]))
        elif section == "NETS":
            name = words[1]
            pins, at = [], 2
            while at < len(words) and words[at] == "(":
                pins.append((words[at + 1], words[at + 2]))
                at += 4
            nets[name] = pins
    if units is None or not cells or not nets:
        raise LayoutError(f"{path}: no UNITS, COMPONENTS or NETS")
    places = {name: (x / units, y / units) for name, (x, y) in places.items()}
    return cells, places, nets


def unescape(name):
    return name.replace("\\", "")


class Tree:
    def __init__(self, path, roots):
        self.cells, self.places, nets = read_def(path)
        # the net that each instance input pin sits on, and each driver's net
        self.loads = {}
        self.driven = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if pin in roots:
                        self.driven[("PIN", pin)] = net
                    continue
                cell = self.cells.get(inst)
                if cell is None:
                    raise LayoutError(f"{path}: net {net} names unknown instance {inst}")
                if (BUFFER.match(cell) and pin == "Y") or (GATE.match(cell) and pin == "GCLK"):
                    self.driven[(inst, pin)] = net
            self.loads[net] = pins
        self.roots = roots

    def walk(self, net, depth=0):
        """Buffers, deepest buffer level, sinks and gates below a net."""
        buffers, levels, sinks, gates = 0, depth, [], []
        for inst, pin in self.loads[net]:
            if inst == "PIN":
                continue
            cell = self.cells[inst]
            if BUFFER.match(cell) and pin == "A":
                below = self.driven.get((inst, "Y"))
                if below is None:
                    continue
                b, lv, s, g = self.walk(below, depth + 1)
                buffers += 1 + b
                levels = max(levels, lv)
                sinks += s
                gates += g
            elif GATE.match(cell) and pin == "CLK":
                gates.append(inst)
            elif pin in SINK_PINS:
                sinks.append(inst)
        return buffers, levels, sinks, gates

    def rows(self):
        result = {}
        queue = [(f"port {root}", ("PIN", root)) for root in self.roots]
        while queue:
            name, driver = queue.pop(0)
            net = self.driven.get(driver)
            if net is None:
                raise LayoutError(f"no clock net on {driver}")
            buffers, levels, sinks, gates = self.walk(net)
            xs = [self.places[s][0] for s in sinks if s in self.places]
            ys = [self.places[s][1] for s in sinks if s in self.places]
            spread = (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0.0
            if xs and driver[0] != "PIN" and driver[0] in self.places:
                gx, gy = self.places[driver[0]]
                distance = abs(gx - sum(xs) / len(xs)) + abs(gy - sum(ys) / len(ys))
            else:
                distance = 0.0
            result[name] = dict(buffers=buffers, levels=levels, sinks=len(sinks),
                                gates=len(gates), spread=spread, distance=distance)
            queue += [(f"gate {unescape(g)}", (g, "GCLK")) for g in gates]
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--compare", help="second DEF, set beside the first")
    parser.add_argument("--roots", nargs="+", default=["core_clk", "axil_clk"])
    parser.add_argument("--out", help="table to write (default: standard output)")
    args = parser.parse_args()
    try:
        first = Tree(args.def_path, args.roots).rows()
        second = Tree(args.compare, args.roots).rows() if args.compare else None
    except (LayoutError, KeyError, ValueError, IndexError) as error:
        print(f"clock_tree_stats: {error}", file=sys.stderr)
        return 1
    if not first:
        print("clock_tree_stats: no clock tree found", file=sys.stderr)
        return 1
    fields = ["buffers", "levels", "sinks", "gates", "spread", "distance"]
    lines = []
    head = "\t".join(["tree"] + fields + ([f"{f}_2" for f in fields] if second else []))
    lines.append(head)
    total = defaultdict(float)
    names = sorted(set(first) | set(second or {}))
    for name in names:
        row = [name]
        for table, tag in ((first, ""), (second, "_2")):
            if table is None:
                continue
            values = table.get(name)
            if values is None:
                row += ["-"] * len(fields)
                continue
            row += [f"{values[f]:.1f}" if isinstance(values[f], float) else str(values[f]) for f in fields]
            total["buffers" + tag] += values["buffers"]
            total["sinks" + tag] += values["sinks"]
        lines.append("\t".join(row))
    lines.append("# total buffers %d, sinks %d" % (total["buffers"], total["sinks"])
                 + (", second DEF: buffers %d, sinks %d" % (total["buffers_2"], total["sinks_2"]) if second else ""))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
