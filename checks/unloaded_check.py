#!/usr/bin/env python3
"""Fails on every cell of a DEF of which no output drives a load, an instance input or a block port. Fill, tap
and decap cells are left out; a cell with some unused outputs passes when one output is loaded. A listed class
(the spare pool) may stay unloaded, by name prefix and master, and is counted apart, as are the cells named in a
listed file (gates that an ECO released)."""

import argparse
import sys

from floorplan_check import read_def

PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def read_lef_pins(paths):
    """Class and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                masters[macro] = {"class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--listed", help="name prefix of the cells that may stay unloaded")
    parser.add_argument("--listed-masters", nargs="+", default=[], help="the only masters of the listed class")
    parser.add_argument("--listed-file", help="names of released cells that may stay unloaded, one a line")
    parser.add_argument("--used", help="names of listed-class cells that an ECO took into use, which must drive a load")
    args = parser.parse_args()
    masters = read_lef_pins(args.lef)
    design = read_def(args.def_file)

    faults = []
    released_names = set()
    if args.listed_file:
        released_names = {line.strip().replace("\\", "") for line in open(args.listed_file) if line.strip()}
        for name in sorted(released_names - set(design["components"])):
            faults.append(f"released cell {name} is not in the DEF")
    used_names = set()
    if args.used:
        used_names = {line.strip().replace("\\", "") for line in open(args.used) if line.strip()}
        for name in sorted(used_names - set(design["components"])):
            faults.append(f"used cell {name} is not in the DEF")
    unknown = {master for master, *_ in design["components"].values() if master not in masters}
    for master in sorted(unknown):
        faults.append(f"{master} is in no LEF")

    # loaded outputs
    strangers = set()
    loaded = set()
    for net, (terminals, _) in design["nets"].items():
        drivers = []
        has_load = False
        for inst, pin in terminals:
            if inst == "PIN":
                has_load = True
                continue
            if inst not in design["components"]:
                strangers.add(inst)
                continue
            master = design["components"][inst][0]
            if master in unknown:
                continue
            direction = masters[master]["pins"].get(pin, {}).get("direction")
            if direction == "INPUT":
                has_load = True
            elif direction == "OUTPUT":
                drivers.append(inst)
            elif direction is None:
                faults.append(f"net {net} reaches {inst}/{pin}, which {master} does not have")
        if has_load:
            loaded.update(drivers)
    if strangers:
        faults.append(f"nets reach {len(strangers)} instances that are no placed component, such as {min(strangers)}")

    checked = 0
    unloaded = []
    listed = []
    released = []
    for name, (master, *_) in sorted(design["components"].items()):
        if master in unknown or masters[master]["class"].startswith(PHYSICAL_ONLY):
            continue
        checked += 1
        if name in loaded:
            continue
        if args.listed and name.startswith(args.listed) and master in args.listed_masters and name not in used_names:
            listed.append(name)
        elif name in released_names:
            released.append(name)
        else:
            unloaded.append((name, master))
    if not checked:
        faults.append("no cells checked")
    for name in sorted(released_names & loaded):
        faults.append(f"released cell {name} still drives a load")

    print(f"cells checked: {checked}")
    if args.listed:
        print(f"listed unloaded cells ({args.listed}*): {len(listed)}")
    if args.used:
        print(f"used cells of the listed class ({args.used}): {len(used_names)}")
    if args.listed_file:
        print(f"released unloaded cells ({args.listed_file}): {len(released)} of {len(released_names)}")
    print(f"unloaded cells: {len(unloaded)}")
    for name, master in unloaded:
        print(f"FAIL {name} ({master}) drives no load")
    for fault in faults:
        print(f"FAIL {fault}")
    failed = bool(unloaded or faults)
    print("unloaded check:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
