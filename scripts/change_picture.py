"""Draw the metal and via shapes that one GDS adds to or takes from another in a window."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers of the routing stack below V4, with the colours of their added shapes
LAYERS = [(19, "M1", 0x4060ff), (21, "V1", 0x202020), (20, "M2", 0x20b020), (25, "V2", 0x202020),
          (30, "M3", 0xe08000), (35, "V3", 0x202020), (40, "M4", 0xc000c0)]
BOUNDARY = 100
REMOVED = 0xff0000


def fail(message):
    print(f"change picture: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"could not read {path}: {error}")
        if not layout.has_cell(args.top):
            fail(f"{path} has no cell {args.top}")
        layouts.append(layout)

    window = db.DBox(*args.area)
    picture = db.Layout()
    picture.dbu = layouts[1].dbu
    top = picture.create_cell(args.top)
    box = window.to_itype(picture.dbu)

    # Cell outlines of the changed layout, for orientation
    regions = {}
    for number, name, colour in [(BOUNDARY, "cells", 0xa0a0a0)] + LAYERS:
        found = []
        for layout in layouts:
            index = layout.find_layer(number, 0)
            cell = layout.cell(args.top)
            region = db.Region() if index is None else db.Region(cell.begin_shapes_rec_touching(index, box))
            found.append(region & db.Region(box))
        regions[name] = found

    styles = []

    def add(region, number, datatype, name, colour, dither):
        top.shapes(picture.layer(number, datatype)).insert(region)
        styles.append((number, datatype, name, colour, dither))

    add(regions["cells"][1], BOUNDARY, 0, "cell outlines", 0xc0c0c0, 1)
    drawn = 0
    for number, name, colour in LAYERS:
        before, after = regions[name]
        added = after - before
        removed = before - after
        drawn += added.count() + removed.count()
        add(added, number, 1, f"{name} added", colour, 0)
        add(removed, number, 2, f"{name} removed", REMOVED, 2)
        print(f"change picture: {name} {added.count()} added, {removed.count()} removed in the window")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    handle = view.show_layout(picture, False)
    view.clear_layers()
    for number, datatype, name, colour, dither in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{handle + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    if drawn == 0:
        fail("the two layouts do not differ in the window")
    view.zoom_box(window)
    height = int(args.width * window.height() / window.width())
    view.save_image(args.out, args.width, height)
    print(f"change picture: {args.out}, {drawn} shapes")


if __name__ == "__main__":
    main()
