#!/usr/bin/env python3
"""Figures for tracing a static drop, read from a sign-off run's drop analysis and the final DEF.

  macros RUN...       the drop at each frame buffer macro's supply node, per rail, from the voltage files of
                      each run's ir folder (a run is a sign-off run folder)
  logic RUN DEF X0 X1 the logic's power in a band of x (um) by 20 um of y, from the instance powers that the
                      run's drop analysis was given
  stacks DEF BOXES    the supply vias of each net within each box, by via, from the DEF's special nets;
                      BOXES is name=x0,y0,x1,y1 (um)
  inputs RUN DIR      writes the inputs of drop_split.tcl from the run's drop analysis: the instance powers
                      (powers.txt), the layers' resistances (ohms.txt) and, for each net, its source points
                      (VDD.vsrc, VSS.vsrc: x, y, size in um and volts)
  split CSV...        the worst drop at the macros and over all instances in each voltage file of
                      drop_split.tcl, with the rail read from the file's name (VDD or VSS)
  strap FEEDS MAG SIGN
                      a one-dimensional model of one M9 strap of 1.6 um at 0.401 ohm a square, held at 0 V at
                      the feeds (y in um, comma-separated), loaded by a 256x128 macro's 10.5 mA and a 256x64
                      macro's 7.65 mA (7.36 and 5.35 mW at 0.7 V), each shared evenly over the M8 straps that
                      cross the strap at the given y
"""

import collections
import csv
import os
import re
import sys

MACROS = [f"u_{kind}_buf{i}.u_{part}" for kind in ("llr", "acc") for i in (0, 1) for part in ("mag", "sign")]


def macros(runs):
    for run in runs:
        for net in ("VDD", "VSS"):
            found = {}
            with open(f"{run}/ir/{net}.voltage.csv") as handle:
                for row in csv.DictReader(handle):
                    if row["Instance"] in MACROS:
                        volts = float(row["Voltage"])
                        found[row["Instance"]] = (0.7 - volts) if net == "VDD" else volts
            missing = [name for name in MACROS if name not in found]
            if missing:
                sys.exit(f"{run}: {net} has no node for {', '.join(missing)}")
            for name in MACROS:
                print(f"{run} {net} {name} {found[name] * 1e3:.1f} mV")


def instance_powers(run):
    text = open(f"{run}/ir/VDD.tcl").read()
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", text)
    if not match:
        sys.exit(f"{run}: no instance powers in ir/VDD.tcl")
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    return {tokens[i].replace("\\", ""): float(tokens[i + 1]) for i in range(0, len(tokens), 2)}


def placements(def_path):
    found = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    found[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                               int(match.group(4)) / 1000)
    return found


def logic(run, def_path, x0, x1):
    powers = instance_powers(run)
    placed = placements(def_path)
    unplaced = [name for name in powers if name not in placed]
    if unplaced:
        sys.exit(f"{len(unplaced)} powered instances not in the DEF, for example {unplaced[0]}")
    total = 0.0
    band = collections.Counter()
    for name, watts in powers.items():
        master, x, y = placed[name]
        if master.startswith("fakeram"):
            continue
        total += watts
        if x0 <= x <= x1:
            band[int(y // 20) * 20] += watts
    print(f"logic power {total * 1e3:.2f} mW; in x {x0} to {x1} um: {sum(band.values()) * 1e3:.2f} mW")
    print(" ".join(f"y {y}: {watts * 1e3:.2f}" for y, watts in sorted(band.items())))


def stacks(def_path, boxes):
    shapes = {"VDD": [], "VSS": []}
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            if net not in shapes:
                continue
            match = re.search(r"(?:NEW|ROUTED)\s+M\d\s+\d+.*?\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)\s*$", line.strip())
            if match and not match.group(3).startswith("("):
                shapes[net].append((re.sub(r"_\d+$", "", match.group(3)), float(match.group(1)) / 1000,
                                    float(match.group(2)) / 1000))
    if not shapes["VDD"] or not shapes["VSS"]:
        sys.exit("no supply vias read from the DEF")
    for box in boxes:
        name, corners = box.split("=")
        x0, y0, x1, y1 = (float(value) for value in corners.split(","))
        for net, vias in shapes.items():
            count = collections.Counter(via for via, x, y in vias if x0 <= x <= x1 and y0 <= y <= y1)
            print(f"{name} {net}: {sum(count.values())} vias, " + ", ".join(f"{via} {n}" for via, n in sorted(count.items())))


def strap(feeds, mag, sign):
    ohms_per_um = 0.401 / 1.6
    loads = [(y, 10.5e-3 / len(mag)) for y in mag] + [(y, 7.65e-3 / len(sign)) for y in sign]
    low, high = min(feeds), max(feeds)

    def segment(y):
        if y < low:
            return ("end", low)
        if y > high:
            return ("end", high)
        return ("between", max(f for f in feeds if f <= y), min(f for f in feeds if f >= y))

    worst = 0.0
    for y, _ in sorted(loads):
        here = segment(y)
        drop = 0.0
        for other, amps in loads:
            if segment(other) != here:
                continue
            if here[0] == "end":
                drop += amps * ohms_per_um * min(abs(y - here[1]), abs(other - here[1]))
            elif here[2] > here[1]:
                a, b = here[1], here[2]
                drop += amps * ohms_per_um * (min(y, other) - a) * (b - max(y, other)) / (b - a)
        worst = max(worst, drop)
        print(f"y {y:.2f} um: {drop * 1e3:.2f} mV")
    print(f"worst {worst * 1e3:.2f} mV")


def inputs(run, folder):
    import os
    os.makedirs(folder, exist_ok=True)
    powers = instance_powers(run)
    with open(f"{folder}/powers.txt", "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name} {watts!r}\n")
    for net, volts in (("VDD", 0.7), ("VSS", 0.0)):
        text = open(f"{run}/ir/{net}.tcl").read()
        match = re.search(r"set ::so::sources \[list (.*)\]\n", text)
        ohms = re.search(r"set ::so::ohms \[list (.*?)\]\n", text)
        if not match or not ohms:
            sys.exit(f"{run}: no sources or resistances in ir/{net}.tcl")
        boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
        if not boxes:
            sys.exit(f"{run}: no source boxes read for {net}")
        with open(f"{folder}/{net}.vsrc", "w") as handle:
            for layer, x0, y0, x1, y1 in boxes:
                x0, y0, x1, y1 = (int(value) / 1000 for value in (x0, y0, x1, y1))
                handle.write(f"{(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}, {min(x1 - x0, y1 - y0):.3f}, {volts}\n")
        tokens = re.findall(r'"([^"]*)"', ohms.group(1))
        with open(f"{folder}/ohms.txt", "w") as handle:
            for i in range(0, len(tokens), 2):
                handle.write(f"{tokens[i]} {tokens[i + 1]}\n")
        print(f"{net}: {len(boxes)} source points")
    print(f"{len(powers)} instance powers")


def split(paths):
    for path in paths:
        rail = "VDD" if "VDD" in os.path.basename(path) else "VSS"
        worst = (0.0, None)
        at_macros = {}
        with open(path) as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = (0.7 - volts) if rail == "VDD" else volts
                if drop > worst[0]:
                    worst = (drop, row["Instance"])
                if row["Instance"] in MACROS:
                    at_macros[row["Instance"]] = drop
        if worst[1] is None:
            sys.exit(f"{path}: no instance read")
        print(f"{path}: worst {worst[0] * 1e3:.1f} mV at {worst[1]}; macros "
              + " ".join(f"{name.replace('u_', '').replace('.', '/')} {at_macros.get(name, float('nan')) * 1e3:.1f}" for name in MACROS))


def numbers(text):
    return [float(value) for value in text.split(",")]


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    command, args = sys.argv[1], sys.argv[2:]
    if command == "macros":
        macros(args)
    elif command == "logic" and len(args) == 4:
        logic(args[0], args[1], float(args[2]), float(args[3]))
    elif command == "stacks" and len(args) >= 2:
        stacks(args[0], args[1:])
    elif command == "inputs" and len(args) == 2:
        inputs(args[0], args[1])
    elif command == "split":
        split(args)
    elif command == "strap" and len(args) == 3:
        strap(numbers(args[0]), numbers(args[1]), numbers(args[2]))
    else:
        sys.exit(__doc__)
