#!/usr/bin/env python3
"""Holds every port of a DEF to its edge and to the order of the level's pin plan: west and east from south to
north, north and south from west to east, each pin strictly past the one before it."""

import argparse
import re
import sys

from floorplan_check import read_tcl_lists

SIDES = ("west", "east", "north", "south")
REACH = 1.0


def read_pins(path):
    """The die and the placed signal pins of a DEF, read up to the end of its pins."""
    scale = None
    die = None
    entries = []
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            entry += line
            if line.rstrip().endswith(";"):
                entries.append(entry)
                entry = ""
    if scale is None or die is None or not inside:
        raise RuntimeError(f"{path} has no units, die area or pins")

    pins = {}
    unplaced = []
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            pins[name] = (float(place.group(1)) / scale, float(place.group(2)) / scale)
        else:
            unplaced.append(name)
    return [value / scale for value in die], pins, unplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True, help="the level's pins.tcl, which sets west_pins, east_pins, "
                        "north_pins and south_pins")
    args = parser.parse_args()
    (x0, y0, x1, y1), pins, unplaced = read_pins(args.def_file)
    plan = read_tcl_lists(args.plan, [f"{side}_pins" for side in SIDES])

    faults = [f"pin {name} is not placed" for name in unplaced]
    side_of = {}
    for side in SIDES:
        if not plan.get(f"{side}_pins"):
            faults.append(f"the pin plan gives no {side} pins")
        for name in plan.get(f"{side}_pins", []):
            if name in side_of:
                faults.append(f"{name} stands twice in the pin plan")
            side_of[name] = side
    for name in sorted(set(pins) - set(side_of)):
        faults.append(f"pin {name} is on no side of the pin plan")
    missing = [name for name in side_of if name not in pins and name not in unplaced]
    if missing:
        faults.append(f"{len(missing)} ports of the pin plan have no pin, such as {missing[0]}")

    # each side in the plan's order
    figures = []
    for side in SIDES:
        axis, onward = ("y", "north") if side in ("west", "east") else ("x", "east")
        placed = []
        for name in plan.get(f"{side}_pins", []):
            if name not in pins:
                continue
            x, y = pins[name]
            distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}[side]
            if not 0 <= distance <= REACH:
                faults.append(f"pin {name} is not on the {side} edge")
                continue
            placed.append((name, y if axis == "y" else x))
        for (before, at_before), (name, at) in zip(placed, placed[1:]):
            if at <= at_before:
                faults.append(f"{side} edge: {name} ({axis} {at:.3f}) is not {onward} of {before} ({axis} {at_before:.3f})")
        if placed:
            pitch = min((b - a for (_, a), (_, b) in zip(placed, placed[1:])), default=0.0)
            figures.append(f"{side}: {len(placed)} pins, {axis} {placed[0][1]:.3f} to {placed[-1][1]:.3f} um, "
                           f"pitch at least {pitch:.3f} um")

    for line in figures:
        print(line)
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print("pin order check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
