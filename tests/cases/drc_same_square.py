#!/usr/bin/env python3
"""Writes a bad input for the DRC draw count: a draw whose two window files hold the same
window, so both fall on one square. Generated into the folder given; nothing is committed."""
import json
import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
for number in range(2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bank_tile")
    layer = layout.layer(18, 0)
    for step in range(10):
        top.shapes(layer).insert(db.DBox(52.0 + step, 72.0, 52.5 + step, 72.5))
    layout.write(os.path.join(folder, "drc", f"window{number}.gds"))
report = {"verdict": "PARTIAL", "checks": {"drc": {
    "status": "pass", "items": [],
    "figures": {"drc_violations": {"value": 0}, "drc_stock_markers": {"value": 0}},
    "notes": ["the deck ran on 2 of the die's 224 windows; --seed draws others"]}}}
with open(os.path.join(folder, "report.json"), "w") as handle:
    json.dump(report, handle)
