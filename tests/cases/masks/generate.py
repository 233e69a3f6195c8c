#!/usr/bin/env python3
"""Writes start.gds and bad.gds beside this script for the mask check; both files are generated here from a few
rectangles on the ASAP7 layer numbers, and nothing in them comes from the kit's cell layouts. bad.gds moves one
gate inside the cell, which changes a base mask at every placement, and reroutes one net a track over on M2, V2
and M3."""

from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
DBU = 0.00025

BOUNDARY = (100, 0)
DIE_AREA = (235, 0)
ACTIVE = (11, 0)
GATE = (7, 0)
M1, M1_PIN = (19, 0), (19, 251)
V1, M2 = (21, 0), (20, 0)
V2, M3, M3_LABEL = (25, 0), (30, 0), (30, 2)
V7, M8 = (75, 0), (80, 0)


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def build(bad):
    layout = db.Layout()
    layout.dbu = DBU

    # one small cell, placed twice
    cell = layout.create_cell("case_inv")
    box(cell, layout, BOUNDARY, 0, 0, 0.216, 0.270)
    box(cell, layout, ACTIVE, 0.027, 0.054, 0.189, 0.216)
    gate_shift = 0.018 if bad else 0
    box(cell, layout, GATE, 0.017, -0.005, 0.037, 0.275)
    box(cell, layout, GATE, 0.071 + gate_shift, -0.005, 0.091 + gate_shift, 0.275)
    box(cell, layout, M1, 0.117, 0.036, 0.135, 0.234)
    box(cell, layout, M1_PIN, 0.117, 0.036, 0.135, 0.234)
    cell.shapes(layout.layer(*M1_PIN)).insert(db.DText("A", 0.126, 0.135))

    top = layout.create_cell("mask_case")
    box(top, layout, DIE_AREA, 0, 0, 2.16, 1.08)
    for x in (0.432, 1.296):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.27)))

    # routing from the first cell to the second
    track = 0.036 if bad else 0
    box(top, layout, V1, 0.549, 0.441, 0.567, 0.459)
    box(top, layout, M2, 0.540, 0.441, 0.720 + track, 0.459)
    box(top, layout, V2, 0.702 + track, 0.441, 0.720 + track, 0.459)
    box(top, layout, M3, 0.702 + track, 0.441, 0.720 + track, 0.891)
    top.shapes(layout.layer(*M3_LABEL)).insert(db.DText("net_a", 0.711 + track, 0.666))

    # power strap
    box(top, layout, M8, 0, 0.900, 2.16, 1.000)
    box(top, layout, V7, 1.000, 0.920, 1.040, 0.980)
    return layout


def main():
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    for name, bad in (("start.gds", False), ("bad.gds", True)):
        build(bad).write(str(HERE / name), options)


if __name__ == "__main__":
    main()
