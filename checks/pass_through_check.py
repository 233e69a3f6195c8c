#!/usr/bin/env python3
"""Holds the transmit pass-through of the final netlist to exactly two flop stages from each tx_in bit to the
same tx_out bit, without inversion, and its pins to bit order on the north and south edges of the DEF."""

import argparse
import re
import sys

from floorplan_check import read_def

BITS = 256
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    drivers = {}
    cells = {}
    aliases = {}
    for match in re.finditer(rf"^\s*assign\s+({NAME})\s*=\s*({NAME})\s*;", body, re.M):
        aliases[clean(match.group(1))] = clean(match.group(2))
    for match in re.finditer(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*?)\);", body, re.M | re.S):
        master, inst, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "inout", "module", "assign"):
            continue
        connections = {pin: clean(net) for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({NAME})\s*\)", pins)}
        cells[inst] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (inst, pin)
    return cells, drivers, aliases


def trace(port, source, cells, drivers, aliases):
    """Stages and inversions from the output port back to the input port, or a fault."""
    net = aliases.get(port, port)
    stages = inversions = 0
    for _ in range(64):
        if net == source:
            return stages, inversions, None
        if net not in drivers:
            return stages, inversions, f"{port} reaches {net}, which no cell drives, before {source}"
        inst, pin = drivers[net]
        master, connections = cells[inst]
        if master.startswith("SDFH"):
            stages += 1
            inversions += pin == "QN"
            net = connections.get("D")
        elif master.startswith(("BUF", "HB")):
            net = connections.get("A")
        elif master.startswith(("INV", "CKINV")):
            inversions += 1
            net = connections.get("A")
        else:
            return stages, inversions, f"{port} passes through {inst} ({master})"
        net = aliases.get(net, net)
    return stages, inversions, f"{port} does not reach {source}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    args = parser.parse_args()
    cells, drivers, aliases = read_netlist(args.netlist)
    design = read_def(args.def_file)

    faults = []
    x0, y0, x1, y1 = design["die"]
    for prefix, edge in (("tx_in", y1), ("tx_out", y0)):
        names = [f"{prefix}_data[{bit}]" for bit in range(BITS)] + [f"{prefix}_valid"]
        missing = [name for name in names if name not in design["pins"]]
        if missing:
            faults.append(f"{len(missing)} {prefix} pins are missing, such as {missing[0]}")
            continue
        xs = [design["pins"][name][1] for name in names]
        if any(b <= a for a, b in zip(xs, xs[1:])):
            faults.append(f"{prefix} pins are not in bit order from west to east")
        off_edge = [name for name in names if abs(design["pins"][name][2] - edge) > 1.0]
        if off_edge:
            faults.append(f"{off_edge[0]} is not on the {'north' if prefix == 'tx_in' else 'south'} edge")

    pairs = [(f"tx_out_data[{bit}]", f"tx_in_data[{bit}]") for bit in range(BITS)] + [("tx_out_valid", "tx_in_valid")]
    counts = {}
    for port, source in pairs:
        stages, inversions, fault = trace(port, source, cells, drivers, aliases)
        if fault:
            faults.append(fault)
        elif stages != 2:
            faults.append(f"{source} reaches {port} through {stages} flop stages")
        elif inversions % 2:
            faults.append(f"{port} is the complement of {source}")
        counts[stages] = counts.get(stages, 0) + 1

    print("stages: " + ", ".join(f"{count} bits at {stages}" for stages, count in sorted(counts.items())))
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print("pass-through check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
