#!/usr/bin/env python3
# ============================================================================
# check_frozen.py  Released floorplan against a new layout
# ============================================================================

"""Compare a layout's outline, pins, pin order, macros, power grid and feed
points with a snapshot of the released layout.

With --write the snapshot of the DEF is written; with --compare it is read
and every difference is a fault: a pin or macro moved, turned, added or
removed, another outline, a pin order changed on an edge, a grid shape
changed on any layer, or other feed points."""

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import LayoutError, open_text, read_def  # noqa: E402


def special_shapes(path):
    """Digest and count of each supply net's shapes by layer, from SPECIALNETS."""
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(r"^SPECIALNETS\b[^;]*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path} has no SPECIALNETS section")
    shapes = defaultdict(list)
    for statement in re.split(r";\s*(?=-|\Z)", match.group(1)):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        for segment in re.split(r"\b(?=ROUTED|NEW|FIXED|COVER|SHIELD)\b", statement)[1:]:
            words = segment.split()
            if len(words) < 3 or words[0] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                continue
            layer = words[1]
            shapes[(head.group(1), layer)].append(" ".join(words[1:]))
    if not shapes:
        raise LayoutError(f"{path} has no supply shapes")
    digests = {}
    for key, items in shapes.items():
        digest = hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()[:16]
        digests[key] = (len(items), digest)
    return digests


def feed_points(path):
    with open(path) as handle:
        points = [line.strip() for line in handle if line.strip().startswith("[\"")]
    if not points:
        raise LayoutError(f"{path} lists no feed point")
    return len(points), hashlib.sha256("\n".join(points).encode()).hexdigest()[:16]


def snapshot(def_path, sources_path):
    design = read_def(def_path)
    lines = [f"die {' '.join(str(value) for value in design.die)}"]
    for name in sorted(design.pins):
        pin = design.pins[name]
        lines.append(f"pin {name} {pin.layer} {pin.x} {pin.y} {pin.orient} {' '.join(str(v) for v in pin.rect)}")
    for name in sorted(design.components):
        component = design.components[name]
        if component.master.startswith("fakeram"):
            lines.append(f"macro {name} {component.master} {component.x} {component.y} {component.orient}")
    for (net, layer), (count, digest) in sorted(special_shapes(def_path).items()):
        lines.append(f"grid {net} {layer} {count} {digest}")
    count, digest = feed_points(sources_path)
    lines.append(f"feed {count} {digest}")
    return lines


def pin_order(lines):
    """Pins of each edge in order along it, from the pin lines of a snapshot."""
    die = [int(value) for value in lines[0].split()[1:]]
    edges = defaultdict(list)
    for line in lines:
        words = line.split()
        if words[0] != "pin":
            continue
        x, y = int(words[3]), int(words[4])
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, words[1]))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sources", required=True, help="feed points written for this DEF")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", help="write the snapshot of the DEF here")
    group.add_argument("--compare", help="released snapshot to compare with")
    parser.add_argument("--source-name", default="", help="name of the released layout, for the header")
    args = parser.parse_args()

    try:
        current = snapshot(args.def_path, args.sources)
    except (LayoutError, OSError) as error:
        print(f"FAIL frozen       {error}")
        return 1
    if args.write:
        with open(args.write, "w") as handle:
            handle.write(f"# Floorplan of {args.source_name or args.def_path}, written by scripts/check_frozen.py\n")
            handle.write("\n".join(current) + "\n")
        print(f"frozen: {len(current)} lines written to {args.write}")
        return 0

    try:
        with open(args.compare) as handle:
            released = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"FAIL frozen       {error}")
        return 1
    faults = []
    old = {" ".join(line.split()[:2]): line for line in released}
    new = {" ".join(line.split()[:2]): line for line in current}
    for key in sorted(set(old) | set(new)):
        if key not in new:
            faults.append(f"{key} is gone (released: {old[key]})")
        elif key not in old:
            faults.append(f"{key} is new: {new[key]}")
        elif old[key] != new[key]:
            faults.append(f"{key} changed: released '{old[key]}', now '{new[key]}'")
    if pin_order(released) != pin_order(current):
        faults.append("the pin order along an edge changed")
    counts = defaultdict(int)
    for line in released:
        counts[line.split()[0]] += 1
    summary = (f"{counts['pin']} pins, {counts['macro']} macros, {counts['grid']} grid layers of nets, "
               f"feed points and outline against {args.compare}")
    if faults:
        print(f"FAIL frozen       {len(faults)} differences; {summary}")
        for fault in faults[:20]:
            print(f"     {fault}")
        return 1
    print(f"pass frozen       {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
