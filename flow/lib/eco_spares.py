#!/usr/bin/env python3
"""Maps the gates and flops of a functional patch onto the free spare cells of a routed layout."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

USAGE = """\
A patch is a Tcl file in the form that eco_cones.py writes, or a JSON file with the same content:

  set eco_gates {{NAME MASTER {PIN REF ...}} ...}          "gates": [{"name", "master", "pins": {PIN: REF}}]
  set eco_new_flops {{NAME MASTER CLOCK {PIN REF ...}} ...} "new_flops": [{"name", "master", "pins"}]
  set eco_changed {{REGISTER {PIN REF ...}} ...}           "changed": [{"name", "pins"}]
  set eco_moved {{REF {{INSTANCE PIN} ...}} ...}           "moved": [{"net": REF, "loads": [[INSTANCE, PIN]]}]

A REF is {new NAME} for a net that the patch drives, {reg NAME PIN} or {macro NAME PIN} for an output of
a start instance, {port NET} for an input port or a constant 1'b0, and {net NAME} for an existing net of the
start layout (in JSON, the same words as a list). eco_moved lists start loads that leave their net for a
new one. Gate masters must be pool cells (KIND_ASAP7_75t_R); every flop maps onto an SDFHx1 spare, whose
clock stays on its tree leaf, so CLOCK and eco_clock_siblings are not read. With --chains, each spare flop
joins the scan chain hop A->B (B's SI on A's QN net) nearest to it: SI on A's QN net, SE on A's scan enable
net, and B's SI on the spare's QN net. eco_removed registers stay as placed. A start gate whose every load
leaves it is released: its inputs move to the nearest spare tie net and its output is left open, and so on up
its cone.

The mapping stops at the first gate or flop that has no free spare of its kind within reach. With
--keep-going it maps the rest, reports every miss and the share that fits, writes no assignments, and still
ends with status 2.
"""

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_\w+$")
POOL_MASTER = re.compile(r"^(\w+?)_ASAP7_75t_R$")
SPARE = re.compile(r"^spare_(\w+?)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_(\w+?)_tie_(\d+)$")
TIE_NET = re.compile(r"^spare_\w+?_low_\d+$")
CLUSTER_GROUP = re.compile(r"^([a-z]+)")

# platform wire estimate and the drive of an x1 pool cell at SS (INVx1, NAND2x1, AO22x1 tables)
WIRE_OHM_PER_UM = 32.3
WIRE_FF_PER_UM = 0.173
DRIVE_KOHM = 6.5


def wire_delay_ps(length):
    cap = WIRE_FF_PER_UM * length
    return DRIVE_KOHM * cap + 0.5 * WIRE_OHM_PER_UM * 1e-3 * cap * length


def tcl_words(text):
    """The elements of a Tcl list."""
    words = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise ValueError("unbalanced braces in the patch")
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 2 if text[index] == "\\" else 1
            words.append(text[start:index].replace("\\", ""))
    return words


def read_tcl_patch(path):
    text = "\n".join(line for line in open(path) if not line.lstrip().startswith("#"))
    words = tcl_words(text)
    lists = {}
    for index in range(0, len(words) - 2, 3):
        if words[index] != "set":
            raise ValueError(f"{path}: expected set, found {words[index]}")
        lists[words[index + 1]] = tcl_words(words[index + 2])

    def pins(text):
        items = tcl_words(text)
        return {items[i]: tcl_words(items[i + 1]) for i in range(0, len(items), 2)}

    patch = {"gates": [], "new_flops": [], "changed": [], "moved": []}
    for entry in lists.get("eco_gates", []):
        name, master, connections = tcl_words(entry)
        patch["gates"].append({"name": name, "master": master, "pins": pins(connections)})
    for entry in lists.get("eco_new_flops", []):
        name, master, _, connections = tcl_words(entry)
        patch["new_flops"].append({"name": name, "master": master, "pins": pins(connections)})
    for entry in lists.get("eco_changed", []):
        name, connections = tcl_words(entry)
        patch["changed"].append({"name": name, "pins": pins(connections)})
    for entry in lists.get("eco_moved", []):
        reference, loads = tcl_words(entry)
        patch["moved"].append({"net": tcl_words(reference), "loads": [tcl_words(load) for load in tcl_words(loads)]})
    return patch


def read_patch(path):
    if path.endswith(".json"):
        patch = json.load(open(path))
        for key in ("gates", "new_flops", "changed", "moved"):
            patch.setdefault(key, [])
        return patch
    return read_tcl_patch(path)


def read_lefs(paths):
    """Size, input and output pins of every macro."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                masters[macro] = {"size": (0.0, 0.0), "inputs": set(), "outputs": set()}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] in ("INPUT", "OUTPUT"):
                masters[macro]["inputs" if words[1] == "INPUT" else "outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


class Layout:
    def __init__(self, path, masters):
        self.cells = {}
        self.ports = {}
        self.inputs = set()
        self.pins_of = defaultdict(list)
        self.nets = {}
        self.net_of = {}
        section = None
        scale = 1000.0
        entry = []
        net = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS":
                entry += words
                if words[-1] == ";":
                    self.add_cell(entry, scale, masters)
                    entry = []
            elif section == "PINS":
                entry += words
                if words[-1] == ";":
                    self.add_port(entry, scale)
                    entry = []
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    self.nets[net] = []
                    words = words[2:]
                elif net is None:
                    continue
                for index, word in enumerate(words):
                    if word.startswith("+") or word == ";":
                        net = None
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        terminal = (words[index + 1].replace("\\", ""), words[index + 2])
                        self.nets[net].append(terminal)
                        self.net_of[terminal] = net
                        self.pins_of[terminal[0]].append(terminal[1])
        self.masters = masters

    def add_cell(self, words, scale, masters):
        name, master = words[1].replace("\\", ""), words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
                x = float(words[index + 2]) / scale + width / 2
                y = float(words[index + 3]) / scale + height / 2
                self.cells[name] = (master, x, y)
                return

    def add_port(self, words, scale):
        name = words[1].replace("\\", "")
        if "INPUT" in words:
            self.inputs.add(name)
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM") and words[index + 1] == "(":
                self.ports[name] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
                return

    def is_output(self, instance, pin):
        if instance == "PIN":
            return pin in self.inputs
        master = self.cells[instance][0]
        outputs = self.masters.get(master, {"outputs": set()})["outputs"]
        return pin.split("[")[0] in outputs or pin in outputs

    def point(self, instance, pin=None):
        if instance == "PIN":
            return self.ports.get(pin)
        cell = self.cells.get(instance)
        return None if cell is None else cell[1:]

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if self.is_output(instance, pin):
                return (instance, pin)
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.nets.get(net, []) if not self.is_output(i, p)]


def fail(message):
    print(f"eco_spares: {message}", file=sys.stderr)
    sys.exit(2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--patch", required=True, help="the patch, .tcl or .json")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--reach", type=float, default=40.0, help="largest Manhattan distance in um from target to spare")
    parser.add_argument("--tcl", required=True, help="assignments for the layout stage")
    parser.add_argument("--summary", required=True, help="assignments as JSON")
    parser.add_argument("--chains", help="chain order of the start layout, lines of chain and instance")
    parser.add_argument("--chains-out", help="chain order with the spare flops stitched in")
    parser.add_argument("--keep-going", action="store_true", help="go on past gates that have no spare within reach")
    args = parser.parse_args()

    sys.setrecursionlimit(10000)
    patch = read_patch(args.patch)
    # an empty patch would pass every later check on an unchanged layout
    if not any(patch[key] for key in ("gates", "new_flops", "changed", "moved")):
        fail(f"{args.patch} holds no gate, flop, changed register or moved load")
    layout = Layout(args.def_file, read_lefs(args.lef))

    # free spares by kind, and the tie nets
    free = defaultdict(dict)
    ties = {}
    for name, (master, x, y) in layout.cells.items():
        tie = TIE.match(name)
        if tie:
            net = layout.net_of.get((name, "L"))
            if net:
                ties[net] = (x, y)
            continue
        match = SPARE.match(name)
        if not match:
            continue
        outputs = layout.masters.get(master, {"outputs": set()})["outputs"]
        if not any((name, pin) in layout.net_of for pin in outputs):
            free[match.group(2)][name] = (x, y, match.group(1))

    # items to map, each pin with its reference
    pool_kinds = {SPARE.match(name).group(2) for name in layout.cells if SPARE.match(name) and not TIE.match(name)}
    items = []
    for gate in patch["gates"]:
        match = POOL_MASTER.match(gate["master"])
        if not match or match.group(1).lower() not in pool_kinds:
            fail(f"gate {gate['name']}: {gate['master']} is no cell of the spare pool")
        missing = layout.masters[gate["master"]]["inputs"] - set(gate["pins"])
        if missing:
            fail(f"gate {gate['name']}: input {' '.join(sorted(missing))} of {gate['master']} is not connected")
        items.append({"name": gate["name"], "kind": match.group(1).lower(), "pins": gate["pins"]})
    for flop in patch["new_flops"]:
        if not FLOP.match(flop["master"]):
            fail(f"flop {flop['name']}: {flop['master']} has no spare (pool flops are SDFHx1)")
        pins = {pin: ref for pin, ref in flop["pins"].items() if pin not in ("CLK", "SI", "SE")}
        items.append({"name": flop["name"], "kind": "sdfhx1", "pins": pins})

    # checks of the references
    drivers = {}
    for item in items:
        for pin, ref in item["pins"].items():
            if pin in OUTPUT_PINS:
                if ref[0] != "new":
                    fail(f"{item['name']} pin {pin}: an output must drive a new net, not {' '.join(ref)}")
                if ref[1] in drivers:
                    fail(f"new net {ref[1]} has two drivers, {drivers[ref[1]]} and {item['name']}")
                drivers[ref[1]] = item["name"]
    readers = defaultdict(list)
    for item in items:
        for pin, ref in item["pins"].items():
            if pin not in OUTPUT_PINS and ref[0] == "new":
                readers[ref[1]].append(item["name"])
    for change in patch["changed"]:
        if change["name"] not in layout.cells:
            fail(f"changed register {change['name']} is not in the start layout")
        for pin, ref in change["pins"].items():
            if ref[0] == "new":
                readers[ref[1]].append(change["name"])
    moved = {}
    for entry in patch["moved"]:
        if entry["net"][0] != "new":
            fail(f"moved loads must join a new net, not {' '.join(entry['net'])}")
        for instance, pin in entry["loads"]:
            if (instance, pin) not in layout.net_of:
                fail(f"moved load {instance}/{pin} is not connected in the start layout")
            moved[(instance, pin)] = entry["net"][1]
            readers[entry["net"][1]].append(instance)
    for net in readers:
        if net not in drivers:
            fail(f"new net {net} is read but has no driver in the patch")

    def leaf_net(ref):
        kind = ref[0]
        if kind in ("reg", "macro"):
            if ref[1] not in layout.cells:
                fail(f"{kind} {ref[1]} is not in the start layout")
            return layout.net_of.get((ref[1], ref[2]))
        if kind == "port":
            if ref[1] == "1'b0":
                return None
            if ref[1] == "1'b1":
                fail("the pool has no tie-high cell, so {port 1'b1} cannot be served")
            return layout.net_of.get(("PIN", ref[1]))
        if kind == "net":
            if ref[1] not in layout.nets:
                fail(f"net {ref[1]} is not in the start layout")
            return ref[1]
        fail(f"unknown reference {' '.join(ref)}")

    def leaf_point(ref):
        if ref[0] in ("reg", "macro"):
            return layout.point(ref[1])
        if ref[0] == "port":
            return layout.ports.get(ref[1])
        driver = layout.driver(ref[1])
        return None if driver is None else layout.point(*driver)

    by_name = {item["name"]: item for item in items}
    placed = {}
    missed = {}
    load_points = defaultdict(list)
    for change in patch["changed"]:
        for pin, ref in change["pins"].items():
            if ref[0] == "new":
                load_points[ref[1]].append(layout.point(change["name"]))
    for (instance, pin), net in moved.items():
        load_points[net].append(layout.point(instance))

    def points(item):
        found = []
        for pin, ref in item["pins"].items():
            if ref[0] != "new":
                point = leaf_point(ref)
                if point:
                    found.append(point)
            elif pin in OUTPUT_PINS:
                found += [p for p in load_points[ref[1]] if p]
                found += [placed[r][1] for r in readers[ref[1]] if r in placed]
            elif drivers[ref[1]] in placed:
                found.append(placed[drivers[ref[1]]][1])
        return found

    def ready(item):
        return all(ref[0] != "new" or pin in OUTPUT_PINS or drivers[ref[1]] in placed or drivers[ref[1]] in missed
                   for pin, ref in item["pins"].items())

    pool = {kind: {name: entry[:2] for name, entry in spares.items()} for kind, spares in free.items()}
    holder = {}

    def take(name, spare, target):
        x, y, cluster = free[by_name[name]["kind"]].pop(spare)
        placed[name] = (spare, (x, y), cluster, distance((x, y), target), target)
        holder[spare] = name

    # A spare within reach, nearest first. A held one is freed when its gate can move to another spare
    # within that gate's own reach, so that the order of the gates does not decide whether a patch fits.
    def claim(kind, target, seen):
        near = sorted((distance(point, target), name) for name, point in pool[kind].items()
                      if distance(point, target) <= args.reach)
        for _, spare in near:
            if spare in free[kind]:
                return spare
        for _, spare in near:
            if spare in seen:
                continue
            seen.add(spare)
            gate = holder[spare]
            other = claim(kind, placed[gate][4], seen)
            if other is not None:
                free[kind][spare] = (*pool[kind][spare], placed[gate][2])
                take(gate, other, placed[gate][4])
                return spare
        return None

    # topological order from the leaves, a register loop cut at the item with most placed pins
    pending = [item["name"] for item in items]
    while pending:
        chosen = next((name for name in pending if ready(by_name[name])), None)
        if chosen is None:
            chosen = max(pending, key=lambda name: len(points(by_name[name])))
        pending.remove(chosen)
        item = by_name[chosen]
        found = points(item)
        if not found:
            fail(f"{chosen} connects to nothing placed, so it has no target")
        target = (sum(p[0] for p in found) / len(found), sum(p[1] for p in found) / len(found))
        kind = item["kind"]
        candidates = sorted(free[kind].items(), key=lambda entry: (distance(entry[1], target), entry[0]))
        spare = claim(kind, target, set()) if candidates else None
        if spare is not None:
            take(chosen, spare, target)
            continue
        if not candidates:
            message = (f"{chosen} ({kind}): no free {kind} spare is left in the pool, target "
                       f"({target[0]:.2f}, {target[1]:.2f}) um")
        else:
            spare, (x, y, _) = candidates[0]
            held = sum(1 for name, point in pool[kind].items() if distance(point, target) <= args.reach)
            message = (f"{chosen} ({kind}) has no free spare within {args.reach:g} um of its target "
                       f"({target[0]:.2f}, {target[1]:.2f}) um; the nearest free {kind} is {spare} at "
                       f"({x:.2f}, {y:.2f}) um, {distance((x, y), target):.1f} um away, and the {held} within reach "
                       f"serve gates that have no other {kind} within reach")
        if not args.keep_going:
            fail(message)
        print(f"eco_spares: {message}", file=sys.stderr)
        missed[chosen] = (kind, target)

    # new connections, spare pin to the driver or load it joins
    connections = []
    for item in items:
        if item["name"] in missed:
            continue
        spare, point, *_ = placed[item["name"]]
        for pin, ref in item["pins"].items():
            if ref[0] == "new" and pin in OUTPUT_PINS:
                ends = [(p, "load") for p in load_points[ref[1]] if p]
                ends += [(placed[r][1], placed[r][0]) for r in readers[ref[1]] if r in placed]
            elif ref[0] == "new":
                if drivers[ref[1]] in missed:
                    continue
                ends = [(placed[drivers[ref[1]]][1], placed[drivers[ref[1]]][0])]
            else:
                end = leaf_point(ref)
                ends = [(end, " ".join(ref))] if end else []
            for end, label in ends:
                connections.append((distance(point, end), f"{spare}/{pin}", label))
    longest = max(connections) if connections else (0.0, "", "")

    # start gates left without loads, up their cones
    start_leaves = {leaf_net(ref) for item in items for pin, ref in item["pins"].items()
                    if ref[0] != "new" and pin not in OUTPUT_PINS}
    leaving = set(moved)
    for change in patch["changed"]:
        for pin in change["pins"]:
            leaving.add((change["name"], pin))
    pending_nets = {layout.net_of[terminal] for terminal in leaving if terminal in layout.net_of}
    released = {}
    while pending_nets:
        net = pending_nets.pop()
        if net in start_leaves or TIE_NET.match(net):
            continue
        if any(load not in leaving for load in layout.loads(net)):
            continue
        if any(instance == "PIN" for instance, _ in layout.nets[net]):
            continue
        driver = layout.driver(net)
        if driver is None or driver[0] in released:
            continue
        instance = driver[0]
        master = layout.cells[instance][0]
        if FLOP.match(master) or master.startswith("fakeram") or SPARE.match(instance) or master.startswith("TIE"):
            continue
        point = layout.point(instance)
        tie = min(ties, key=lambda name: (distance(ties[name], point), name))
        released[instance] = tie
        for pin in layout.pins_of[instance]:
            if not layout.is_output(instance, pin):
                leaving.add((instance, pin))
                pending_nets.add(layout.net_of[(instance, pin)])

    # used spare flops into the nearest chain hop
    stitched = []
    hops = []
    if args.chains:
        chains = defaultdict(list)
        for line in open(args.chains):
            words = line.split()
            if len(words) == 2:
                chains[words[0]].append(words[1])
        spare_items = {placed[item["name"]][0]: item for item in items
                       if item["kind"] == "sdfhx1" and item["name"] in placed}
        scan_out = {}
        scan_enable = {}
        for order in chains.values():
            for name in order:
                scan_out[name] = ["reg", name, "QN"]
                scan_enable[name] = layout.net_of.get((name, "SE"))
        for spare, item in spare_items.items():
            point = layout.point(spare)
            best = None
            for chain, order in sorted(chains.items()):
                for index in range(len(order) - 1):
                    first, second = order[index], order[index + 1]
                    if first not in spare_items and second not in spare_items:
                        net = layout.net_of.get((first, "QN"))
                        if net is None or layout.net_of.get((second, "SI")) != net:
                            continue
                    cost = distance(layout.point(first), point) + distance(point, layout.point(second))
                    if best is None or cost < best[0]:
                        best = (cost, chain, index, first, second)
            if best is None:
                fail(f"{spare}: no chain hop joins two flops on one net")
            cost, chain, index, first, second = best
            if scan_enable[first] is None:
                fail(f"{first} has no scan enable net")
            output = item["pins"].setdefault("QN", ["new", f"eco_scan_{spare}"])
            item["pins"]["SI"] = scan_out[first]
            item["pins"]["SE"] = ["net", scan_enable[first]]
            scan_out[spare] = output
            scan_enable[spare] = scan_enable[first]
            if second in spare_items:
                spare_items[second]["pins"]["SI"] = output
            else:
                stitched.append((second, output))
            chains[chain].insert(index + 1, spare)
            hops.append({"spare": spare, "chain": int(chain), "after": first, "before": second, "um": round(cost, 2)})
        if args.chains_out:
            Path(args.chains_out).write_text("".join(f"{chain} {name}\n" for chain, order in sorted(
                chains.items(), key=lambda entry: int(entry[0])) for name in order))

    # assignments for the layout stage
    def word(text):
        return "{" + text + "}"

    def stage_ref(ref):
        if ref[0] == "new":
            return word("new " + ref[1])
        if ref[0] in ("reg", "macro"):
            return word(f"{ref[0]} {word(ref[1])} {ref[2]}")
        return word("net " + word(leaf_net(ref)))

    lines = [f"# generated by flow/lib/eco_spares.py from {args.patch}, do not edit"]
    lines.append("set eco_cells {")
    for item in items:
        if item["name"] in missed:
            continue
        spare = placed[item["name"]][0]
        pins = []
        for pin, ref in sorted(item["pins"].items()):
            if ref[0] == "port" and ref[1] == "1'b0":
                continue
            pins.append(f"{pin} {stage_ref(ref)}")
        lines.append(f"    {{{spare} {word(item['name'])} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for change in patch["changed"]:
        pins = " ".join(f"{pin} {stage_ref(ref)}" for pin, ref in sorted(change["pins"].items()))
        lines.append(f"    {{{word(change['name'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_moved {")
    for (instance, pin), net in sorted(moved.items()):
        lines.append(f"    {{{word(instance)} {pin} {net}}}")
    lines.append("}")
    lines.append("set eco_stitched {")
    for instance, output in stitched:
        lines.append(f"    {{{word(instance)} {{SI {stage_ref(output)}}}}}")
    lines.append("}")
    lines.append("set eco_released {")
    for instance, tie in sorted(released.items()):
        lines.append(f"    {{{word(instance)} {tie}}}")
    lines.append("}")
    if missed:
        Path(args.tcl).unlink(missing_ok=True)
    else:
        Path(args.tcl).write_text("\n".join(lines) + "\n")

    by_kind = defaultdict(int)
    by_cluster = defaultdict(int)
    by_group = defaultdict(int)
    for spare, point, cluster, gap, target in placed.values():
        by_kind[SPARE.match(spare).group(2)] += 1
        by_cluster[cluster] += 1
        by_group[CLUSTER_GROUP.match(cluster).group(1)] += 1
    wanted = defaultdict(int)
    for item in items:
        wanted[item["kind"]] += 1
    gaps = [entry[3] for entry in placed.values()]
    summary = {
        "patch": args.patch,
        "reach_um": args.reach,
        "spares_used": len(placed),
        "by_kind": dict(sorted(by_kind.items())),
        "by_cluster": dict(sorted(by_cluster.items())),
        "by_group": dict(sorted(by_group.items())),
        "missed": {name: {"kind": kind, "target_um": [round(target[0], 3), round(target[1], 3)]}
                   for name, (kind, target) in missed.items()},
        "assignments": {name: {"spare": spare, "spare_um": [round(point[0], 3), round(point[1], 3)],
                               "target_um": [round(target[0], 3), round(target[1], 3)], "distance_um": round(gap, 2)}
                        for name, (spare, point, cluster, gap, target) in placed.items()},
        "longest_connection": {"um": round(longest[0], 2), "pin": longest[1], "joins": longest[2],
                               "delay_ss_ps": round(wire_delay_ps(longest[0]), 1)},
        "moved_loads": len(moved),
        "changed_registers": len(patch["changed"]),
        "released_gates": dict(sorted(released.items())),
        "scan_hops": hops,
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{len(placed)} spares used ({', '.join(f'{k} {v}' for k, v in sorted(by_kind.items()))}), "
          f"{len(released)} start gates released, longest new connection {longest[0]:.1f} um "
          f"({wire_delay_ps(longest[0]):.0f} ps at SS)")

    # share within reach
    flops = sum(1 for item in items if item["kind"] == "sdfhx1")
    placed_flops = sum(1 for name in placed if by_name[name]["kind"] == "sdfhx1")
    print(f"within {args.reach:g} um: {len(placed)} of {len(items)} "
          f"({len(placed) - placed_flops} of {len(items) - flops} gates, {placed_flops} of {flops} flops)")
    print("  " + ", ".join(f"{kind} {by_kind.get(kind, 0)}/{count}" for kind, count in sorted(wanted.items())))
    groups = sorted(by_group.items(), key=lambda entry: -entry[1])
    print("  clusters: " + ", ".join(f"{group} {count}" for group, count in groups))
    if gaps:
        print(f"  spare to target: mean {sum(gaps) / len(gaps):.1f} um, largest {max(gaps):.1f} um")
    if missed:
        print(f"eco_spares: {len(missed)} of {len(items)} have no free spare within reach, so no assignments "
              f"were written", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
