#!/usr/bin/env python3
# ============================================================================
# spare_picture.py  Picture of the spare cells that a change uses
# ============================================================================

"""Draw the die, the macros and the cells of a DEF, the unused spare cells
as small marks and the used ones, from a list of the change's spares, as
large marks (fill and taps left out)."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def read_def(path):
    units = None
    die = None
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[name] = (master, int(x), int(y))
    if units is None or die is None or not components:
        raise SystemExit(f"{path}: no units, die area or placed components")
    return units, die, components


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"]:
                    sizes[name] = (float(fields[1]), float(fields[3]))
                    name = None
    if not sizes:
        raise SystemExit(f"no macro size in {paths}")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="changed_def", required=True)
    parser.add_argument("--used", required=True, help="list of the used spares, one name first on a line")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--pixels", type=int, default=400)
    args = parser.parse_args()

    units, die, changed = read_def(args.changed_def)
    with open(args.used) as handle:
        added = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    missing = [name for name in added if name not in changed]
    if not added or missing:
        raise SystemExit(f"no used spare listed, or not in the DEF: {missing[:3]}")
    spares = [name for name in changed if name.startswith(args.prefix) and name not in added]

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "cells", "macros", "spares", "added"))}
    left, bottom, right, top_edge = die
    frame = int(0.8 * units)
    for box in ((left, bottom, right, bottom + frame), (left, top_edge - frame, right, top_edge),
                (left, bottom, left + frame, top_edge), (right - frame, bottom, right, top_edge)):
        top.shapes(layers["die"]).insert(kdb.Box(*box))

    # Released cells as dots, macros at their size, added cells enlarged
    cell_size = int(0.6 * units)
    macro_size = {name: (int(width * units), int(height * units))
                  for name, (width, height) in read_macro_sizes(args.lefs).items()}
    for name, (master, x, y) in changed.items():
        if master.startswith(PHYSICAL):
            continue
        if master in macro_size:
            width, height = macro_size[master]
            top.shapes(layers["macros"]).insert(kdb.Box(x, y, x + width, y + height))
        elif name not in added and not name.startswith(args.prefix):
            top.shapes(layers["cells"]).insert(kdb.Box(x, y, x + cell_size, y + cell_size))
    spare_mark = int(0.8 * units)
    for name in spares:
        _, x, y = changed[name]
        top.shapes(layers["spares"]).insert(kdb.Box(x - spare_mark, y - spare_mark, x + spare_mark, y + spare_mark))
    mark = int(1.8 * units)
    for name in added:
        _, x, y = changed[name]
        top.shapes(layers["added"]).insert(kdb.Box(x - mark, y - mark, x + mark, y + mark))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": ("#000000", 0), "cells": ("#c8c8c8", 0), "macros": ("#4a78b0", 0), "spares": ("#e0a020", 0),
               "added": ("#d02020", 0)}
    for name, layer in layers.items():
        properties = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(colours[name][0][1:], 16)
        properties.frame_color = int(colours[name][0][1:], 16)
        properties.dither_pattern = colours[name][1]
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] * layout.dbu, die[1] * layout.dbu, die[2] * layout.dbu, die[3] * layout.dbu))
    view.save_image(args.out, args.pixels, args.pixels)
    print(f"{args.out}: {len(added)} used spares marked, {len(spares)} unused, among {len(changed)} components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
