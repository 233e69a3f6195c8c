#!/usr/bin/env python3
"""Holds the scripted cells of a routed DEF within 2 um of the sites that the slice script gave them."""

import argparse
import math
import re
import sys

from floorplan_check import read_def

REACH = 2.0
REGISTERS = re.compile(r"u_core\.g_lane\[\d+\]\.u_lane\.|u_core\.(llr_rd_q|acc_rd_q)\[|u_tx\.stage[12]_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sites")
    parser.add_argument("def_file")
    args = parser.parse_args()
    design = read_def(args.def_file)

    sites = {}
    for line in open(args.sites):
        name, x, y = line.split()
        sites[name] = (float(x), float(y))
    registers = {name: site for name, site in sites.items() if REGISTERS.match(name)}

    faults = []
    worst = 0.0
    for name, (x, y) in registers.items():
        if name not in design["components"]:
            faults.append(f"{name} is missing from the layout")
            continue
        _, placed_x, placed_y, _, _ = design["components"][name]
        shift = math.hypot(placed_x - x, placed_y - y)
        worst = max(worst, shift)
        if shift > REACH:
            faults.append(f"{name} stands {shift:.2f} um from its site")

    print(f"scripted_registers: {len(registers)}")
    print(f"largest_shift_um: {worst:.3f}")
    if not registers:
        faults.append("the sites file names no lane, read or pass-through register")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print("slice sites check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
