#!/usr/bin/env python3
# ==============================================================================
# add_shapes.py  GDS copy with boxes added
# ==============================================================================
"""Copy a GDS file with boxes added to named cells, the top cell by default."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--box", nargs=6, action="append", required=True,
                        metavar=("CELL", "LAYER/DATATYPE", "X1", "Y1", "X2", "Y2"),
                        help="box in um, in the cell's own coordinates; CELL '-' is the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    for cell_name, layer, *corners in args.box:
        cell = layout.top_cell() if cell_name == "-" else layout.cell(cell_name)
        if cell is None:
            sys.exit(f"add_shapes: no cell {cell_name} in {args.gds}")
        number, datatype = (int(part) for part in layer.split("/"))
        box = db.DBox(*(float(value) for value in corners))
        cell.shapes(layout.layer(number, datatype)).insert(box)
        print(f"add_shapes: {box} on {number}/{datatype} in {cell.name}")
    layout.write(args.out)


if __name__ == "__main__":
    main()
