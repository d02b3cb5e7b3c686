#!/usr/bin/env python3
import os
import sys

import klayout.db as db

STEP = 4  # one DEF unit (1 nm) in GDS units of 0.25 nm


def box(cell, layout, layer, datatype, left, bottom, right, top):
    cell.shapes(layout.layer(layer, datatype)).insert(db.Box(left, bottom, right, top))


def build(variant):
    layout = db.Layout()
    layout.dbu = 0.00025

    # LIBRARY CELL
    inverter = layout.create_cell("INVx1_ASAP7_75t_L")
    box(inverter, layout, 1, 0, 0, 540, 324, 1080)
    box(inverter, layout, 2, 0, 0, 100, 324, 120)
    box(inverter, layout, 7, 0, 70, 0, 90, 1080)
    box(inverter, layout, 7, 0, 230, 0, 250, 1080)
    box(inverter, layout, 11, 0, 0, 120, 324, 960)
    box(inverter, layout, 19, 0, 40, 450, 280, 630)
    box(inverter, layout, 19, 251, 40, 450, 280, 630)
    box(inverter, layout, 98, 0, 0, 0, 324, 1080)
    box(inverter, layout, 100, 0, 0, 0, 324, 1080)
    if variant == "doubled":
        box(inverter, layout, 7, 0, 70, 0, 90, 1080)

    via12 = layout.create_cell("VIA_VIA12")
    box(via12, layout, 19, 0, -36, -36, 36, 36)
    box(via12, layout, 20, 0, -36, -36, 36, 36)
    box(via12, layout, 21, 0, -36, -36, 36, 36)

    # BLOCK
    block = layout.create_cell("bank_tile")
    block.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0), db.Vector(324, 0), db.Vector(0, 1080), 4, 2))
    box(block, layout, 30, 0, 0, 500, 1296, 572)
    block.shapes(layout.layer(40, 2)).insert(db.Text("rsp_valid", db.Trans(1296, 536)))

    # TOP
    top = layout.create_cell("ecmp_classifier")
    box(top, layout, 235, 0, 0, 0, 20000, 10000)
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(2000, 2000)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M0, 2000, 8000)))
    for index in range(6):
        shift = STEP if variant == "shifted" and index == 3 else 0
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(12000 + 324 * index + shift, 4320)))
    for x in (12160, 12484, 12808):
        top.insert(db.CellInstArray(via12.cell_index(), db.Trans(x, 4860)))
    box(top, layout, 20, 0, 12124, 4824, 12844, 4896)
    top.shapes(layout.layer(30, 0)).insert(db.Path([db.Point(12500, 3000), db.Point(12500, 7000)], 72))

    # METAL CHANGE
    # A new via with its M2 branch, a via cell that the base lacks with its M3 wire, and a
    # label moved by one step.
    if variant == "metal":
        top.insert(db.CellInstArray(via12.cell_index(), db.Trans(13132, 4860)))
        box(top, layout, 20, 0, 12844, 4824, 13168, 4896)
        via23 = layout.create_cell("VIA_VIA23")
        box(via23, layout, 20, 0, -36, -36, 36, 36)
        box(via23, layout, 25, 0, -36, -36, 36, 36)
        box(via23, layout, 30, 0, -36, -36, 36, 36)
        top.insert(db.CellInstArray(via23.cell_index(), db.Trans(13100, 4860)))
        top.shapes(layout.layer(30, 0)).insert(db.Path([db.Point(13100, 4860), db.Point(13100, 7000)], 72))
        block.shapes(layout.layer(40, 2)).clear()
        block.shapes(layout.layer(40, 2)).insert(db.Text("rsp_valid", db.Trans(1296, 540)))
    if variant == "unnamed":
        box(top, layout, 63, 0, 100, 100, 200, 200)
    return layout


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    writing = db.SaveLayoutOptions()
    writing.gds2_write_timestamps = False
    build("base").write(os.path.join(folder, "base.gds"), writing)
    build("base").write(os.path.join(folder, "copy.gds"), writing)
    for variant in ("metal", "shifted", "doubled", "unnamed"):
        build(variant).write(os.path.join(folder, f"{variant}.gds"), writing)
    with open(os.path.join(folder, "not_gds.gds"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN ecmp_classifier ;\n")


if __name__ == "__main__":
    main()
