#!/usr/bin/env python3
"""Scan chain description of a stitched netlist, traced from scan_in to scan_out."""

import re
import sys
from collections import defaultdict

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """The module name, the instances as {name: (master, {pin: net})} and the loads of each net as
    {net: [(instance, pin)]}."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    body = text[text.index(";") + 1:]
    instances = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for chunk in body.split(";"):
        match = statement.match(chunk)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        nets = {pin: clean(net) for pin, net in connection.findall(pins) if net.strip()}
        instances[name] = (master, nets)
        for pin, net in nets.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    return module, instances, loads


def next_stage(net, instances, loads, port):
    """The scan flops and the port that the net reaches through buffers and inverters, with the inversions."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append((port, inversions))
        for name, pin in loads[net]:
            master, nets = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in nets:
                pending.append((nets["Y"], inversions + bool(INVERTER.match(master))))
    return found


def main(argv):
    netlist, stitch_order, out = argv
    module, instances, loads = read_netlist(netlist)

    stitched = defaultdict(list)
    for line in open(stitch_order):
        words = line.split()
        if words:
            stitched[int(words[0])].append(words[1])

    chains = []
    errors = []
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        flops = []
        net, inversions = port_in, 0
        while True:
            reached = next_stage(net, instances, loads, port_out)
            if len(reached) != 1:
                errors.append(f"chain {chain}: after {len(flops)} flops the scan path reaches "
                              f"{len(reached)} scan inputs or ports: {[name for name, _ in reached][:4]}")
                break
            name, steps = reached[0]
            inversions += steps
            if name == port_out:
                break
            flops.append((name, inversions % 2))
            # the flop drives its scan output from QN, so each flop inverts
            inversions += 1
            net = instances[name][1]["QN"]
        order = [name for name, _ in flops]
        if order != stitched[chain]:
            errors.append(f"chain {chain}: the netlist order of {len(order)} flops differs from the stitch "
                          f"order of {len(stitched[chain])}")
        chains.append((chain, port_in, port_out, flops, inversions % 2))

    if errors:
        print("\n".join(errors), file=sys.stderr)
        return 1

    with open(out, "w") as description:
        description.write(f"# Scan chains of {module}, traced from its final netlist by flow/lib/scan_chains.py.\n"
                   "# Shift with scan_en at 1. Every flop takes its scan input on the rising edge of clk.\n"
                   "# Position 1 is next to scan_in. Polarity 1 marks a flop that holds the complement of the\n"
                   "# bit shifted in at scan_in, since each flop passes on its inverted output.\n\n")
        for chain, port_in, port_out, flops, inverted in chains:
            description.write(f"chain {chain} scan_in {port_in} scan_out {port_out} length {len(flops)} "
                       f"scan_out_inverted {inverted}\n")
        for chain, port_in, port_out, flops, inverted in chains:
            description.write(f"\nchain {chain}\n")
            for position, (name, polarity) in enumerate(flops, 1):
                description.write(f"{position} {polarity} {name}\n")
    lengths = [len(flops) for _, _, _, flops, _ in chains]
    print(f"wrote {out}: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          "in the stitch order")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
