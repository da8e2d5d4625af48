import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the top's routed DEF to GDS with the cells' and partitions' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells, macros and partitions")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="+", required=True, help="layouts of the hardened partitions")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # the LEF paths count from the DEF's folder, so they are given in full
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    # every master comes in as an empty cell of its name, which the layouts read below fill
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")
    for path in args.gds:
        layout.read(path)

    # Each partition's layout carries its own copies of the kit cells. Those are skipped, so the partition's
    # instances land on the cells already read, and only the partition's own cell is taken from its file.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    blocks = []
    for path in args.blocks:
        source = db.Layout()
        source.read(path)
        tops = [cell.name for cell in source.top_cells()]
        if len(tops) != 1:
            sys.exit(f"gds: {path} has top cells {tops}, expected one")
        blocks.append(tops[0])
        if layout.cell(tops[0]) is None:
            sys.exit(f"gds: the top places no {tops[0]}, whose layout is {path}")
        layout.read(path, block_options)

    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
        layout.delete_cell(index)

    for name in blocks:
        cell = layout.cell(name)
        if cell.is_empty() or cell.child_instances() == 0:
            sys.exit(f"gds: partition {name} came in without its layout")
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and not (allowed and allowed.fullmatch(layout.cell(index).name))]
    if empty:
        sys.exit(f"gds: {len(empty)} placed cells have no layout, first {sorted(empty)[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {tops}, expected {args.top} alone")

    layout.write(args.out)
    print(f"gds: {args.out}, {len(used)} cells, partitions {' '.join(blocks)}")


if __name__ == "__main__":
    main()
