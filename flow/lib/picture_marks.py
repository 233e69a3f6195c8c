#!/usr/bin/env python3
"""Draw commands that mark the listed cells (an ECO's, or the spare pool) on a picture of the whole die, which the
picture script renders at a fixed scale and centers on the die."""

import re
import sys


def main(def_path, changes_path, width, height, resolution, out_path, crop_path=None):
    width, height, resolution = int(width), int(height), float(resolution)
    added = {line.split()[1] for line in open(changes_path) if line.startswith("added ")}
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    die_width = (die[2] - die[0]) / units / resolution
    die_height = (die[3] - die[1]) / units / resolution
    left = (width - die_width) / 2
    bottom = (height + die_height) / 2
    marks = []
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        if name.replace("\\", "") in added:
            px = left + int(x) / units / resolution
            py = bottom - int(y) / units / resolution
            marks.append(f"rectangle {px - 2:.1f},{py - 3:.1f} {px + 3:.1f},{py + 2:.1f}")
    if len(marks) != len(added):
        sys.exit(f"found {len(marks)} of the {len(added)} listed cells in {def_path}")
    with open(out_path, "w") as out:
        out.write("fill red\nstroke red\n")
        out.write("\n".join(marks) + "\n")
    print(f"marked {len(marks)} cells")

    # the marks' bounding box with a margin, as an ImageMagick geometry
    if crop_path:
        xs = [float(value) for mark in marks for value in re.findall(r"(-?[\d.]+),", mark)]
        ys = [float(value) for mark in marks for value in re.findall(r",(-?[\d.]+)", mark)]
        margin = 10 / resolution
        x0, y0 = max(0, min(xs) - margin), max(0, min(ys) - margin)
        x1, y1 = min(width, max(xs) + margin), min(height, max(ys) + margin)
        with open(crop_path, "w") as out:
            out.write(f"{x1 - x0:.0f}x{y1 - y0:.0f}+{x0:.0f}+{y0:.0f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
