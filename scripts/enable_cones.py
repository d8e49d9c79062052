#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# enable_cones.py : clock gates of a flat netlist and their enable cones
# ----------------------------------------------------------------------------
# For each clock gate (ICG cell): the net on its test enable, the flip-flops
# and macros that its gated clock reaches directly, and the cone of
# combinational cells in front of its functional enable (ENA), back to
# flip-flops, macros and ports: the cells in it and its depth in cells.
# Pin directions come from the cell LEFs. Writes a table and a summary.
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|ASYNC)")


def read_directions(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        raise ValueError("no output pin in the LEFs")
    return outputs


def read_netlist(path):
    cells, pins = {}, {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = match.group(2)
                    cells[current] = match.group(1)
                    pins[current] = {}
                continue
            if line.strip() == ");":
                current = None
                continue
            match = PIN.match(line)
            if not match:
                raise ValueError(f"unparsed pin line in {current}: {line.strip()}")
            pins[current][match.group(1)] = match.group(2).strip()
    if not cells:
        raise ValueError(f"{path}: no instance")
    return cells, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="table, one row a gate")
    args = parser.parse_args()
    try:
        outputs = read_directions(args.lefs)
        cells, pins = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"enable_cones: {error}", file=sys.stderr)
        return 1
    driver, loads = {}, defaultdict(list)
    for inst, cell in cells.items():
        if cell not in outputs:
            print(f"enable_cones: no LEF for cell {cell} of {inst}", file=sys.stderr)
            return 1
        for pin, net in pins[inst].items():
            if pin in outputs[cell]:
                driver[net] = inst
            else:
                loads[net].append((inst, pin))

    depth_of = {}

    def cone(net, seen):
        """Depth in combinational cells behind a net; collects the cells."""
        if net in depth_of:
            seen.update(depth_of[net][1])
            return depth_of[net][0]
        inst = driver.get(net)
        if inst is None or SEQUENTIAL.match(cells[inst]) or net.startswith("1'b"):
            depth_of[net] = (0, frozenset())
            return 0
        members = {inst}
        deepest = 0
        for pin, source in pins[inst].items():
            if pin in outputs[cells[inst]]:
                continue
            deepest = max(deepest, cone(source, members))
        depth_of[net] = (deepest + 1, frozenset(members))
        seen.update(members)
        return deepest + 1

    sys.setrecursionlimit(100000)
    rows = []
    for inst, cell in sorted(cells.items()):
        if not cell.startswith("ICG"):
            continue
        gated = pins[inst].get("GCLK")
        sinks = [i for i, p in loads.get(gated, []) if not cells[i].startswith("ICG")]
        flops = sum(1 for i in sinks if cells[i].startswith(("DFF", "SDF")))
        members = set()
        depth = cone(pins[inst]["ENA"], members)
        rows.append((inst.lstrip("\\"), pins[inst].get("SE", "-"), flops, len(sinks) - flops, depth, len(members)))
    if not rows:
        print("enable_cones: no clock gate in the netlist", file=sys.stderr)
        return 1
    # cells of the cones, and those whose output reaches nothing but a gate's
    # enable: a fault there shows at no flip-flop while the gates are open
    union = set()
    for inst, cell in cells.items():
        if cell.startswith("ICG"):
            cone(pins[inst]["ENA"], union)
    only = {}

    def enable_only(inst):
        if inst not in only:
            only[inst] = False
            result = True
            for pin, net in pins[inst].items():
                if pin not in outputs[cells[inst]]:
                    continue
                if not loads.get(net):
                    result = False
                for load, load_pin in loads.get(net, []):
                    if cells[load].startswith("ICG") and load_pin == "ENA":
                        continue
                    if load in union and enable_only(load):
                        continue
                    result = False
            only[inst] = result
        return only[inst]

    exclusive = sum(1 for inst in union if enable_only(inst))
    with open(args.out, "w") as handle:
        handle.write("gate\ttest_enable\tflip_flops\tother_sinks\tenable_depth\tenable_cells\n")
        for row in rows:
            handle.write("\t".join(str(v) for v in row) + "\n")
    enables = defaultdict(int)
    for row in rows:
        enables[row[1]] += 1
    depths = sorted(r[4] for r in rows)
    print(f"{len(rows)} clock gates; test enable: "
          + ", ".join(f"{net} {count}" for net, count in sorted(enables.items())))
    print(f"flip-flops behind them {sum(r[2] for r in rows)}, other sinks {sum(r[3] for r in rows)}")
    print(f"enable cone depth in cells: min {depths[0]}, median {depths[len(depths) // 2]}, max {depths[-1]}")
    print(f"combinational cells in the enable cones: {len(union)}; "
          f"of these, {exclusive} reach nothing but clock gate enables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
