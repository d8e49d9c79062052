#!/usr/bin/env python3
# ============================================================================
# change_windows.py  Sign-off DRC windows that hold a layout change
# ============================================================================

"""Find the wiring that differs between two DEF files of the block (paths,
vias and patches of the nets whose routing text differs, and the cells
whose connections differ) and tell which of the sign-off DRC check's
windows (the window*.gds clips in its folder) hold it, by the windows'
extents: the
common extent of their shapes on the cut layers V1 to V6, since a clip keeps
the die's outline and whole wires."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

NET = re.compile(r"^\s*- (\S+)")
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)")


def net_routes(path):
    """Routing lines of every net, keyed by name, from the NETS section."""
    routes = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = NET.match(line)
            if match:
                name = match.group(1)
                routes[name] = set()
            stripped = line.strip().rstrip(";").strip()
            if name and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW")):
                routes[name].add(stripped.replace("+ ROUTED", "NEW", 1))
    if not routes:
        sys.exit(f"change_windows: no nets in {path}")
    return routes


def points(line):
    found = []
    last = (0, 0)
    for x, y in POINT.findall(line):
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        found.append(point)
        last = point
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the released layout")
    parser.add_argument("--changed", required=True, help="DEF of the change")
    parser.add_argument("--drc", type=Path, required=True, help="the sign-off DRC check's folder")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--extent-layers", type=int, nargs="+", default=[21, 25, 35, 45, 55, 65],
                        help="GDS layers whose shapes give a window's extent: the cut layers V1 to V6, whose "
                             "small shapes lie inside it, while wires cross its edges whole")
    parser.add_argument("--outline-layer", type=int, default=235)
    parser.add_argument("--cells", help="list of changed cells, a name first on a line, whose places are told too")
    args = parser.parse_args()

    windows = {}
    for clip in sorted(args.drc.glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        box = None
        for number in args.extent_layers:
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            extent = top.dbbox_per_layer(index)
            box = extent if box is None else box & extent
        if box is None or box.empty():
            # No cut shapes (over a macro): the common extent of every layer
            # but the die's outline
            for index in layout.layer_indexes():
                if layout.get_info(index).layer == args.outline_layer or top.dbbox_per_layer(index).empty():
                    continue
                extent = top.dbbox_per_layer(index)
                box = extent if box is None else box & extent
        if box is None or box.empty():
            sys.exit(f"change_windows: no extent found for {clip}")
        windows[clip.stem] = (box.left, box.bottom, box.right, box.top)
    if not windows:
        sys.exit(f"change_windows: no window*.gds in {args.drc}")

    base = net_routes(args.base)
    changed = net_routes(args.changed)
    spots = []
    for name, lines in changed.items():
        old = base.get(name, set())
        for line in lines ^ old:
            spots += [(name, x / args.units, y / args.units) for x, y in points(line)]
    if not spots:
        sys.exit("change_windows: the two layouts route every net alike")

    inside = {}
    for name, x, y in spots:
        for window, (left, bottom, right, top) in windows.items():
            if left <= x <= right and bottom <= y <= top:
                inside.setdefault(window, set()).add(name)
                break
        else:
            inside.setdefault(None, set()).add(name)
    nets = {name for name, _, _ in spots}
    judged = sum(1 for name, x, y in spots
                 if any(l <= x <= r and b <= y <= t for l, b, r, t in windows.values()))
    print(f"change_windows: {len(windows)} windows judged; {len(nets)} nets differ, "
          f"{judged} of their {len(spots)} changed path points lie in judged windows")
    for window in sorted(key for key in inside if key):
        left, bottom, right, top = windows[window]
        print(f"  {window} ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}): {len(inside[window])} nets")
    outside = inside.get(None, set())
    print(f"  outside every judged window: {len(outside)} nets")

    if args.cells:
        with open(args.cells) as handle:
            names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        places = {}
        component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        with open(args.changed) as handle:
            for line in handle:
                match = component.match(line)
                if match and match.group(1).replace("\\", "") in names:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / args.units, int(match.group(3)) / args.units)
        if len(places) != len(names):
            sys.exit(f"change_windows: {len(names) - len(places)} listed cells not placed in {args.changed}")
        judged_cells = [name for name, (x, y) in places.items()
                        if any(l <= x <= r and b <= y <= t for l, b, r, t in windows.values())]
        print(f"  changed cells in judged windows: {len(judged_cells)} of {len(names)}")
        for name in sorted(judged_cells):
            print(f"    {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
