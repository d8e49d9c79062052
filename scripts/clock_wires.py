#!/usr/bin/env python3
# ============================================================================
# clock_wires.py  Clock net capacitance, coupling and current
# ============================================================================

"""Figures that decide a routing rule for the clock nets of a routed layout.

For every net that the DEF marks USE CLOCK: its wire capacitance and the
coupling part of it (SPEF), its pin capacitance (Liberty of the sinks), the
layers and widths of its wires, and the mean current that charging it takes
at the clock frequency, I = C V f, with the current density over the
narrowest wire width it uses."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import LayoutError, read_def  # noqa: E402


def fail(message):
    sys.exit(f"clock_wires: FAIL, {message}")


def clock_nets(def_path):
    names = set()
    opener = gzip.open if def_path.endswith(".gz") else open
    in_nets = False
    current = None
    with opener(def_path, "rt") as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            head = re.match(r"\s*-\s+(\S+)", line)
            if head:
                current = head.group(1)
            if current and "+ USE CLOCK" in line:
                names.add(current)
    if not names:
        fail(f"{def_path} has no net marked USE CLOCK")
    return names


def net_layers(def_path, wanted):
    """Routing layers of each wanted net's wires, in one pass over NETS."""
    layers = defaultdict(set)
    in_nets = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            head = re.match(r"\s*-\s+(\S+)", line)
            if head:
                current = head.group(1) if head.group(1) in wanted else None
            if current:
                layers[current].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", line))
    return layers


def spef_caps(path, wanted):
    """Total and coupling wire capacitance (pF) of the wanted nets."""
    names = {}
    caps = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                net = name if name in wanted else None
                if net:
                    caps[net] = [float(total), 0.0]
                continue
            if net is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                section = None
                if line.startswith("*END"):
                    net = None
                continue
            if section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    caps[net][1] += float(fields[3])
    missing = wanted - set(caps)
    if missing:
        fail(f"{len(missing)} clock nets have no parasitics in {path}, first {sorted(missing)[0]}")
    return caps


def pin_caps(liberty_glob, masters):
    """Input pin capacitance (fF) of each wanted master, from Liberty."""
    caps = {}
    files = sorted(glob.glob(liberty_glob))
    if not files:
        fail(f"no Liberty file matches {liberty_glob}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
                if match and pin:
                    caps[(cell, pin)] = float(match.group(1))
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="extraction at the corner of the current figure")
    parser.add_argument("--liberty", required=True, help="glob of the same corner's Liberty files")
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--frequency-ghz", type=float, required=True)
    parser.add_argument("--widths", required=True, help="layer=um,... minimum wire widths")
    args = parser.parse_args()

    widths = {item.split("=")[0]: float(item.split("=")[1]) for item in args.widths.split(",")}
    try:
        design = read_def(args.def_path)
    except (LayoutError, OSError) as error:
        fail(str(error))
    names = clock_nets(args.def_path)
    caps = spef_caps(args.spef, names)
    masters = {design.components[inst.replace("\\", "")].master
               for name in names for inst, _ in design.nets.get(name, [])
               if inst != "PIN" and inst.replace("\\", "") in design.components}
    liberty = pin_caps(args.liberty, masters)

    total_wire = total_coupling = 0.0
    rows = []
    layers_used = defaultdict(int)
    for name in names:
        wire, coupling = caps[name]
        pins = 0.0
        for inst, pin in design.nets.get(name, []):
            inst = inst.replace("\\", "")
            if inst == "PIN" or inst not in design.components:
                continue
            pins += liberty.get((design.components[inst].master, pin), 0.0)
        total_wire += wire
        total_coupling += coupling
        load = wire * 1e3 + pins
        current_ua = load * 1e-15 * args.voltage * args.frequency_ghz * 1e9 * 1e6
        rows.append((current_ua, name, wire * 1e3, coupling * 1e3, pins))
    for name, layers in net_layers(args.def_path, names).items():
        for layer in layers:
            layers_used[layer] += 1
    narrow = min(widths[layer] for layer in layers_used if layer in widths)
    rows.sort(reverse=True)
    print(f"clock nets {len(names)}, wire {total_wire * 1e3:.1f} fF, coupling {total_coupling * 1e3:.1f} fF "
          f"({100 * total_coupling / total_wire:.1f}% of the wire capacitance)")
    print(f"layers used by clock wires (nets): {dict(sorted(layers_used.items()))}, narrowest {narrow} um")
    print(f"mean charging current at {args.voltage} V and {args.frequency_ghz} GHz, largest nets:")
    for current, name, wire, coupling, pins in rows[:8]:
        print(f"  {name:<40} {current:7.1f} uA  {current / 1e3 / narrow:5.2f} mA/um  "
              f"wire {wire:6.1f} fF (coupling {100 * coupling / wire if wire else 0:4.1f}%)  pins {pins:6.1f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
