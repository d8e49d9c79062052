#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds.py : removed layers and southwest keep-out in the GDS
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Kit layer numbers of the removed part of the stack
REMOVED = {"M8": 80, "M9": 90, "V7": 75, "V8": 85}
DIE_AREA = (235, 0)


def setting(path, name):
    match = re.search(r"^\s*set\s+%s\s+(\S+)" % re.escape(name), path.read_text(), re.MULTILINE)
    if not match:
        sys.exit("check_gds: ERROR: %s gives no %s" % (path, name))
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--top", default="mcdi")
    args = parser.parse_args()

    if not args.gds.is_file():
        sys.exit("check_gds: ERROR: no GDS %s" % args.gds)
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        sys.exit("check_gds: ERROR: no top cell %s in %s" % (args.top, args.gds))

    faults = []
    used = [index for index in layout.layer_indexes() if not top.begin_shapes_rec(index).at_end()]
    if not used:
        sys.exit("check_gds: ERROR: %s holds no shapes" % args.gds)

    # Removed layers, any datatype
    for index in used:
        info = layout.get_info(index)
        for name, number in REMOVED.items():
            if info.layer == number:
                count = sum(1 for _ in top.begin_shapes_rec(index).each())
                faults.append("%d shapes on %s (%d/%d)" % (count, name, info.layer, info.datatype))

    # Keep-out, measured from the die corner; only the die outline may cross it
    width = setting(args.settings, "keepout_width")
    height = setting(args.settings, "keepout_height")
    die = top.dbbox()
    keepout = db.DBox(die.left, die.bottom, die.left + width, die.bottom + height).to_itype(layout.dbu)
    inside = db.Region(keepout)
    for index in used:
        info = layout.get_info(index)
        shapes = db.Region()
        iterator = top.begin_shapes_rec_overlapping(index, keepout)
        while not iterator.at_end():
            found = iterator.shape()
            shape = (found.polygon if found.polygon is not None else db.Polygon(found.bbox())).transformed(iterator.trans())
            if not ((info.layer, info.datatype) == DIE_AREA and shape.bbox() == top.bbox()):
                shapes.insert(shape)
            iterator.next()
        overlap = shapes & inside
        if not overlap.is_empty():
            box = overlap.bbox().to_dtype(layout.dbu)
            faults.append("layer %d/%d reaches into the keep-out (%.3f %.3f %.3f %.3f um)" %
                          (info.layer, info.datatype, box.left, box.bottom, box.right, box.top))

    print("check_gds: %s, %d layers with shapes, keep-out %.2f x %.2f um at (%.3f, %.3f)" %
          (args.gds, len(used), width, height, die.left, die.bottom))
    for fault in faults:
        print("check_gds: FAIL: %s" % fault)
    if faults:
        sys.exit(1)
    print("check_gds: PASS")


if __name__ == "__main__":
    main()
