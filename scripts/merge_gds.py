"""GDS merge of the routed DEF with the cell and memory layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regular expression of cell names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the cells left as placeholders for their GDS
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Fill the placeholders from the cell and memory layouts
    for path in args.gds:
        print(f"merge: reading {path}")
        layout.read(path)

    # Stop on any placed cell that stayed empty
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"merge: {len(empty)} cells have no layout, e.g. {', '.join(sorted(empty)[:5])}")
        return 1

    # Keep only the design's top cell
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"merge: {args.out}, top cell {top.name}, {len(list(top.called_cells()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
