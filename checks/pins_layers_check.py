#!/usr/bin/env python3
"""Holds a routed DEF to the specification's pin sides and layers: signals on M1 to M7, supplies on M8 and M9
beside the rails of the rows on M1 and M2."""

import argparse
import re
import sys

from floorplan_check import SIDES, read_def

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_WIRE_LAYERS = {"M1", "M2", "M8", "M9"}
SUPPLY_PIN_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD", "VSS"}


def matches(pin, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), pin) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    design = read_def(args.def_file)
    x0, y0, x1, y1 = design["die"]
    edges = {"west": x0, "east": x1, "south": y0, "north": y1}

    faults = []
    signal_pins = 0
    for pin, (layer, x, y) in design["pins"].items():
        if pin in SUPPLIES:
            if layer not in SUPPLY_PIN_LAYERS:
                faults.append(f"supply pin {pin} is on {layer}")
            continue
        signal_pins += 1
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pin {pin} is on {layer}")
        sides = [side for side, patterns in SIDES.items() if any(matches(pin, p) for p in patterns)]
        if not sides:
            faults.append(f"pin {pin} has no side in the specification")
            continue
        side = sides[0]
        distance = abs((x if side in ("west", "east") else y) - edges[side])
        if distance > 1.0:
            faults.append(f"pin {pin} is not on the {side} edge")
    if not any(pin in SUPPLIES for pin in design["pins"]):
        faults.append("the block has no supply pins")

    routed = sum(1 for terminals, layers in design["nets"].values() if layers)
    high = sorted(net for net, (terminals, layers) in design["nets"].items() if layers - SIGNAL_LAYERS)
    if high:
        faults.append(f"{len(high)} signal nets have wires outside M1 to M7, such as {high[0]}")
    if not routed:
        faults.append("no signal net is routed")
    strays = design["special_layers"] - SUPPLY_WIRE_LAYERS
    if strays:
        faults.append(f"supply wires on {', '.join(sorted(strays))}")
    if not {"M8", "M9"} <= design["special_layers"]:
        faults.append("the supply has no straps on both M8 and M9")

    print(f"signal_pins: {signal_pins}")
    print(f"routed_nets: {routed}")
    print(f"supply_wire_layers: {' '.join(sorted(design['special_layers']))}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print("pins and layers check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
