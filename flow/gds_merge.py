import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the library cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the library cells and hardened blocks")
    parser.add_argument("--black-box", action="append", default=[],
                        help="pattern of macros that have no layout and stay empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH LEF ABSTRACTS
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The reader looks for relative LEF paths beside the DEF, and takes a macro whose LEF
    # it can't find as an empty box at the wrong place when flipped.
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    missing = [lef for lef in args.lef if not os.path.isfile(lef)]
    if missing:
        sys.exit(f"FAIL: LEF {missing[0]} is missing")
    options.lefdef_config.read_lef_with_def = False
    routed = db.Layout()
    routed.read(args.def_file, options)
    top = routed.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: {args.def_file} has no cell {args.top}")

    # LIBRARY CELLS
    # Every cell below the top is emptied and filled again from the libraries' layouts.
    # Vias that the DEF reader builds stay as read. The reader leaves a macro with a
    # FOREIGN name as an empty cell, and one that has no layout stays so.
    def black_box(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.black_box)

    library_cells = set()
    black_boxes = set()
    for cell_index in top.called_cells():
        cell = routed.cell(cell_index)
        if cell.name.startswith("VIA_"):
            continue
        if black_box(cell.name):
            black_boxes.add(cell.name)
            continue
        library_cells.add(cell.name)
        cell.clear()
    # A hardened block's layout holds library cells too, so a cell read again
    # replaces the one before rather than adding its shapes twice.
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in args.gds:
        routed.read(gds, reading)

    # TOP ONLY
    merged = db.Layout()
    merged.dbu = routed.dbu
    merged.create_cell(args.top).copy_tree(top)

    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.name in library_cells and cell.is_empty())
    if empty:
        sys.exit(f"FAIL: {len(empty)} cells have no layout in {' '.join(args.gds)}, such as {empty[0]}")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"FAIL: {len(orphans)} cells are not placed under {args.top}, such as {orphans[0]}")

    # Without time stamps, the same layout always gives the same file.
    writing = db.SaveLayoutOptions()
    writing.gds2_write_timestamps = False
    merged.write(args.out, writing)
    print(f"gds: {args.out} has {len(library_cells)} library cells from their layouts"
          f" and {len(black_boxes)} macros as empty cells ({' '.join(sorted(black_boxes))})")


if __name__ == "__main__":
    main()
