#!/usr/bin/env python3
# =============================================================================
# xor_cases.py
# Small layouts for the GDS XOR below Metal1
# =============================================================================

import os
import sys

import klayout.db as db

# Offsets of the two cell instances in um, and whether a Metal2 wire joins
# them
CASES = {
    "start":   ((0.0, 0.0), (20.0, 0.0), False),
    "rewired": ((0.0, 0.0), (20.0, 0.0), True),
    "moved":   ((0.0, 0.0), (20.48, 0.0), True),
}


def write_case(path, offsets, wire):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    activ = layout.layer(1, 0)
    gatpoly = layout.layer(5, 0)
    cont = layout.layer(6, 0)
    metal1 = layout.layer(8, 0)
    metal2 = layout.layer(10, 0)

    gate = layout.create_cell("gate")
    gate.shapes(activ).insert(db.DBox(0.0, 0.0, 4.0, 2.0))
    gate.shapes(gatpoly).insert(db.DBox(1.8, -0.5, 2.2, 2.5))
    gate.shapes(cont).insert(db.DBox(0.5, 0.8, 0.66, 0.96))
    gate.shapes(metal1).insert(db.DBox(0.4, 0.7, 0.76, 3.0))
    for x, y in offsets:
        top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(db.DVector(x, y))))
    if wire:
        top.shapes(metal2).insert(db.DBox(0.4, 2.6, offsets[1][0] + 0.76, 3.0))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, (first, second, wire) in CASES.items():
    write_case(os.path.join(folder, f"{name}.gds"), (first, second), wire)
