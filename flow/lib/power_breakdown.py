#!/usr/bin/env python3
"""Power of a sign-off run on the workload, by class, register group, macro and clock gate."""

import argparse
import collections
import gzip
import json
import math
import re
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SUM_TOLERANCE_MW = 0.1
HOLD_NAME = re.compile(r"hold\d+$")
SPARE_PREFIX = "spare_"
HOLD_CELL = re.compile(r"HB\d")
PHYSICAL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# standard cell views

LIBERTY_TOKEN = re.compile(
    r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
    r"|\b(pin|bus|pg_pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)"
    r"|\bclock\s*:\s*\"?true"
    r"|\b(ff|latch)\s*\("
    r"|\bclock_gating_integrated_cell\s*:")


def read_cell_views(paths, wanted):
    views = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(need(path), "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            token = match.group(0)
            if match.group(1):
                name = match.group(1)
                cell = views.setdefault(name, {"pins": {}, "clock": None, "register": False, "gate": False}) if name in wanted else None
                pin = None
            elif cell is None:
                continue
            elif match.group(2):
                pin = match.group(3) if match.group(2) != "pg_pin" else None
            elif token.startswith("direction"):
                if pin is not None:
                    cell["pins"][pin] = match.group(4)
            elif token.startswith("clock_gating"):
                cell["gate"] = True
            elif token.startswith("clock"):
                if pin is not None:
                    cell["clock"] = pin
            else:
                cell["register"] = True
    missing = sorted(wanted - views.keys())
    if missing:
        raise Failure(f"no Liberty view for {', '.join(missing)}")
    for name, view in views.items():
        if view["gate"]:
            view["register"] = False
        inputs = [pin for pin, direction in view["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in view["pins"].items() if direction == "output"]
        view["outputs"] = set(outputs)
        view["buffer"] = len(inputs) == 1 and len(outputs) == 1 and not view["register"] and not view["gate"]
        if not outputs:
            raise Failure(f"Liberty view of {name} has no output pin")
    return views


# macro views, parsed as groups

LIBERTY_GROUP_TOKEN = re.compile(
    r"\s*(?:(\w+)\s*\(([^)]*)\)\s*\{"
    r"|(\})"
    r"|(\w+)\s*:\s*([^;]*?)\s*;"
    r"|(\w+)\s*\(([^)]*)\)\s*;?)")


def read_liberty_groups(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"name": "", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    space = re.compile(r"\s*")
    position = space.match(text).end()
    while position < len(text):
        match = LIBERTY_GROUP_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}: unparsed Liberty near line {line}")
        position = space.match(text, match.end()).end()
        if match.group(1):
            group = {"name": match.group(1), "args": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(4):
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["attrs"][match.group(6)] = match.group(7).strip()
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def table_values(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def energy_unit_pj(library):
    voltage = re.fullmatch(r"1(m?)V", library["attrs"]["voltage_unit"])
    capacitance = re.fullmatch(r"1\s*,\s*(pf|ff)", library["attrs"]["capacitive_load_unit"].lower())
    if not voltage or not capacitance:
        raise Failure(f"unexpected units in {library['args']}")
    volts = 1e-3 if voltage.group(1) else 1.0
    picofarads = 1.0 if capacitance.group(1) == "pf" else 1e-3
    return volts * volts * picofarads


def macro_energy(path):
    root = read_liberty_groups(path)
    library = root["groups"][0]
    unit = energy_unit_pj(library)
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: expected one cell")
    cell = cells[0]
    pins = {}
    for group in cell["groups"]:
        if group["name"] not in ("pin", "bus"):
            continue
        entries = []
        for power in group["groups"]:
            if power["name"] != "internal_power":
                continue
            energies = {}
            for edge in power["groups"]:
                if edge["name"] in ("rise_power", "fall_power"):
                    values = table_values(edge["attrs"]["values"])
                    if max(values) != min(values):
                        raise Failure(f"{path}: {group['args']} energy depends on slew")
                    energies[edge["name"]] = values[0] * unit
            entries.append({"when": power["attrs"].get("when"), **energies})
        pins[group["args"]] = {
            "kind": group["name"],
            "clock": group["attrs"].get("clock") == "true",
            "power": entries,
        }
    return cell["args"], pins


# run folder

def read_library_list(path, run):
    text = need(path).read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    if not match or not here:
        raise Failure(f"{path}: no library list")
    recorded = Path(here.group(1)).parent
    paths = []
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        path = Path(name)
        if path.is_relative_to(recorded):
            path = run / path.relative_to(recorded)
        paths.append(path)
    return paths


INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")


def net_names(expression):
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression.strip()]
    names = []
    for part in parts:
        if part == "" or re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ]+", part):
            names.append(None)
        else:
            names.append(unescape(part.rstrip()))
    return names


def read_netlist(path):
    text = need(path).read_text()
    text = re.sub(r"\s*endmodule\s*$", "", text)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            continue
        if keyword in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
            if not match:
                raise Failure(f"{path}: unparsed declaration: {statement[:80]}")
            if keyword != "wire":
                name = unescape(match.group(4))
                if match.group(2) is None:
                    ports[name] = keyword
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise Failure(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if CONNECTION.sub("", body).replace(",", "").strip():
            raise Failure(f"{path}: unparsed connections of {name}")
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            nets = net_names(expression)
            if len(nets) == 1 and not expression.startswith("{"):
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        if name in instances:
            raise Failure(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)
    return instances, ports


def read_power(path):
    power = {}
    with need(path).open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if fields[0] in power:
                raise Failure(f"{path}:{number}: {fields[0]} twice")
            power[fields[0]] = (fields[1], values[0], values[1], values[2])
    return power


ACTIVITY = re.compile(r'set "::so::activity\(((?:[^()\\]|\\.)+)\)" \{(\S+) (\S+)\}')
ACTIVITY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    rest = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        match = ACTIVITY.fullmatch(line)
        if match:
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
        elif line.strip():
            rest.append((number, line.strip()))
    for index, (number, line) in enumerate(rest):
        if index >= len(ACTIVITY_LOOP) or line != ACTIVITY_LOOP[index]:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    if len(rest) != len(ACTIVITY_LOOP):
        raise Failure(f"{path}: the annotation loop at the end is cut short")
    return activity


# reST simple tables

def table(headings, rows, align=None):
    align = align or ["<"] + [">"] * (len(headings) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(heading)] + [len(row[index]) for row in cells if row != ["---"]]) for index, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{heading:{a}{width}}" for heading, a, width in zip(headings, align, widths)).rstrip(), rule]
    for row in cells:
        if row and row[0] == "---":
            lines.append(rule.replace("=", "-"))
            continue
        lines.append("  ".join(f"{value:{a}{width}}" for value, a, width in zip(row, align, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value):
    return f"{value:.4f}"


# naming

def pattern(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\b(g_lane|g_solver)\[\d+\]", r"\1[*]", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    if name.startswith("u_core.g_lane["):
        return "u_core lanes"
    if name.startswith("u_core.g_solver["):
        return "u_core solvers"
    if name.startswith("u_core.u_row_syndrome."):
        return "u_core row syndrome"
    if name.startswith(SPARE_PREFIX):
        return "spare pool"
    for prefix in ("u_core", "u_ingress", "u_output", "u_tx", "u_reset", "u_llr_buf", "u_acc_buf"):
        if name.startswith(prefix):
            return prefix if prefix != "u_core" else "u_core control"
    return "added by the layout"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--limits", type=Path, default=REPOSITORY / "signoff" / "cacao_fec.limits.toml")
    args = parser.parse_args()
    try:
        print(report(args.run, args.limits))
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    return 0


def report(run, limits_path):
    figures = json.loads(need(run / "report.json").read_text())["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw", "bench_frame_cycles"):
        if key not in figures:
            raise Failure(f"report.json has no {key}")
    with need(limits_path).open("rb") as handle:
        fixed_mw = tomllib.load(handle)["power"]["macro_mw"]

    instances, ports = read_netlist(run / "layout" / "final.v")
    power = read_power(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    libraries = read_library_list(run / "power" / "power.tcl", run)
    views = read_cell_views(libraries, {cell for cell, _ in instances.values()})

    # power rows against the netlist
    for name, (cell, _) in instances.items():
        if name not in power:
            raise Failure(f"{name} is in the netlist but not in instances.tsv")
        if power[name][0] != cell:
            raise Failure(f"{name} is {cell} in the netlist but {power[name][0]} in instances.tsv")
    physical = [name for name in power if name not in instances]
    for name in physical:
        if not PHYSICAL_CELL.match(power[name][0]):
            raise Failure(f"{name} ({power[name][0]}) is in instances.tsv but not in the netlist")

    if "clk" not in activity:
        raise Failure("activity.tcl has no toggle rate for the clk port")
    cycles_per_second = activity["clk"][0] / 2

    # connectivity
    drivers = {}
    sinks = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
    for name, (cell, pins) in instances.items():
        view = views[cell]
        for pin, net in pins.items():
            if net is None:
                continue
            base = pin.split("[", 1)[0]
            if base not in view["pins"]:
                raise Failure(f"{cell} has no pin {pin} (instance {name})")
            if base in view["outputs"]:
                if net in drivers:
                    raise Failure(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    # clock network from the clk port
    level = {}
    gate_of = {}
    leaves = {}
    stray = []
    front = [("clk", 0, None)]
    while front:
        following = []
        for net, depth, gate in front:
            for name, pin in sinks.get(net, []):
                cell = instances[name][0]
                view = views[cell]
                if view["buffer"] or (view["gate"] and pin == view["clock"]):
                    if name in level:
                        raise Failure(f"clock cell {name} reached twice")
                    level[name] = depth
                    gate_of[name] = gate
                    below = name if view["gate"] else gate
                    for output in view["outputs"]:
                        out_net = instances[name][1].get(output)
                        if out_net is not None:
                            following.append((out_net, depth + 1, below))
                elif pin == view["clock"] and (view["register"] or cell.startswith("fakeram")):
                    leaves[name] = gate
                else:
                    stray.append(f"{name}/{pin}")
        front = following
    if not level:
        raise Failure("the clk port drives no clock cell")

    gates = sorted(name for name in level if views[instances[name][0]]["gate"])
    registers = sorted(name for name, (cell, _) in instances.items() if views[cell]["register"])
    macros = sorted(name for name, (cell, _) in instances.items() if cell.startswith("fakeram"))
    unclocked = [name for name in registers + macros if name not in leaves]
    if unclocked:
        raise Failure(f"{len(unclocked)} registers or macros not reached from clk, first {unclocked[0]}")

    # classes
    classes = collections.OrderedDict()

    def add(label, names):
        classes[label] = list(names)

    placed = set()
    for depth in sorted(set(level.values())):
        members = [name for name in level if level[name] == depth and not views[instances[name][0]]["gate"]]
        ungated = [name for name in members if gate_of[name] is None]
        gated = [name for name in members if gate_of[name] is not None]
        if ungated:
            add(f"clock level {depth}", ungated)
        if gated:
            add(f"clock level {depth}, below a gate", gated)
        placed.update(members)
    add("clock gates (ICG)", gates)
    placed.update(gates)
    spare_flops = [name for name in registers if name.startswith(SPARE_PREFIX)]
    add("registers", [name for name in registers if not name.startswith(SPARE_PREFIX)])
    add("spare flops", spare_flops)
    placed.update(registers)
    spare_gates = [name for name in instances if name not in placed and name.startswith(SPARE_PREFIX)]
    add("spare gates and ties", spare_gates)
    placed.update(spare_gates)
    hold_named = [name for name in instances if name not in placed and HOLD_NAME.match(name)]
    hold_typed = [name for name in instances if name not in placed and not HOLD_NAME.match(name) and HOLD_CELL.match(instances[name][0])]
    add("hold cells", hold_named + hold_typed)
    placed.update(hold_named + hold_typed)
    placed.update(macros)
    add("combinational logic", [name for name in instances if name not in placed])
    add("macros, view", macros)
    add("macros, fixed by the limits", [])
    add("fill and tap", physical)

    fixed_expected_w = sum(fixed_mw[instances[name][0]] for name in macros) * 1e-3
    rows = []
    totals = [0.0, 0.0, 0.0]
    class_power = {}
    for label, names in classes.items():
        if label == "macros, fixed by the limits":
            rows.append([label, len(macros), "", "", "", mw(fixed_expected_w)])
            continue
        internal = sum(power[name][1] for name in names)
        switching = sum(power[name][2] for name in names)
        leakage = sum(power[name][3] for name in names)
        class_power[label] = internal + switching + leakage
        totals = [totals[0] + internal, totals[1] + switching, totals[2] + leakage]
        rows.append([label, len(names), mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])

    view_macro_w = class_power["macros, view"]
    fixed_found_w = figures["macro_power_mw"] * 1e-3 - view_macro_w
    if abs(fixed_found_w - fixed_expected_w) > 1e-5:
        raise Failure(f"macro_power_mw less the macros of instances.tsv is {fixed_found_w * 1e3:.3f} mW, the limits give {fixed_expected_w * 1e3:.3f} mW")
    total_w = sum(totals) + fixed_expected_w
    rows.append(["---"])
    rows.append(["total", len(power), mw(totals[0]), mw(totals[1]), mw(totals[2]), mw(total_w)])
    rows.append(["report.json power_mw", "", "", "", f"{figures['leakage_power_mw']:.3f}", f"{figures['power_mw']:.3f}"])
    difference_mw = total_w * 1e3 - figures["power_mw"]
    if abs(difference_mw) > SUM_TOLERANCE_MW:
        raise Failure(f"the classes sum to {total_w * 1e3:.3f} mW, report.json gives {figures['power_mw']:.3f} mW, {difference_mw:+.3f} mW apart")

    out = []
    out.append(f"Power at TT on the workload of run {run.name}, in mW. Switching power of a net is charged to its driver. "
               f"Cycle rate from the clk port's toggles: {cycles_per_second / 1e9:.6f} GHz.")
    out.append("")
    out.append(table(["class", "cells", "internal", "switching", "leakage", "total"], rows))
    out.append("")
    clock_w = sum(value for label, value in class_power.items() if label.startswith("clock"))
    out.append(f"The classes sum to {total_w * 1e3:.3f} mW, {difference_mw:+.4f} mW from power_mw. "
               f"The clock network (levels and gates) takes {clock_w * 1e3:.3f} mW against clock_power_mw {figures['clock_power_mw']:.3f}, "
               f"the registers and spare flops {(class_power['registers'] + class_power['spare flops']) * 1e3:.3f} mW against sequential_power_mw {figures['sequential_power_mw']:.3f}, "
               f"and combinational logic with hold cells and spare gates {(class_power['combinational logic'] + class_power['hold cells'] + class_power['spare gates and ties']) * 1e3:.3f} mW "
               f"against combinational_power_mw {figures['combinational_power_mw']:.3f}.")
    out.append("")
    out.append(f"macro_power_mw ({figures['macro_power_mw']:.3f}) is the {len(macros)} macro rows of instances.tsv ({view_macro_w * 1e3:.3f}) "
               f"plus {fixed_found_w * 1e3:.3f} mW, which is the fixed power of the limits "
               f"({' + '.join(f'{fixed_mw[cell]:g} x {sum(1 for name in macros if instances[name][0] == cell)}' for cell in sorted(fixed_mw))}). "
               f"The fixed part is therefore not in instances.tsv, whose rows sum to {sum(totals) * 1e3:.3f} mW.")
    out.append("")
    named_cells = collections.Counter(instances[name][0].split("_", 1)[0] for name in hold_named)
    typed_names = collections.Counter(re.sub(r"\d+$", "*", name) for name in hold_typed)
    out.append(f"Hold cells are the {len(hold_named)} instances named hold<N> "
               f"({', '.join(f'{count} {cell}' for cell, count in sorted(named_cells.items()))}) "
               f"and {len(hold_typed)} more HB delay cells under other names "
               f"({', '.join(f'{count} {name}' for name, count in sorted(typed_names.items()))}), "
               f"because HB cells are freed for hold repair alone.")
    dangling = [name for name in instances if name not in macros and all(instances[name][1].get(pin) is None for pin in views[instances[name][0]]["outputs"])]
    if dangling:
        dangling_w = sum(sum(power[name][1:]) for name in dangling)
        out.append(f"{len(dangling)} cells drive no net ({', '.join(sorted({instances[name][0] for name in dangling}))}), "
                   f"{dangling_w * 1e3:.3f} mW in all.")
    if stray:
        out.append(f"The clock reaches {len(stray)} pins that are neither a clock pin nor a buffer input, first {stray[0]}.")
    out.append("")

    # clock levels in detail
    level_rows = []
    for label, names in classes.items():
        if not label.startswith("clock"):
            continue
        cells = collections.Counter(instances[name][0] for name in names)
        example = sorted(names)[0]
        depths = sorted({level[name] for name in names})
        span = f"{depths[0]}" if len(depths) == 1 else f"{depths[0]} to {depths[-1]}"
        level_rows.append([label, span, len(names), ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())), example])
    out.append("Clock cells by level, level 0 being the first cell that the clk port drives.")
    out.append("")
    out.append(table(["class", "levels", "cells", "cell types", "first instance"], level_rows, ["<", ">", ">", "<", "<"]))
    out.append("")

    # registers by group
    def toggles(pin_key):
        if pin_key not in activity:
            raise Failure(f"activity.tcl has no toggle rate for {pin_key}")
        return activity[pin_key]

    def enabled(gate):
        return 1.0 if gate is None else toggles(f"{gate}.ENA")[1]

    groups = collections.defaultdict(list)
    for name in registers:
        cell, pins = instances[name]
        outputs = [pin for pin in views[cell]["outputs"] if pins.get(pin) is not None]
        if outputs:
            rate = max(toggles(f"{name}.{pin}")[0] for pin in outputs) / cycles_per_second
        elif name.startswith(SPARE_PREFIX):
            rate = 0.0
        else:
            raise Failure(f"register {name} drives no net")
        groups[(unit_of(name), pattern(name))].append((name, sum(power[name][1:]), enabled(leaves[name]), rate, leaves[name]))

    group_rows = []
    for (unit, group), members in sorted(groups.items(), key=lambda item: -sum(member[1] for member in item[1])):
        rates = [member[3] for member in members]
        gated = sum(1 for member in members if member[4] is not None)
        gating = "yes" if gated == len(members) else "no" if gated == 0 else f"{gated} of {len(members)}"
        group_rows.append([group, unit, len(members), mw(sum(member[1] for member in members)), gating,
                           share(sum(member[2] for member in members) / len(members)),
                           share(sum(rates) / len(rates)), share(max(rates))])
    register_w = sum(sum(member[1] for member in members) for members in groups.values())
    out.append("Registers by group, in mW with leakage. The clock is enabled in every cycle on an ungated branch, "
               "and in the share given by the ENA probability of the driving clock gate on a gated one. "
               "Data changes are Q or QN toggles per cycle of each bit, as a mean and a maximum over the group. "
               "The share of cycles in which any bit of a group changes cannot be derived from per-pin toggle rates, "
               "because they do not tell whether the bits change in the same cycles.")
    out.append("")
    out.append(table(["group", "unit", "bits", "power", "gated", "clock on", "change mean", "change max"], group_rows,
                     ["<", "<", ">", ">", ">", ">", ">", ">"]))
    out.append("")

    unit_rows = []
    by_unit = collections.defaultdict(list)
    for (unit, _), members in groups.items():
        by_unit[unit].extend(members)
    for unit, members in sorted(by_unit.items(), key=lambda item: -sum(member[1] for member in item[1])):
        unit_rows.append([unit, len(members), mw(sum(member[1] for member in members)),
                          share(sum(member[2] for member in members) / len(members)),
                          share(sum(member[3] for member in members) / len(members))])
    unit_rows.append(["---"])
    unit_rows.append(["total", len(registers), mw(register_w), "", ""])
    out.append("Registers by unit, in mW with leakage, with the mean clock enable and data change per bit.")
    out.append("")
    out.append(table(["unit", "bits", "power", "clock on", "change mean"], unit_rows))
    out.append("")

    # macros
    frame_cycles = figures["bench_frame_cycles"]
    macro_libraries = {}
    macro_cells = {instances[name][0] for name in macros}
    for path in libraries:
        if path.suffix != ".lib":
            continue
        with need(path).open() as handle:
            first = re.match(r"\s*library\s*\(\s*\"?(\w+)", handle.readline())
        if first and first.group(1) in macro_cells:
            cell, pins = macro_energy(path)
            macro_libraries[cell] = (path, pins)
    macro_rows = []
    checks = []
    for name in macros:
        cell = instances[name][0]
        if cell not in macro_libraries:
            raise Failure(f"no Liberty view for macro {cell} in the power run's list")
        path, pins = macro_libraries[cell]
        clock_pin = next(pin for pin, data in pins.items() if data["clock"])
        select = toggles(f"{name}.ce_in")
        write = toggles(f"{name}.we_in")
        clock = toggles(f"{name}.{clock_pin}")
        _, internal, switching, leakage = power[name]
        macro_rows.append([name, cell, mw(internal), mw(switching), mw(leakage), share(select[1]), share(write[1]),
                           f"{select[1] * frame_cycles:.0f}", f"{write[1] * frame_cycles:.0f}", f"{clock[0]:.5e}"])

        # internal power of the view, pin by pin
        edge = pins[clock_pin]["power"]
        clock_w = sum((entry.get("rise_power", 0) + entry.get("fall_power", 0)) / 2 for entry in edge) * 1e-12 * clock[0]
        scalar_w = 0.0
        bus_w = 0.0
        for pin, data in pins.items():
            if data["clock"] or not data["power"]:
                continue
            energy = max((entry.get("rise_power", 0) + entry.get("fall_power", 0)) / 2 for entry in data["power"]) * 1e-12
            if data["kind"] == "pin":
                scalar_w += energy * toggles(f"{name}.{pin}")[0]
            else:
                bits = [key for key in activity if key.startswith(f"{name}.{pin}[")]
                if not bits:
                    raise Failure(f"activity.tcl has no toggle rate for {name}.{pin}")
                bus_w += energy * sum(activity[key][0] for key in bits)
        checks.append((name, internal, clock_w, scalar_w, bus_w))

    out.append(f"Macros, power in mW from instances.tsv. Accesses and writes per frame are the ce_in and we_in "
               f"probabilities times {frame_cycles:.0f} cycles per frame.")
    out.append("")
    out.append(table(["instance", "cell", "internal", "switching", "leakage", "ce_in", "we_in", "accesses", "writes", "clk toggles/s"],
                     macro_rows, ["<", "<"] + [">"] * 8))
    out.append("")
    for cell, (path, pins) in sorted(macro_libraries.items()):
        clock_pin = next(pin for pin, data in pins.items() if data["clock"])
        edge = pins[clock_pin]["power"]
        conditions = sorted({entry["when"] for entry in edge if entry["when"]})
        signal = sorted(pin for pin, data in pins.items() if not data["clock"] and data["power"])
        signal_energy = sorted({entry.get("rise_power") for pin in signal for entry in pins[pin]["power"]})
        follows = (f"on every {clock_pin} edge whatever ce_in is" if not conditions
                   else f"on {clock_pin} edges when {' or '.join(conditions)}")
        shown = path.relative_to(run) if path.is_relative_to(run) else path
        out.append(f"{cell} ({shown}) charges {edge[0].get('rise_power', 0):.3f} pJ per rising and "
                   f"{edge[0].get('fall_power', 0):.3f} pJ per falling {clock_pin} edge, {follows}, "
                   f"and {', '.join(f'{value:.3f}' for value in signal_energy)} pJ per toggle of {', '.join(signal)}.")
    out.append("")
    worst_scalar = max(abs(internal - clock_w - scalar_w) for _, internal, clock_w, scalar_w, _ in checks)
    worst_bus = max(abs(internal - clock_w - scalar_w - bus_w) for _, internal, clock_w, scalar_w, bus_w in checks)
    clock_part = sum(check[2] for check in checks)
    scalar_part = sum(check[3] for check in checks)
    bus_part = sum(check[4] for check in checks)
    scalar_pins = sorted({pin for _, pins in macro_libraries.values() for pin, data in pins.items() if data["kind"] == "pin" and not data["clock"] and data["power"]})
    bus_pins = sorted({pin for _, pins in macro_libraries.values() for pin, data in pins.items() if data["kind"] == "bus" and data["power"]})
    if worst_scalar < worst_bus:
        out.append(f"The internal power of instances.tsv follows the clock edges ({clock_part * 1e3:.3f} mW for the {len(checks)} macros) "
                   f"plus the toggles of {' and '.join(scalar_pins)} ({scalar_part * 1e3:.4f} mW), within {worst_scalar * 1e9:.2g} nW per macro. "
                   f"The energy that the view gives for its bus pins ({', '.join(bus_pins)}) is not in it, and at the workload's toggle rates it "
                   f"would add {bus_part * 1e3:.3f} mW.")
    else:
        out.append(f"The internal power of instances.tsv follows the clock edges ({clock_part * 1e3:.3f} mW) and every signal pin "
                   f"({(scalar_part + bus_part) * 1e3:.3f} mW), within {worst_bus * 1e9:.2g} nW per macro.")
    out.append("")

    # clock gates
    below = collections.defaultdict(list)
    for name in level:
        if gate_of[name] is not None:
            below[gate_of[name]].append(name)
    driven = collections.Counter(gate for gate in leaves.values() if gate is not None)
    gate_groups = collections.defaultdict(list)
    for gate in gates:
        probability = toggles(f"{gate}.ENA")[1]
        ratio = toggles(f"{gate}.GCLK")[0] / toggles(f"{gate}.CLK")[0]
        gate_groups[pattern(gate)].append((gate, probability, ratio, driven[gate], len(below[gate]),
                                           sum(power[gate][1:]), sum(sum(power[name][1:]) for name in below[gate])))
    gate_rows = []
    for group, members in sorted(gate_groups.items(), key=lambda item: -sum(member[5] + member[6] for member in item[1])):
        probabilities = [member[1] for member in members]
        gate_rows.append([group, len(members), share(sum(probabilities) / len(members)), share(min(probabilities)), share(max(probabilities)),
                          share(sum(member[2] for member in members) / len(members)),
                          f"{sum(member[3] for member in members) / len(members):.1f}",
                          f"{sum(member[4] for member in members) / len(members):.1f}",
                          mw(sum(member[5] for member in members)), mw(sum(member[6] for member in members))])
    out.append("Clock gates by name pattern. ENA is the probability of the enable being 1 (mean, lowest and highest over the group), "
               "and GCLK/CLK the ratio of their toggle rates. Registers and buffers are counted per gate, and the power "
               "of the gates and of the buffers below them is in mW.")
    out.append("")
    out.append(table(["gate", "gates", "ENA", "lowest", "highest", "GCLK/CLK", "registers", "buffers", "gate power", "buffer power"], gate_rows))
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
