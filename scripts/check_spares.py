#!/usr/bin/env python3
# ============================================================================
# check_spares.py  Spare cell clusters of a layout
# ============================================================================

"""Check the spare cells of a DEF and list them with their locations.

Every instance named with the spare prefix must be placed, and each cluster
must hold the cells that the flow settings give, whether used or not; the
spare area must lie between 0.5% and 1.5% of the standard-cell area. A
spare with every pin on a spare net (name with the spare prefix) or open is
unused and must be intact: each input on its own cluster's tie-low net,
each output open, and no net shared with the rest of the design. A spare
with a pin on any other net is used by a metal change; each of its inputs
must be connected. With a list of the instances marked dont_touch in the
database, every unused spare must be on it and no used spare."""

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


def short(master):
    return master.split("_ASAP7")[0]


def print_tables(spares, used, clusters, left, recipe, tie, cluster_of):
    kinds = list(recipe) + [tie]
    by_kind = Counter(spares[name].master for name in used)
    print("     used by kind: " + (", ".join(f"{by_kind[kind]} {short(kind)}" for kind in kinds if by_kind[kind])
                                    or "none"))
    if used:
        print("     used spare                      cell        cluster")
        for name in sorted(used):
            print(f"     {name:<31} {short(spares[name].master):<11} {cluster_of(name)}")
    print("     left in each cluster for the next change")
    print("     cluster " + " ".join(f"{short(kind):>8}" for kind in kinds))
    for cluster in sorted(clusters):
        print(f"     {cluster:<7} " + " ".join(f"{left[cluster][kind]:>8}" for kind in kinds))
    print("     all     " + " ".join(f"{sum(left[cluster][kind] for cluster in clusters):>8}" for kind in kinds))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--list", help="write the spare instances and their locations here")
    parser.add_argument("--dont-touch", help="instances marked dont_touch in the database, one a line")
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

    # Nets of the spare pins
    pins_on_net = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_on_net[net].append((instance.replace("\\", ""), pin))
    connected = defaultdict(dict)
    for net, pins in pins_on_net.items():
        for instance, pin in pins:
            if instance in spares:
                connected[instance][pin] = net

    # Used: a pin on a net outside the spare nets
    used = {name for name in spares
            if any(not net.replace("\\", "").startswith(prefix) for net in connected[name].values())}

    def cluster_of(name):
        return name[len(prefix):].split("_", 1)[0]

    # Nets of unused spares: spare pins alone, driven by their cluster's tie-low cell
    for net, pins in pins_on_net.items():
        unused_pins = [pin for pin in pins if pin[0] in spares and pin[0] not in used]
        if not unused_pins:
            continue
        others = [pin for pin in pins if pin[0] not in spares]
        if others:
            faults.append(f"net {net} joins unused spare cells to {others[0][0]} {others[0][1]}")
        drivers = [pin for pin in pins if pin[0] in spares and spares[pin[0]].master == tie]
        if len(drivers) != 1:
            faults.append(f"net {net} has {len(drivers)} tie-low drivers")
            continue
        foreign = sorted({instance for instance, _ in unused_pins
                          if cluster_of(instance) != cluster_of(drivers[0][0])})
        if foreign:
            faults.append(f"net {net} of {drivers[0][0]} ties {foreign[0]} of another cluster")

    clusters = defaultdict(Counter)
    left = defaultdict(Counter)
    spare_area = 0.0
    for name, component in spares.items():
        macro = macros.get(component.master)
        if macro is None:
            faults.append(f"{name}: no LEF for {component.master}")
            continue
        spare_area += macro.width * macro.height
        if component.status not in ("PLACED", "FIXED", "FIRM"):
            faults.append(f"{name} is {component.status or 'unplaced'}")
        cluster = cluster_of(name)
        clusters[cluster][component.master] += 1
        if name not in used:
            left[cluster][component.master] += 1
        for pin, direction in macro.directions.items():
            if pin in ("VDD", "VSS"):
                continue
            net = connected[name].get(pin)
            if name in used:
                if direction == "INPUT" and net is None:
                    faults.append(f"used spare {name} {pin} is open")
                continue
            if direction == "INPUT" and net is None:
                faults.append(f"{name} {pin} is not tied")
            if direction == "OUTPUT" and component.master != tie and net is not None:
                faults.append(f"{name} {pin} drives net {net}")

    # Marks of the database
    marked = None
    if args.dont_touch:
        try:
            with open(args.dont_touch) as handle:
                marked = {line.strip().replace("\\", "") for line in handle
                          if line.strip() and not line.startswith("#")}
        except OSError as error:
            print(f"FAIL spares       {error}")
            return 1
        if not marked:
            faults.append(f"{args.dont_touch} names no instance")
        unmarked = sorted(name for name in spares if name not in used and name not in marked)
        still = sorted(name for name in used if name in marked)
        for name in unmarked[:10]:
            faults.append(f"unused spare {name} is not marked dont_touch")
        for name in still[:10]:
            faults.append(f"used spare {name} is still marked dont_touch")
        if len(unmarked) > 10 or len(still) > 10:
            faults.append(f"{len(unmarked)} unused spares unmarked, {len(still)} used spares marked in all")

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
    used_flops = sum(1 for name in used if spares[name].master.startswith("SDF"))
    summary = (f"{len(clusters)} clusters, {len(spares)} cells ({flops} scan flip-flops), "
               f"{spare_area:.1f} um2, {share:.2f}% of {cell_area:.0f} um2 of standard cells; "
               f"{len(used)} used ({used_flops} flip-flops), {len(spares) - len(used)} unused")
    if marked is not None:
        summary += f"; {len(marked)} instances marked dont_touch"
    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"# Spare cells of {os.path.basename(args.def_path)}, written by scripts/check_spares.py\n")
            handle.write("# instance  cell  x_um  y_um  orientation (lower left corner)"
                         f"{'  used (spares in use only)' if used else ''}\n")
            for name in sorted(spares):
                component = spares[name]
                handle.write(f"{name} {component.master} {component.x / design.units:.3f} "
                             f"{component.y / design.units:.3f} {component.orient}"
                             f"{' used' if name in used else ''}\n")
    if faults:
        print(f"FAIL spares       {summary}")
        for fault in faults[:20]:
            print(f"     {fault}")
    else:
        print(f"pass spares       {summary}")
    print_tables(spares, used, clusters, left, recipe, tie, cluster_of)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
