#!/usr/bin/env python3
"""Draw commands for the clock tree over a picture of the whole die, which the picture script renders at a
fixed scale and centers on the die: each buffer and gate of the tree, and a line from each to the cells
that it drives, colored by level."""

import collections
import re
import sys

COLORS = ["white", "yellow", "orange", "red", "magenta", "cyan", "lime", "deepskyblue", "pink"]
OUTPUT_PINS = {"Y", "GCLK"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    masters = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[name] = (int(x), int(y))
        masters[name] = master
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    clock_pin = re.search(r"- clk \+ NET (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins, re.S)
    if not clock_pin:
        sys.exit(f"no placed pin clk in {path}")
    nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for block in re.split(r"\n\s*- ", nets_text)[1:]:
        header = block.split("+", 1)[0].split(";", 1)[0]
        name = header.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", header)
    return units, die, places, masters, clock_pin, nets


def is_clock_cell(master):
    return master.startswith(("BUF", "ICG", "CKINV", "INV"))


def main(def_path, width, height, resolution, out_path):
    width, height, resolution = int(width), int(height), float(resolution)
    units, die, places, masters, clock_pin, nets = read_def(def_path)
    pin_x, pin_y = int(clock_pin.group(2)), int(clock_pin.group(3))
    die_width = (die[2] - die[0]) / units / resolution
    die_height = (die[3] - die[1]) / units / resolution
    left = (width - die_width) / 2
    bottom = (height + die_height) / 2

    def point(x, y):
        return left + (x - die[0]) / units / resolution, bottom - (y - die[1]) / units / resolution

    output_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            if pin in OUTPUT_PINS and component in masters and is_clock_cell(masters[component]):
                output_net[component] = net

    # walk from the pin through buffers and gates
    edges = []
    cells = []
    front = [("PIN", (pin_x, pin_y), clock_pin.group(1))]
    level = 0
    seen = set()
    while front:
        following = []
        for _, origin, net in front:
            for component, pin in nets.get(net, []):
                if component == "PIN" or component in seen:
                    continue
                if component not in masters:
                    sys.exit(f"{component} on clock net {net} is not in the components of {def_path}")
                master = masters[component]
                if not is_clock_cell(master) or pin in OUTPUT_PINS or component not in output_net:
                    continue
                seen.add(component)
                edges.append((level, origin, places[component], 2))
                cells.append((level, places[component], master.startswith("ICG")))
                following.append((component, places[component], output_net[component]))
        front = following
        level += 1
    if not cells:
        sys.exit(f"no clock cell found below the pin clk in {def_path}")

    commands = ["fill none"]
    for edge_level in sorted({edge[0] for edge in edges}):
        lines = [edge for edge in edges if edge[0] == edge_level]
        commands.append(f"stroke {COLORS[min(edge_level, len(COLORS) - 1)]} stroke-width 2")
        for _, start, end, _ in lines:
            x1, y1 = point(*start)
            x2, y2 = point(*end)
            commands.append(f"line {x1:.0f},{y1:.0f} {x2:.0f},{y2:.0f}")
    for cell_level in sorted({cell[0] for cell in cells}):
        color = COLORS[min(cell_level, len(COLORS) - 1)]
        commands.append(f"fill {color} stroke {color} stroke-width 1")
        for _, place, gate in [cell for cell in cells if cell[0] == cell_level]:
            x, y = point(*place)
            size = 4 if gate else 2
            commands.append(f"rectangle {x - size:.0f},{y - size:.0f} {x + size:.0f},{y + size:.0f}")
    with open(out_path, "w") as out:
        out.write("\n".join(commands) + "\n")
    levels = collections.Counter(cell_level for cell_level, _, _ in cells)
    print("clock cells by level: " + ", ".join(f"{key}: {levels[key]}" for key in sorted(levels)))
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
