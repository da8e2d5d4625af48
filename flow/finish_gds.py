import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # the reader takes LEF paths from the DEF's folder, so every path is made absolute
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    # cells come in empty, named after their masters, and take their shapes from the cells' GDS below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    for path in args.gds:
        layout.read(path)

    # drop the library cells that the design does not place
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
        layout.delete_cell(index)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and not (allowed and allowed.fullmatch(layout.cell(index).name))]
    if empty:
        sys.exit(f"gds: {len(empty)} placed cells have no layout, first {sorted(empty)[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {tops}, expected {args.top} alone")

    layout.write(args.out)
    print(f"gds: {args.out}, {len(used)} cells")


if __name__ == "__main__":
    main()
