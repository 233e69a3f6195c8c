#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the specification's floorplan and scan targets."""

import argparse
import re
import subprocess
import sys

UTILIZATION = (44.0, 48.5)
CHAINS = 16
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
CHANNEL = 14.0
CLEARANCE = 5.0
LANES = 64
ROW_HEIGHT = 0.27
DEF_ORIENTS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
SIDES = {
    "west": ["clk", "rst_n", "llr_*", "scan_en", "scan_in*"],
    "east": ["dec_*", "scan_out*"],
    "north": ["tx_in_*"],
    "south": ["tx_out_*"],
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"scale": scale, "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        design["rows"].append((float(x) / scale, float(y) / scale, float(x) / scale + int(count) * float(step) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient, status)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?LAYER\s+(\S+).*?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            design["pins"][name.replace("\\", "")] = (layer, float(x) / scale, float(y) / scale)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)\s+\d+\s+\+\s+SHAPE\s+\w+\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section.group(1)):
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            if abs(float(x2) - float(x1)) + abs(float(y2) - float(y1)) > 2 * scale:
                design["special_layers"].add(layer)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
            design["nets"][match.group(1).replace("\\", "")] = ([(i.replace("\\", ""), p) for i, p in terminals], layers)
    return design


def read_tcl_lists(path, names):
    """The items of variables that a level's Tcl script sets, with the library scripts that it sources left out."""
    # tclsh exits 0 after an error in a script read from its input, so the script exits 1 itself
    script = "\n".join([
        "if {[catch {",
        f"    set handle [open {{{path}}}]",
        "    set script [read $handle]",
        "    close $handle",
        "    rename source {}",
        "    proc source {args} {}",
        "    set ::env(FLOW_LIB) lib",
        "    eval $script",
        f"    foreach name {{{' '.join(names)}}} {{",
        "        puts \"= $name\"",
        "        foreach item [set $name] {",
        "            puts $item",
        "        }",
        "    }",
        "} message]} {",
        "    puts stderr $message",
        "    exit 1",
        "}",
    ])
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {run.stderr.strip() or run.stdout.strip()}")
    lists = {}
    for line in run.stdout.splitlines():
        if line.startswith("= "):
            items = lists.setdefault(line[2:], [])
        elif line.strip():
            items.append(line.strip())
    return lists


def read_settings(floorplan_tcl, config_mk):
    settings = {}
    lines = []
    for line in open(config_mk):
        match = re.match(r"include\s+(\S+)", line)
        lines.extend(open(match.group(1)).readlines() if match else [line])
    for line in lines:
        match = re.match(r"(SIGNAL_LAYERS|CLOCK_LAYERS|SCAN_CHAINS)\s*:?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
        match = re.match(r"(DIE_AREA|CORE_AREA)\s*:?=\s*(.+)", line)
        if match:
            settings[match.group(1)] = [float(value) for value in match.group(2).split()]
    figures = read_tcl_lists(floorplan_tcl, ["columns", "column_y", "sign_y"])
    columns = figures["columns"]
    settings["columns"] = {columns[index]: (float(columns[index + 1]), DEF_ORIENTS.get(columns[index + 2], columns[index + 2]))
                           for index in range(0, len(columns) - 2, 3)}
    settings["column_y"] = float(figures["column_y"][0])
    settings["sign_y"] = float(figures["sign_y"][0])
    return settings


def check(design, sizes, settings, aspect, pass_rows, lane_array):
    faults = []
    x0, y0, x1, y1 = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + ROW_HEIGHT)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # outline
    for label, width, height in (("die", x1 - x0, y1 - y0), ("core", core_width, core_height)):
        if abs(width / height - aspect) > 0.01:
            faults.append(f"{label} aspect {width / height:.3f}, not {aspect}")
    for label, found, name in (("die", design["die"], "DIE_AREA"), ("core", core, "CORE_AREA")):
        fixed = settings.get(name, [])
        if len(fixed) != 4 or any(abs(a - b) > 1e-3 for a, b in zip(found, fixed)):
            faults.append(f"the {label} differs from the fixed outline {name} ({' '.join(map(str, fixed))})")
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values()
               if not master.startswith(("FILLER", "DECAP")))
    utilization = 100 * area / (core_width * core_height)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append(f"utilization {utilization:.1f}%, outside {UTILIZATION[0]} to {UTILIZATION[1]}%")

    # macros: orientation, scripted columns, facing columns, keep-outs
    scripted = settings["columns"]
    macros = {name: c for name, c in design["components"].items() if c[0].startswith("fakeram")}
    if len(macros) != 8:
        faults.append(f"{len(macros)} macros, not 8")
    spans = {}
    for name, (master, x, y, orient, status) in macros.items():
        wrapper = name.split(".")[0]
        expected_orient = scripted.get(wrapper, (None, None))[1]
        if expected_orient != orient:
            faults.append(f"{name} is {orient}, not {expected_orient}")
        low, high = spans.get(wrapper, (y, y + sizes[master][1]))
        spans[wrapper] = (min(low, y), max(high, y + sizes[master][1]))
    for wrapper, (low, high) in spans.items():
        if low - core[1] < CLEARANCE - 1e-3 or core[3] - high < CLEARANCE - 1e-3:
            faults.append(f"the column of {wrapper} stands within {CLEARANCE} um of the north or south core edge")
    for name, (master, x, y, orient, status) in sorted(macros.items()):
        wrapper, part = name.split(".", 1)
        if wrapper in scripted:
            place = (scripted[wrapper][0], settings["sign_y"] if part == "u_sign" else settings["column_y"])
            if abs(x - place[0]) > 1e-3 or abs(y - place[1]) > 1e-3:
                faults.append(f"{name} stands at ({x:.3f}, {y:.3f}), not at its scripted place ({place[0]:.3f}, {place[1]:.3f})")
    columns = {}
    for name, (master, x, y, orient, status) in macros.items():
        columns.setdefault(name.split(".")[0], set()).add(round(x, 3))
    if all(w in columns for w in scripted):
        width = sizes["fakeram_256x128"][0]
        if any(len(xs) != 1 for xs in columns.values()):
            faults.append("a frame buffer's two macros do not stand in one column")
        west = min(columns["u_llr_buf1"]) - min(columns["u_llr_buf0"]) - width
        east = min(columns["u_acc_buf1"]) - min(columns["u_acc_buf0"]) - width
        for side, gap in (("west", west), ("east", east)):
            if abs(gap - CHANNEL) > 0.5:
                faults.append(f"the {side} channel is {gap:.2f} um wide, not {CHANNEL}")
        if abs(min(columns["u_llr_buf0"]) - core[0]) > 1e-3 or abs(min(columns["u_acc_buf1"]) + width - core[2]) > 1e-3:
            faults.append("the outer macro columns are not flush with the core's west and east edges")

    # pins: sides, bit order, the clock in the middle of the west edge
    edges = {"west": x0, "east": x1, "south": y0, "north": y1}
    for side, patterns in SIDES.items():
        for pin, (layer, x, y) in design["pins"].items():
            if any(re.fullmatch(p.replace("*", r".*").replace("[", r"\[").replace("]", r"\]"), pin) for p in patterns):
                distance = abs((x if side in ("west", "east") else y) - edges[side])
                if distance > 1.0:
                    faults.append(f"pin {pin} is not on the {side} edge")
    for prefix in ("tx_in", "tx_out"):
        xs = [design["pins"].get(f"{prefix}_data[{bit}]", (None, None, None))[1] for bit in range(256)]
        xs.append(design["pins"].get(f"{prefix}_valid", (None, None, None))[1])
        if None in xs or xs != sorted(xs):
            faults.append(f"{prefix} pins are not in bit order from west to east")
    for bit in range(256):
        north, south = design["pins"].get(f"tx_in_data[{bit}]"), design["pins"].get(f"tx_out_data[{bit}]")
        if north and south and abs(north[1] - south[1]) > 0.05:
            faults.append(f"tx_out_data[{bit}] is not under tx_in_data[{bit}]")
            break
    if "clk" in design["pins"] and abs(design["pins"]["clk"][2] - (y0 + y1) / 2) > 2.0:
        faults.append("clk is not in the middle of the west edge")

    # scripted sites: one column for each lane field, one flop in each strip, pass-through flops under their pins
    # and in their band's row, bit modulo the band's rows counted from the edge
    array_y, array_height = lane_array
    strip = array_height / LANES
    fields = {}
    for name, (master, x, y, orient, status) in design["components"].items():
        match = re.match(r"u_core\.g_lane\[(\d+)\]\.u_lane\.(.+)", name)
        if match and master.startswith("SDFH"):
            fields.setdefault(match.group(2), []).append((int(match.group(1)), x, y, status))
    for field, members in fields.items():
        members.sort()
        if len({round(x, 3) for _, x, _, _ in members}) != 1 or len(members) != LANES:
            faults.append(f"lane field {field} is not one column of {LANES} flops")
        elif [y for _, _, y, _ in members] != sorted(y for _, _, y, _ in members):
            faults.append(f"lane field {field} does not rise from lane 0 to lane {LANES - 1}")
        elif any(status != "FIRM" and status != "FIXED" for *_, status in members):
            faults.append(f"lane field {field} is not fixed")
        outside = [(lane, y) for lane, _, y, _ in members
                   if not array_y + lane * strip - 1e-3 <= y <= array_y + (lane + 1) * strip - ROW_HEIGHT + 1e-3]
        if outside:
            lane, y = outside[0]
            faults.append(f"lane field {field} has {len(outside)} of {len(members)} flops outside their lanes' strips, "
                          f"such as lane {lane} at y {y:.3f}, not within {array_y + lane * strip:.3f} to "
                          f"{array_y + (lane + 1) * strip:.3f}")
    if not fields:
        faults.append("no lane registers found")
    for name, (master, x, y, orient, status) in design["components"].items():
        match = re.match(r"u_tx\.stage([12])_(?:data\[(\d+)\]|valid)", name)
        if match and master.startswith("SDFH"):
            port = ("tx_in" if match.group(1) == "1" else "tx_out") + (f"_data[{match.group(2)}]" if match.group(2) else "_valid")
            pin_x = design["pins"][port][1]
            if abs(x + sizes[master][0] / 2 - pin_x) > 2.0:
                faults.append(f"{name} stands over 2 um from its pin")
            row = (int(match.group(2)) if match.group(2) else 256) % pass_rows
            row_y = core[3] - (row + 1) * ROW_HEIGHT if match.group(1) == "1" else core[1] + row * ROW_HEIGHT
            if abs(y - row_y) > 1e-3:
                edge = "north" if match.group(1) == "1" else "south"
                faults.append(f"{name} is not in row {row} from the {edge} core edge (y {row_y:.3f}), but at y {y:.3f}")

    # scan chains, through any buffers and inverter pairs that repair put on them
    loads = {}
    output_net = {}
    nets_of_pin = {}
    for net, (terminals, layers) in design["nets"].items():
        for inst, pin in terminals:
            nets_of_pin[(inst, pin)] = net
            if pin in ("QN", "Y"):
                output_net[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    def next_flop(net, seen):
        for inst, pin in loads.get(net, []):
            if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")):
                return inst, pin
        for inst, pin in loads.get(net, []):
            master = design["components"].get(inst, ("",))[0]
            if master.startswith(("BUF", "INV", "HB")) and inst not in seen:
                seen.add(inst)
                found = next_flop(output_net.get(inst), seen)
                if found:
                    return found
        return None
    chains = 0
    for bit in range(CHAINS):
        net = nets_of_pin.get(("PIN", f"scan_in[{bit}]"))
        length = 0
        step = next_flop(net, set()) if net else None
        while step and step[1] == "SI" and length <= len(design["components"]):
            length += 1
            step = next_flop(output_net.get(step[0]), set())
        if step == ("PIN", f"scan_out[{bit}]") and length:
            chains += 1
        else:
            faults.append(f"scan_in[{bit}] reaches no scan_out[{bit}] through a chain")
    if settings.get("SCAN_CHAINS") != str(CHAINS):
        faults.append(f"the flow stitches {settings.get('SCAN_CHAINS')} chains, not {CHAINS}")
    scan_flops = sum(1 for master, *_ in design["components"].values() if master.startswith("SDFH"))
    plain_flops = sum(1 for master, *_ in design["components"].values() if master.startswith("DFF"))
    if plain_flops:
        faults.append(f"{plain_flops} flops have no scan input")

    # routing layers
    if settings.get("SIGNAL_LAYERS", "").split("-")[-1] != SIGNAL_TOP or settings.get("CLOCK_LAYERS", "").split("-")[-1] != SIGNAL_TOP:
        faults.append(f"the flow routes signals on {settings.get('SIGNAL_LAYERS')} and clocks on {settings.get('CLOCK_LAYERS')}")
    if not design["special_layers"] <= SUPPLY_LAYERS:
        faults.append(f"supply wires on {sorted(design['special_layers'] - SUPPLY_LAYERS)}")
    if not {"M8", "M9"} <= design["special_layers"]:
        faults.append("the supply has no straps on M8 and M9")
    too_high = [net for net, (terminals, layers) in design["nets"].items() if any(int(l[1:]) > int(SIGNAL_TOP[1:]) for l in layers)]
    if too_high:
        faults.append(f"{len(too_high)} signal nets are routed above {SIGNAL_TOP}, such as {too_high[0]}")

    figures = {"utilization_pct": round(utilization, 2), "core_um": f"{core_width:.3f} x {core_height:.3f}",
               "aspect": round(core_width / core_height, 4), "chains": chains, "scan_flops": scan_flops,
               "lane_fields": len(fields)}
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="the level's floorplan.tcl, which sets its macro columns")
    parser.add_argument("--config", required=True, help="the level's config.mk, which fixes its outline")
    parser.add_argument("--aspect", type=float, required=True, help="the width over the height of die and core")
    parser.add_argument("--pass-rows", type=int, required=True, help="rows of each pass-through band")
    parser.add_argument("--lane-array", nargs=2, type=float, required=True, metavar=("Y", "HEIGHT"),
                        help="the span of the 64 lane strips")
    args = parser.parse_args()
    faults, figures = check(read_def(args.def_file), read_lef_sizes(args.lef), read_settings(args.floorplan, args.config),
                            args.aspect, args.pass_rows, args.lane_array)
    for name, value in figures.items():
        print(f"{name}: {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
