#!/usr/bin/env python3
# ==============================================================================
# mask_layers.py  Layers whose shapes differ between two GDS files
# ==============================================================================
"""List the layers on which two GDS files of the block differ.

Each layer is compared flat, as the XOR of its merged shapes, in two parts:
the wiring (shapes of the top cell and of the via cells that it places) and
the cells (shapes of the standard cells and macros, as placed). The layers
that differ in either part form the mask order, which is written out. A
metal-only change may touch the wiring of M1 to M4 and V1 to V4; a
difference on any other layer (V0 and the cell layers below M1, M5 and
above, pin, label and outline layers) or inside the cells, M1 included,
fails."""

import argparse
import fnmatch
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

WIRING = ("M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4")
UPPER = ("M5", "V5", "M6", "V6", "M7")
STACK = ("V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")


def read_map(path):
    """Layer names of the reduced technology, keyed by (layer, datatype)."""
    names = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            sys.exit(f"mask_layers: ERROR: {path}:{number}: expected 'NAME LAYER DATATYPE', read '{line.strip()}'")
        names[(int(words[1]), int(words[2]))] = words[0]
    return names


def layer_class(name, part):
    """wiring (may change), base, upper or marker."""
    stem = name.split(".")[0]
    if stem in UPPER:
        return "upper"
    if part == "cells":
        return "base"
    if name in WIRING:
        return "wiring"
    if stem in WIRING:
        return "marker"
    return "base"


def load(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit(f"mask_layers: ERROR: no top cell {top_name} in {path}")
    return layout, top


def iterators(layout, top, index, via_pattern):
    """Wiring and cell parts of one layer."""
    vias = [cell.cell_index() for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and fnmatch.fnmatchcase(cell.name, via_pattern)]
    wiring = db.RecursiveShapeIterator(layout, top, index)
    wiring.unselect_all_cells()
    wiring.select_cells([top.cell_index()] + vias)
    cells = db.RecursiveShapeIterator(layout, top, index)
    cells.min_depth = 1
    cells.unselect_cells(vias)
    return {"wiring": wiring, "cells": cells}


def texts(layout, top, index):
    found = Counter()
    if not any(True for cell in layout.each_cell() for _ in cell.shapes(index).each(db.Shapes.STexts)):
        return found
    iterator = db.RecursiveShapeIterator(layout, top, index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", type=Path, required=True, help="GDS of the released base")
    parser.add_argument("--changed", type=Path, required=True, help="GDS of the change")
    parser.add_argument("--map", type=Path, required=True, help="layer map of the reduced technology")
    parser.add_argument("--top", default="mcdi")
    parser.add_argument("--out", type=Path, required=True, help="mask order, one changed layer a line")
    parser.add_argument("--via-cells", default="VIA_*", help="name pattern of the via cells of the wiring")
    parser.add_argument("--tile", type=float, default=25.0, help="tile size, um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.base, args.changed, args.map):
        if not path.is_file():
            sys.exit(f"mask_layers: ERROR: no file {path}")
    start = time.time()
    names = read_map(args.map)
    base, base_top = load(args.base, args.top)
    changed, changed_top = load(args.changed, args.top)
    if abs(base.dbu - changed.dbu) > 1e-12:
        sys.exit(f"mask_layers: ERROR: database units differ, {base.dbu} and {changed.dbu}")

    # Every layer of either file, as a layer of both
    infos = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    layers = sorted(infos)
    if not layers:
        sys.exit("mask_layers: ERROR: no layers in either file")

    # Flat XOR per layer and part, tile by tile
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.tile_border(0, 0)
    outputs = {}
    script = []
    for number, key in enumerate(layers):
        parts = [iterators(layout, top, layout.layer(infos[key]), args.via_cells)
                 for layout, top in ((base, base_top), (changed, changed_top))]
        for part in ("wiring", "cells"):
            tag = f"{part[0]}{number}"
            processor.input(f"a{tag}", parts[0][part])
            processor.input(f"b{tag}", parts[1][part])
            outputs[(key, part)] = db.Region()
            processor.output(f"o{tag}", outputs[(key, part)])
            script.append(f"_output(o{tag}, a{tag} ^ b{tag})")
    processor.queue("; ".join(script))
    processor.execute("mask_layers")

    # Texts (pin labels) compared by string and position
    label_changes = {}
    for key in layers:
        before = texts(base, base_top, base.layer(infos[key]))
        after = texts(changed, changed_top, changed.layer(infos[key]))
        if before != after:
            label_changes[key] = sum(((before - after) + (after - before)).values())

    rows = []
    for key in layers:
        name = names.get(key, f"{key[0]}/{key[1]}")
        for part in ("wiring", "cells"):
            region = outputs[(key, part)]
            if not region.is_empty():
                area = region.area() * base.dbu * base.dbu
                rows.append((name, key, part, region.count(), area, layer_class(name, part)))
        if key in label_changes:
            kind = layer_class(name, "wiring")
            rows.append((name, key, "texts", label_changes[key], 0.0, "marker" if kind == "wiring" else kind))

    # Mask order from the bottom of the stack, other layers after it
    rows.sort(key=lambda row: (STACK.index(row[0].split(".")[0]) if row[0].split(".")[0] in STACK else len(STACK),
                               row[1]))
    order = []
    for name, key, _, _, _, _ in rows:
        if name not in order:
            order.append(name)
    with open(args.out, "w") as handle:
        handle.write(f"# Layers that differ between {args.base.name} (base) and {args.changed}, "
                     "written by scripts/mask_layers.py\n")
        handle.write("# layer  gds\n")
        for name in order:
            key = next(row[1] for row in rows if row[0] == name)
            handle.write(f"{name} {key[0]}/{key[1]}\n")

    seconds = time.time() - start
    print(f"mask_layers: {len(layers)} layers compared in {seconds:.0f} s, "
          f"{args.tile:g} um tiles on {args.threads} threads")
    for name, key, part, count, area, kind in rows:
        verdict = "allowed" if kind == "wiring" else f"NOT ALLOWED ({kind})"
        print(f"  {name:<10} {key[0]}/{key[1]:<5} {part:<7} {count:>9} polygons {area:>12.4f} um2  {verdict}")
    refused = [row for row in rows if row[5] != "wiring"]
    listing = ", ".join(order) or "none"
    if refused:
        print(f"mask_layers: FAIL, {len(refused)} differences outside the wiring of M1 to M4 and V1 to V4; "
              f"changed layers: {listing}")
        return 1
    print(f"mask_layers: PASS, changed layers: {listing} (written to {args.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
