#!/usr/bin/env python3
"""Launch and capture pins of a patch's new paths, with the fewest cells on each, for a hold estimate."""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_spares import read_patch  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--spares", required=True, help="the mapping's summary")
    parser.add_argument("--out", required=True, help="one 'capture launch cells' line per register pair")
    args = parser.parse_args()
    patch = read_patch(args.patch)
    assignments = json.load(open(args.spares))["assignments"]

    # nets of the cone: driver gate and its input references
    driver = {}
    for gate in patch["gates"]:
        inputs = [ref for pin, ref in gate["pins"].items() if pin not in OUTPUTS]
        for pin, ref in gate["pins"].items():
            if pin in OUTPUTS:
                driver[ref[1]] = inputs
    new_flops = {flop["pins"]["QN"][1]: flop["name"] for flop in patch["new_flops"] if "QN" in flop["pins"]}

    def launches(ref, depth, found):
        if ref[0] == "new" and ref[1] in new_flops:
            name = assignments[new_flops[ref[1]]]["spare"]
            found[name] = min(found.get(name, depth), depth)
        elif ref[0] == "new":
            for item in driver[ref[1]]:
                launches(item, depth + 1, found)
        elif ref[0] in ("reg", "macro"):
            name = ref[1]
            found[name] = min(found.get(name, depth), depth)

    pairs = defaultdict(dict)
    captures = [(assignments[flop["name"]]["spare"], flop["pins"]) for flop in patch["new_flops"]]
    captures += [(change["name"], change["pins"]) for change in patch["changed"]]
    for capture, pins in captures:
        for pin in ("D",):
            if pin in pins:
                launches(pins[pin], 0, pairs[capture])
    with open(args.out, "w") as handle:
        for capture, found in sorted(pairs.items()):
            for launch, cells in sorted(found.items()):
                handle.write(f"{capture} {launch} {cells}\n")
    print(f"{sum(len(found) for found in pairs.values())} register pairs into {len(pairs)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
