#!/usr/bin/env python3
"""Holds the share of SLVT cells in a DEF to the specification's 35%."""

import argparse
import sys

from floorplan_check import read_def

LIMIT = 35.0
NOT_COUNTED = ("FILLER", "DECAP", "TAPCELL", "fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    design = read_def(args.def_file)

    flavors = {"R": 0, "L": 0, "SL": 0}
    for master, *_ in design["components"].values():
        if master.startswith(NOT_COUNTED):
            continue
        flavor = master.rsplit("_", 1)[-1]
        flavors[flavor] = flavors.get(flavor, 0) + 1
    cells = sum(flavors.values())
    share = 100 * flavors["SL"] / cells if cells else 100.0

    print(f"cells: {cells}")
    for flavor, count in sorted(flavors.items()):
        print(f"cells_{flavor}VT: {count}")
    print(f"slvt_pct: {share:.2f}")
    failed = not cells or share > LIMIT
    if not cells:
        print("FAIL no cells counted")
    elif failed:
        print(f"FAIL SLVT share {share:.2f}%, over {LIMIT}%")
    print("slvt check:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
