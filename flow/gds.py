#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : final DEF merged with the kit's cell GDS
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lyt", type=Path, required=True)
    parser.add_argument("--lefs", type=Path, nargs="+", required=True)
    parser.add_argument("--cell-gds", type=Path, nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="cell name patterns without a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Reader settings from the reduced technology
    technology = db.Technology()
    technology.load(str(args.lyt.resolve()))
    options = technology.load_layout_options

    # The technology resolves LEF paths against the DEF's folder, so every
    # LEF is named here with its full path, or vias go missing with only a
    # warning.
    config = options.lefdef_config
    config.lef_files = [str(path.resolve()) for path in args.lefs]
    config.read_lef_with_def = False
    # Placement blockages would land on a drawn layer over the keep-out
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(args.def_file.resolve()), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds: ERROR: no cell %s in %s" % (args.top, args.def_file))

    # Cells of the LEFs hold only abstracts, emptied here for the kit's views.
    # Via cells made from the DEF stay as they are.
    macros = set()
    for path in args.lefs:
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
    drawn = set()
    for path in args.cell_gds:
        library = db.Layout()
        library.read(str(path))
        drawn |= {cell.name for cell in library.each_cell()}

    masters = sorted({layout.cell(index).name for index in top.each_child_cell()} & macros)
    black = [name for name in masters if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box)]
    missing = [name for name in masters if name not in drawn and name not in black]
    if missing:
        sys.exit("gds: ERROR: no layout for %d cells: %s" % (len(missing), " ".join(missing[:20])))
    for name in masters:
        layout.cell(name).clear()
    if black:
        print("gds: black boxes without a layout: %s" % " ".join(black))

    for path in args.cell_gds:
        layout.read(str(path))

    # Cells that no instance reaches
    wanted = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in wanted and layout.is_valid_cell_index(index):
            layout.delete_cell(index)

    # Named layers without a number would be written with a made-up one
    used = [index for index in layout.layer_indexes() if not top.begin_shapes_rec(index).at_end()]
    unnumbered = [layout.get_info(index).to_s() for index in used if layout.get_info(index).layer < 0]
    if unnumbered:
        sys.exit("gds: ERROR: shapes on layers without a GDS number: %s" % " ".join(unnumbered))
    print("gds: layers %s" % " ".join(sorted(layout.get_info(index).to_s() for index in used)))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(str(args.out), save)
    print("gds: wrote %s, %d cells under %s" % (args.out, len(wanted), args.top))


if __name__ == "__main__":
    main()
