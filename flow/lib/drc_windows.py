#!/usr/bin/env python3
"""Which of the sign-off DRC's windows cover an ECO's touched shapes: the wires of its rerouted nets, sampled
every micron, and its used spares. A window file keeps the cells near its window whole and adds the nearest
tap, so the window is taken as the 10 um square around the median of its gate shapes."""

import argparse
import glob
import re
import sys

import klayout.db as db

GATE_LAYER = (7, 0)
WINDOW_UM = 10.0
STEP_UM = 1.0


def drawn_windows(folder):
    found = {}
    for path in sorted(glob.glob(f"{folder}/window*.gds"), key=lambda name: int(re.search(r"(\d+)\.gds$", name).group(1))):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"{path}: {len(tops)} top cells")
        index = layout.find_layer(*GATE_LAYER)
        xs, ys = [], []
        if index is not None:
            for shape in tops[0].begin_shapes_rec(index):
                center = shape.shape().dbbox().transformed(shape.dtrans()).center()
                xs.append(center.x)
                ys.append(center.y)
        if not xs:
            raise SystemExit(f"{path}: no shape on layer {GATE_LAYER[0]}/{GATE_LAYER[1]}")
        xs.sort()
        ys.sort()
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        half = WINDOW_UM / 2
        found[path.split("/")[-1].removesuffix(".gds")] = db.DBox(x - half, y - half, x + half, y + half)
    if not found:
        raise SystemExit(f"{folder}: no window GDS")
    return found


def touched_points(def_path, nets, cells):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    points = []
    seen = set()
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in nets:
            continue
        seen.add(match.group(1).replace("\\", ""))
        entry = re.sub(r"RECT\s*\([^)]*\)", "", entry)
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last:
                    steps = max(1, int(max(abs(x - last[0]), abs(y - last[1])) / STEP_UM))
                    points += [(last[0] + (x - last[0]) * k / steps, last[1] + (y - last[1]) * k / steps)
                               for k in range(1, steps + 1)]
                else:
                    points.append((x, y))
                last = (x, y)
    placed = set()
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        if name.replace("\\", "") in cells:
            placed.add(name.replace("\\", ""))
            points.append((int(x) / units, int(y) / units))
    return points, nets - seen, cells - placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="rerouted nets, one a line")
    parser.add_argument("--cells", required=True, help="used spares, one a line")
    parser.add_argument("--runs", nargs="+", required=True, help="drc folders of sign-off runs")
    args = parser.parse_args()
    nets = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    cells = {line.strip().replace("\\", "") for line in open(args.cells) if line.strip()}
    points, missing_nets, missing_cells = touched_points(args.def_file, nets, cells)
    failed = False
    for name in sorted(missing_nets):
        print(f"FAIL net {name} is not in {args.def_file}")
        failed = True
    for name in sorted(missing_cells):
        print(f"FAIL cell {name} is not in {args.def_file}")
        failed = True
    if not points:
        print("FAIL no touched shape found")
        return 1
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    print(f"touched points: {len(points)} (wires every {STEP_UM:g} um and spares), "
          f"x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um")
    covered = [False] * len(points)
    for folder in args.runs:
        windows = drawn_windows(folder)
        hits = []
        for name, box in windows.items():
            inside = [index for index, (x, y) in enumerate(points) if box.contains(db.DPoint(x, y))]
            for index in inside:
                covered[index] = True
            if inside:
                hits.append(f"{name} ({box.left:.1f},{box.bottom:.1f};{box.right:.1f},{box.top:.1f}) {len(inside)}")
        print(f"{folder}: {len(windows)} windows, {len(hits)} hold touched points")
        for line in hits:
            print(f"  {line}")
    print(f"touched points checked: {sum(covered)} of {len(points)} ({100 * sum(covered) / len(points):.1f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
