#!/usr/bin/env python3
"""Counts the DRC windows that several sign-off draws of one level covered, and what they found."""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0
TRIM = 0.05


def fail(message):
    print(f"drc draws: FAIL: {message}")
    sys.exit(1)


def window_square(path, outline, columns, lines):
    # Each window file holds every shape that touches the window and its margin, so long
    # wires reach far beyond it. The short shapes alone mark the window's place. A few of
    # them may lie well outside (a window on the south edge held 31 vias 10 um east of the
    # other 1,025), so the middle of the central nine tenths of them is taken, not the
    # middle of their bounding box.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            shape_box = shape.dbbox()
            if shape_box.width() < SMALL_UM and shape_box.height() < SMALL_UM:
                xs.append(shape_box.center().x)
                ys.append(shape_box.center().y)
    if not xs:
        fail(f"{path} holds no short shape to place it by")
    xs.sort()
    ys.sort()
    low, high = int(TRIM * len(xs)), min(len(xs) - 1, int((1.0 - TRIM) * len(xs)))
    x = (xs[low] + xs[high]) / 2.0
    y = (ys[low] + ys[high]) / 2.0
    column = math.floor((x - outline.left) / (outline.width() / columns))
    line = math.floor((y - outline.bottom) / (outline.height() / lines))
    return min(max(column, 0), columns - 1), min(max(line, 0), lines - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each draw; its drc folder lies beside it")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    args = parser.parse_args()

    outline = db.DBox(0, 0, args.width, args.height)
    columns, lines = math.ceil(args.width / WINDOW_UM), math.ceil(args.height / WINDOW_UM)
    total = columns * lines
    covered = set()
    for report in args.reports:
        folder = os.path.join(os.path.dirname(report), "drc")
        try:
            check = json.load(open(report))["checks"]["drc"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the DRC check of {report}: {error}")
        notes = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in check.get("notes", [])]
        notes = next((found for found in notes if found), None)
        figures = check.get("figures", {})
        if not notes or "drc_violations" not in figures or "drc_stock_markers" not in figures:
            fail(f"{report} has no window count or no marker figures")
        if int(notes.group(2)) != total:
            fail(f"{report} counts {notes.group(2)} windows, not {total}")
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if len(files) != int(notes.group(1)):
            fail(f"{folder} holds {len(files)} window files for {notes.group(1)} windows")
        squares = {window_square(path, outline, columns, lines) for path in files}
        if len(squares) != len(files):
            fail(f"{folder}: {len(files)} windows fall on only {len(squares)} squares")
        print(f"{report}: drc {check['status']}, {len(files)} windows, {len(squares - covered)} of them new, "
              f"{figures['drc_violations']['value']} markers beyond a stock block's rules, "
              f"{figures['drc_stock_markers']['value']} in rules that stock blocks break too")
        covered |= squares
    print(f"drc draws: {len(args.reports)} draws covered {len(covered)} of {total} windows "
          f"({100.0 * len(covered) / total:.1f}%)")


if __name__ == "__main__":
    main()
