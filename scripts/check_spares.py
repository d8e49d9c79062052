#!/usr/bin/env python3
# ============================================================================
# check_spares.py  Spare cell clusters of a layout
# ============================================================================

"""Check the spare cells of a DEF and list them with their locations.

Every instance named with the spare prefix must be placed, have each input
on its cluster's tie-low net and each output open, and share no net with
the rest of the design, which keeps it off the scan chains and the clock
tree. Each cluster must hold the cells that the flow settings give, and
the spare area must lie between 0.5% and 1.5% of the standard-cell area."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import LayoutError, read_def, read_lef_macros, read_settings, setting  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cluster_recipe(settings_path):
    """The spare_cells list of the settings file, master to count."""
    with open(settings_path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+spare_cells\s*\{(.*?)\}", text, re.M | re.S)
    if not match:
        raise LayoutError("the flow settings lack 'spare_cells'")
    words = match.group(1).split()
    if len(words) % 2:
        raise LayoutError("spare_cells is not a list of master and count pairs")
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--list", help="write the spare instances and their locations here")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        prefix = setting(settings, "spare_prefix")
        tie = setting(settings, "spare_tie")
        recipe = cluster_recipe(args.settings)
        macros = read_lef_macros(args.lefs)
        design = read_def(args.def_path)
    except (LayoutError, OSError) as error:
        print(f"FAIL spares       {error}")
        return 1

    faults = []
    spares = {name: component for name, component in design.components.items() if name.startswith(prefix)}
    if not spares:
        print(f"FAIL spares       no instance named {prefix}* in {args.def_path}")
        return 1

    # Nets of the spare pins: each holds spare pins alone, one tie-low output
    pins_on_net = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_on_net[net].append((instance.replace("\\", ""), pin))
    connected = defaultdict(dict)
    for net, pins in pins_on_net.items():
        touched = [pin for pin in pins if pin[0] in spares]
        if not touched:
            continue
        others = [pin for pin in pins if pin[0] not in spares]
        if others:
            faults.append(f"net {net} joins spare cells to {others[0][0]} {others[0][1]}")
        drivers = [pin for pin in touched if spares[pin[0]].master == tie]
        if len(drivers) != 1:
            faults.append(f"net {net} has {len(drivers)} tie-low drivers")
        for instance, pin in touched:
            connected[instance][pin] = net

    clusters = defaultdict(Counter)
    spare_area = 0.0
    for name, component in spares.items():
        macro = macros.get(component.master)
        if macro is None:
            faults.append(f"{name}: no LEF for {component.master}")
            continue
        spare_area += macro.width * macro.height
        if component.status not in ("PLACED", "FIXED", "FIRM"):
            faults.append(f"{name} is {component.status or 'unplaced'}")
        cluster = name[len(prefix):].split("_", 1)[0]
        clusters[cluster][component.master] += 1
        for pin, direction in macro.directions.items():
            if pin in ("VDD", "VSS"):
                continue
            net = connected[name].get(pin)
            if direction == "INPUT" and net is None:
                faults.append(f"{name} {pin} is not tied")
            if direction == "OUTPUT" and component.master != tie and net is not None:
                faults.append(f"{name} {pin} drives net {net}")

    expected = Counter(recipe)
    expected[tie] += 1
    for cluster, content in sorted(clusters.items()):
        if content != expected:
            faults.append(f"cluster {cluster} holds {dict(content)}, planned {dict(expected)}")

    cell_area = 0.0
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None or macro.kind.startswith("BLOCK") or PHYSICAL.match(component.master):
            continue
        cell_area += macro.width * macro.height
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if not 0.5 <= share <= 1.5:
        faults.append(f"spare area {spare_area:.1f} um2 is {share:.2f}% of the standard-cell area")

    flops = sum(1 for component in spares.values() if component.master.startswith("SDF"))
    summary = (f"{len(clusters)} clusters, {len(spares)} cells ({flops} scan flip-flops), "
               f"{spare_area:.1f} um2, {share:.2f}% of {cell_area:.0f} um2 of standard cells")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"# Spare cells of {os.path.basename(args.def_path)}, written by scripts/check_spares.py\n")
            handle.write("# instance  cell  x_um  y_um  orientation (lower left corner)\n")
            for name in sorted(spares):
                component = spares[name]
                handle.write(f"{name} {component.master} {component.x / design.units:.3f} "
                             f"{component.y / design.units:.3f} {component.orient}\n")
    if faults:
        print(f"FAIL spares       {summary}")
        for fault in faults[:20]:
            print(f"     {fault}")
        return 1
    print(f"pass spares       {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
