#!/usr/bin/env python3
"""Holds a routed DEF to the fixed outline (die and core), 48% utilization and the level's aspect ratio."""

import argparse
import sys

from floorplan_check import read_def, read_lef_sizes

UTILIZATION = 48.0
ROUNDING = 0.5
TOLERANCE = 0.001
PHYSICAL_ONLY = ("FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--aspect", type=float, required=True, help="the width over the height of die and core")
    args = parser.parse_args()
    print("holds: die and core equal to the fixed outline, utilization at most "
          f"{UTILIZATION + ROUNDING}%, aspect {args.aspect}")
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)

    faults = []
    x0, y0, x1, y1 = design["die"]
    rows = design["rows"]
    if not rows:
        print("FAIL the DEF has no rows")
        return 1
    row_height = 0.27
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    for label, found, fixed in (("die", design["die"], args.die), ("core", core, args.core)):
        if any(abs(a - b) > TOLERANCE for a, b in zip(found, fixed)):
            faults.append(f"{label} ({' '.join(f'{v:.3f}' for v in found)}) differs from the fixed outline "
                          f"({' '.join(f'{v:.3f}' for v in fixed)})")
    for label, width, height in (("die", x1 - x0, y1 - y0), ("core", core_width, core_height)):
        if abs(width / height - args.aspect) > 0.01:
            faults.append(f"{label} aspect {width / height:.3f}, not {args.aspect}")

    area = 0.0
    for name, (master, *_) in design["components"].items():
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            faults.append(f"{name} has no size in the LEF ({master})")
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100 * area / (core_width * core_height)
    if utilization > UTILIZATION + ROUNDING:
        faults.append(f"utilization {utilization:.2f}%, over {UTILIZATION}%")

    print(f"utilization_pct: {utilization:.2f}")
    print(f"die_um: {x1 - x0:.3f} x {y1 - y0:.3f}")
    print(f"core_um: {core_width:.3f} x {core_height:.3f}")
    print(f"aspect: {core_width / core_height:.4f}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("utilization check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
