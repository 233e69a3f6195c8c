#!/usr/bin/env python3
"""The placed spare pool against the plan of release 3.1: clusters and their mix by region, ties, open outputs,
no spare on a scan chain, every spare fixed near its cluster's center and every spare flop on the clock tree."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from floorplan_check import read_def
from unloaded_check import read_lef_pins

SUFFIX = "_ASAP7_75t_R"
LANE_MIX = {"SDFHx1": 1, "FAx1": 1, "INVx1": 3, "XOR2x2": 2, "NAND2x1": 1, "NOR2x1": 1, "AND2x2": 1, "OR2x2": 1,
            "AO22x1": 1, "BUFx2": 1}
CENTRAL_MIX = {"SDFHx1": 5, "FAx1": 5, "XOR2x2": 5, "INVx1": 3, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 2, "OR2x2": 3,
               "AO22x1": 2, "BUFx2": 2}
PLAN = {"lane": (128, LANE_MIX), "spine": (10, CENTRAL_MIX), "control": (4, CENTRAL_MIX), "output": (5, CENTRAL_MIX)}
INPUTS_PER_TIE = 32
CLUSTER_RADIUS_UM = 5.0
CLUSTER = re.compile(r"^spare_((lane)\d+[we]|(spine|control|output)\d+)_(\w+?)_(\d+)$")


def cluster_names(region, count):
    if region == "lane":
        return [f"lane{index // 2}{'we'[index % 2]}" for index in range(count)]
    return [f"{region}{index}" for index in range(count)]


def clock_nets(path):
    """Nets that the DEF marks as clock nets."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    found = set()
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and re.search(r"\+\s+USE\s+CLOCK", entry):
            found.add(match.group(1).replace("\\", ""))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("chains", help="scan chain order: one 'chain instance' line per flop")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-nets", nargs="*", default=[], help="nets taken as clock nets, such as clk before the tree")
    parser.add_argument("--used", help="spares that an ECO took into use, one a line: their pins may leave the ties")
    parser.add_argument("--clusters", nargs="*", default=[],
                        help="REGION=COUNT, to judge a cut of the layout against fewer clusters than the plan's")
    args = parser.parse_args()
    plan = dict(PLAN)
    for item in args.clusters:
        region, count = item.split("=")
        plan[region] = (int(count), plan[region][1])

    masters = read_lef_pins(args.lef)
    design = read_def(args.def_file)
    clocks = clock_nets(args.def_file) | set(args.clock_nets)
    faults = []
    used = set()
    if args.used:
        used = {line.strip().replace("\\", "") for line in open(args.used) if line.strip()}

    # spares by cluster
    spares = {name: entry for name, entry in design["components"].items() if name.startswith("spare_")}
    clusters = defaultdict(list)
    for name, (master, *_) in spares.items():
        match = CLUSTER.match(name)
        if not match:
            faults.append(f"{name} does not follow spare_<cluster>_<kind>_<n>")
            continue
        clusters[match.group(1)].append(name)

    # mix by region
    expected = {}
    for region, (count, mix) in plan.items():
        for cluster in cluster_names(region, count):
            expected[cluster] = mix
    kinds_by_region = defaultdict(Counter)
    for cluster in sorted(set(clusters) - set(expected)):
        faults.append(f"cluster {cluster} is not in the plan")
    for cluster, mix in expected.items():
        region = re.match(r"[a-z]+", cluster).group(0)
        found = Counter(spares[name][0] for name in clusters.get(cluster, []))
        kinds_by_region[region].update(found)
        inputs = sum(sum(1 for pin, info in masters[kind + SUFFIX]["pins"].items()
                         if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and pin != "CLK") * number
                     for kind, number in mix.items())
        wanted = Counter({kind + SUFFIX: number for kind, number in mix.items()})
        wanted["TIELOx1" + SUFFIX] = math.ceil(inputs / INPUTS_PER_TIE)
        if found != wanted:
            missing = wanted - found
            extra = found - wanted
            faults.append(f"cluster {cluster}: missing {dict(missing) or 'none'}, extra {dict(extra) or 'none'}")

    # ties, open outputs and the clock
    drivers = {}
    terminals_of = {}
    net_of = {}
    for net, (terminals, _) in design["nets"].items():
        terminals_of[net] = terminals
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst in design["components"]:
                master = design["components"][inst][0]
                if masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net] = (inst, pin)
    for name in sorted(used - set(spares)):
        faults.append(f"used spare {name} is not in the DEF")
    for name, (master, x, y, orient, status) in sorted(spares.items()):
        if status != "FIXED":
            faults.append(f"{name} is {status}, not fixed")
        if master not in masters:
            faults.append(f"{name}: {master} is in no LEF")
            continue
        cluster = CLUSTER.match(name).group(1) if CLUSTER.match(name) else None
        for pin, info in masters[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if name in used and pin != "CLK":
                continue
            if info["direction"] == "INPUT" and pin == "CLK":
                if net is None or net not in clocks:
                    faults.append(f"{name}/CLK is on no clock net")
            elif info["direction"] == "INPUT":
                driver = drivers.get(net)
                if driver is None:
                    faults.append(f"{name}/{pin} floats")
                elif not (driver[0].startswith(f"spare_{cluster}_tie_") and driver[1] == "L"):
                    faults.append(f"{name}/{pin} is driven by {driver[0]}/{driver[1]}, not by a tie of its cluster")
            elif info["direction"] == "OUTPUT" and net is not None:
                loads = [t for t in terminals_of[net] if t != (name, pin)]
                if loads and not master.startswith("TIELO"):
                    faults.append(f"{name}/{pin} drives {len(loads)} loads, such as {loads[0][0]}/{loads[0][1]}")

    # compact clusters
    for cluster, names in sorted(clusters.items()):
        points = [spares[name][1:3] for name in names]
        center_x = sum(point[0] for point in points) / len(points)
        center_y = sum(point[1] for point in points) / len(points)
        for name, (x, y) in zip(names, points):
            distance = abs(x - center_x) + abs(y - center_y)
            if distance > CLUSTER_RADIUS_UM:
                faults.append(f"{name} stands {distance:.1f} um from its cluster's center")

    # scan chains
    on_chains = [line.split()[1] for line in open(args.chains) if len(line.split()) == 2]
    if not on_chains:
        faults.append(f"{args.chains} lists no flop")
    for name in on_chains:
        if name.startswith("spare_") and name not in used:
            faults.append(f"{name} is on scan chain")

    print(f"spare cells: {len(spares)} in {len(clusters)} clusters")
    if args.used:
        print(f"taken into use by the ECO: {len(used)}")
    for region in plan:
        counts = ", ".join(f"{kind.removesuffix(SUFFIX)} {number}" for kind, number in sorted(kinds_by_region[region].items()))
        print(f"  {region}: {counts or 'none'}")
    if not spares:
        faults.append("no spare cells")
    for fault in faults:
        print(f"FAIL {fault}")
    failed = bool(faults)
    print("spare pool check:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
