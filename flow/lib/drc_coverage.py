#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off draws checked. The die is cut into a grid of windows of about
10 um, one per grid cell, and a draw checks some of them. A window file keeps the cells across its edges whole
and adds the nearest tap, so each window is the grid cell that holds the most gate and via shapes, and it must hold
all but a few of them. A window that two cells hold equally is listed and not counted."""

import argparse
import glob
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# gate and via shapes: a window over a macro holds few gates but the vias of the wires over it
MARK_LAYERS = [(7, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]
BOUNDARY_LAYER = (235, 0)
WINDOW_UM = 10.0
EDGE_UM = 1.0
STRAY_SHAPES = 8
STRAY_SHARE = 0.02


class Bad(Exception):
    pass


def drc_notes(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Bad(f"{folder}: no report.json")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("drc")
    if not check:
        raise Bad(f"{folder}: report.json holds no drc check")
    drawn = total = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if drawn is None:
        raise Bad(f"{folder}: no note on the windows that the deck ran on")
    gds = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    if len(gds) != 1:
        raise Bad(f"{folder}: {len(gds)} GDS inputs in report.json")
    return check.get("status"), report.get("verdict"), drawn, total, gds[0]


def die_box(layout, top, path):
    index = layout.find_layer(*BOUNDARY_LAYER)
    if index is None:
        raise Bad(f"{path}: no boundary layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")
    box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    if box.empty():
        raise Bad(f"{path}: empty boundary")
    return box


def read_window(path, grid):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Bad(f"{path}: {len(tops)} top cells")
    die = die_box(layout, tops[0], path)
    centers = []
    for layer in MARK_LAYERS:
        index = layout.find_layer(*layer)
        if index is not None:
            for shape in tops[0].begin_shapes_rec(index):
                centers.append(shape.shape().dbbox().transformed(shape.dtrans()).center())
    if not centers:
        raise Bad(f"{path}: no gate or via shape")

    columns, rows = grid or (math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM))
    width, height = die.width() / columns, die.height() / rows
    def cell_of(column, row):
        return db.DBox(die.left + column * width, die.bottom + row * height,
                       die.left + (column + 1) * width, die.bottom + (row + 1) * height)

    # the grid cell that holds the most shapes, its edges widened by the cells kept whole
    # a window mostly over a macro holds only the cells across its edges, whose centers lie in its neighbors
    candidates = set()
    for point in centers:
        column, row = int((point.x - die.left) // width), int((point.y - die.bottom) // height)
        candidates |= {(column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       if 0 <= column + dx < columns and 0 <= row + dy < rows}
    counts = {}
    for place in candidates:
        box = cell_of(*place).enlarged(EDGE_UM, EDGE_UM)
        counts[place] = sum(1 for point in centers if box.contains(point))
    best = max(counts.values())
    ties = tuple(sorted(place for place, count in counts.items() if count == best))
    stray = len(centers) - best
    if stray > STRAY_SHAPES + STRAY_SHARE * len(centers):
        cell = cell_of(*ties[0])
        raise Bad(f"{path}: {stray} of {len(centers)} gate and via shapes lie outside window ({ties[0][0]},{ties[0][1]}) "
                  f"{cell.left:.2f},{cell.bottom:.2f} to {cell.right:.2f},{cell.top:.2f}")
    return (columns, rows), ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders of DRC draws, each with report.json and drc/")
    parser.add_argument("--gds", help="the GDS that every draw must have read")
    parser.add_argument("--list", action="store_true", help="only list each draw's windows, for runs still going")
    args = parser.parse_args()

    expected = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest() if args.gds else None
    grid = None
    checked = {}
    digests = set()
    failed = False
    try:
        for folder in args.runs:
            files = sorted(glob.glob(f"{folder}/drc/window*.gds"),
                           key=lambda name: int(re.search(r"(\d+)\.gds$", name).group(1)))
            if not files:
                raise Bad(f"{folder}: no window files in drc/")
            windows = {}
            unsure = []
            for path in files:
                grid, places = read_window(path, grid)
                if len(places) > 1:
                    unsure.append(places)
                    continue
                if places[0] in windows:
                    raise Bad(f"{path}: window ({places[0][0]},{places[0][1]}) also in {windows[places[0]]}")
                windows[places[0]] = Path(path).name
            if args.list:
                print(f"{folder}: {len(windows)} windows: " + " ".join(f"{c},{r}" for c, r in sorted(windows)))
                checked[folder] = set(windows)
                continue

            status, verdict, drawn, total, digest = drc_notes(folder)
            digests.add(digest)
            if total != grid[0] * grid[1]:
                raise Bad(f"{folder}: the report counts {total} windows, the grid {grid[0]} x {grid[1]}")
            if drawn != len(files):
                raise Bad(f"{folder}: the report says {drawn} windows ran, {len(files)} window files")
            if expected and digest != expected:
                raise Bad(f"{folder}: the draw read GDS {digest[:16]}, not {expected[:16]} of {args.gds}")
            if status != "pass":
                print(f"FAIL {folder}: drc {status}")
                failed = True
            checked[folder] = set(windows)
            print(f"{folder}: drc {status}, {verdict}, {len(files)} windows, "
                  f"{len(set(windows) - set().union(*list(checked.values())[:-1]))} new")
            for places in unsure:
                print("  not placed: one of " + " ".join(f"({c},{r})" for c, r in places)
                      + ", whose shapes lie along their shared edge")
    except Bad as error:
        print(f"FAIL {error}")
        return 1

    if len(digests) > 1:
        print(f"FAIL the draws read {len(digests)} different GDS files")
        return 1
    if args.list:
        return 0

    union = set().union(*checked.values())
    columns, rows = grid
    print(f"windows checked: {len(union)} of {columns * rows} in {len(checked)} draws")
    remaining = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union, key=lambda p: (p[1], p[0]))
    for column, row in remaining:
        print(f"  not checked: window ({column},{row})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
