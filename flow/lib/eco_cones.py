#!/usr/bin/env python3
"""Functional patch of an ECO: the planned new and changed registers of a synthesized netlist and their cones,
written as Tcl lists for the layout stage."""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import read_netlist  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO = re.compile(r"^fakeram")


class Netlist:
    def __init__(self, path):
        self.module, self.instances, self.loads = read_netlist(path)
        self.ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)", open(path).read(), re.M))
        self.driver = {}
        for name, (master, nets) in self.instances.items():
            for pin, net in nets.items():
                if pin in OUTPUT_PINS or (MACRO.match(master) and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
        text = open(path).read()
        for name, body in re.findall(r"^\s*fakeram\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
            name = name.lstrip("\\")
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", body):
                bits = [net.strip().lstrip("\\") for net in nets.split(",")]
                for index, net in enumerate(reversed(bits)):
                    if pin.startswith("rd_out"):
                        self.driver[net] = (name, f"{pin}[{index}]")
                    else:
                        self.loads[net].append((name, f"{pin}[{index}]"))
                        self.instances[name][1][f"{pin}[{index}]"] = net
        self.registers = {name for name, (master, _) in self.instances.items() if REGISTER.match(master)}
        self.memo = {}

    def is_port_net(self, net):
        return net.split("[")[0] in self.ports

    def leaf(self, net):
        """A register output, macro output or input port that ends a cone, or None for a gate output."""
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if REGISTER.match(master) or MACRO.match(master):
                return ("reg" if REGISTER.match(master) else "macro", name, pin)
            return None
        if self.is_port_net(net) or net.startswith("1'b"):
            return ("port", net, "")
        raise ValueError(f"net {net} has no driver")

    def digest(self, net):
        """A hash of the cone behind a net, with its leaves named."""
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf:
            text = "/".join(leaf)
        else:
            name, out_pin = self.driver[net]
            master, nets = self.instances[name]
            inputs = ",".join(f"{pin}={self.digest(nets[pin])}" for pin in sorted(nets) if pin not in OUTPUT_PINS)
            text = f"{master}.{out_pin}({inputs})"
        value = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = value
        return value

    def cone(self, net, gates):
        """The gates behind a net, up to its leaves."""
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.leaf(net):
                continue
            seen.add(net)
            name, _ = self.driver[net]
            gates.add(name)
            for pin, input_net in self.instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    stack.append(input_net)
        return gates


def register_inputs(netlist, name):
    nets = netlist.instances[name][1]
    return {pin: net for pin, net in nets.items() if pin not in OUTPUT_PINS}


def rtl_name(name):
    return re.sub(r"\$_[A-Z_]+$", "", name)


def tcl_word(text):
    return "{" + text + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--prefix", required=True, help="prefix of the new gates and nets")
    parser.add_argument("--tcl", required=True, help="the patch, as Tcl lists")
    parser.add_argument("--summary", required=True, help="the patch, as JSON")
    parser.add_argument("--planned", required=True, help="the registers that the plan adds and changes, by RTL name")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)

    # registers by name
    removed = sorted(old.registers - new.registers)
    added = sorted(new.registers - old.registers)
    # Two synthesis runs seldom give the same structure, so the changed registers are the planned ones,
    # and the proof of the final netlist against the patched RTL shows that nothing else changed.
    planned = {}
    for line in open(args.planned):
        words = line.split()
        if words and not words[0].startswith("#"):
            planned[words[0]] = words[1]
    changed = sorted(name for name in new.registers & old.registers if planned.get(rtl_name(name)) == "changed")

    # a register that the patched RTL no longer has leaves the layout too
    found = {rtl_name(name): "removed" for name in removed}
    found.update({rtl_name(name): "added" for name in added})
    found.update({rtl_name(name): "changed" for name in changed})
    if found != planned:
        for name in sorted(set(found) | set(planned)):
            if found.get(name) != planned.get(name):
                print(f"{name}: planned {planned.get(name, 'unchanged')}, found {found.get(name, 'unchanged')}",
                      file=sys.stderr)
        raise SystemExit("the registers that the patch adds and changes differ from the plan")

    # cones of the new and changed registers
    eco_registers = added + changed
    gates = set()
    for name in eco_registers:
        for pin, net in register_inputs(new, name).items():
            if pin != "CLK":
                new.cone(net, gates)

    # nets named anew, leaves by their driver's name
    net_names = {}

    def reference(net):
        leaf = new.leaf(net)
        if leaf and leaf[0] == "reg" and leaf[1] in added:
            kind = "new"
        elif leaf:
            return f"{leaf[0]} {tcl_word(leaf[1])} {leaf[2]}"
        else:
            kind = "new"
        if net not in net_names:
            net_names[net] = f"{args.prefix}net_{len(net_names)}"
        return f"new {net_names[net]}"

    lines = ["# generated by flow/lib/eco_cones.py, do not edit"]
    lines.append("set eco_gates {")
    gate_names = {}
    for index, name in enumerate(sorted(gates)):
        gate_names[name] = f"{args.prefix}gate_{index}"
        master, nets = new.instances[name]
        pins = " ".join(f"{pin} {tcl_word(reference(net))}" for pin, net in sorted(nets.items()))
        lines.append(f"    {{{gate_names[name]} {master} {{{pins}}}}}")
    lines.append("}")

    lines.append("set eco_new_flops {")
    for name in added:
        master, nets = new.instances[name]
        pins = " ".join(f"{pin} {tcl_word(reference(net))}" for pin, net in sorted(nets.items()) if pin != "CLK")
        lines.append(f"    {{{tcl_word(name)} {master} {tcl_word(nets['CLK'])} {{{pins}}}}}")
    lines.append("}")

    lines.append("set eco_changed {")
    for name in changed:
        master, nets = new.instances[name]
        pins = " ".join(f"{pin} {tcl_word(reference(net))}" for pin, net in sorted(nets.items())
                        if pin not in OUTPUT_PINS and pin != "CLK")
        lines.append(f"    {{{tcl_word(name)} {{{pins}}}}}")
    lines.append("}")

    lines.append("set eco_removed {")
    for name in removed:
        lines.append(f"    {tcl_word(name)}")
    lines.append("}")

    # the new flops' clock nets, by the existing registers that share them
    lines.append("set eco_clock_siblings {")
    for net in sorted({new.instances[name][1]["CLK"] for name in added}):
        siblings = sorted(name for name, pin in new.loads[net] if pin == "CLK" and name in old.registers)
        lines.append(f"    {tcl_word(net)} {{{' '.join(tcl_word(name) for name in siblings)}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # Bounds for the layout, from the cone: repair may add one cell for each new or changed register, and
    # the router moves about a quarter as many neighbouring nets again (13% in a trial on release 1.0).
    leaves = {reference(net) for name in gates for pin, net in new.instances[name][1].items()
              if pin not in OUTPUT_PINS and not reference(net).startswith("new")}
    repair = len(added) + len(changed)
    touched = len(net_names) + len(leaves) + 3 * len(added) + len(changed) + 4 * len(removed) + repair
    bounds = {
        "cells_added_max": len(gates) + len(added) + repair,
        "nets_rerouted_max": round(1.25 * touched),
        "terms": {"cone_nets": len(net_names), "release_nets_read": len(leaves), "new_flops": len(added),
                  "changed_registers": len(changed), "removed_registers": len(removed), "repair_allowance": repair},
    }

    masters = defaultdict(int)
    for name in gates:
        masters[new.instances[name][0]] += 1
    summary = {
        "removed_registers": removed,
        "added_registers": added,
        "changed_registers": changed,
        "cone_gates": len(gates),
        "cone_nets": len(net_names),
        "gate_masters": dict(sorted(masters.items())),
        "bounds": bounds,
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{len(added)} new, {len(changed)} changed and {len(removed)} removed registers, {len(gates)} gates in the cones, "
          f"{len(net_names)} new nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
