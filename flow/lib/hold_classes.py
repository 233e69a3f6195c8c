#!/usr/bin/env python3
"""Hold endpoints before repair and the buffers that the repair added, by class, from a stage's reports."""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

CLASSES = (
    ("scan hop", "shift"),
    ("scan port", "shift"),
    ("functional", "func"),
    ("macro input", "func"),
    ("port", "func"),
)


def endpoint_class(start, end_pin, first_line):
    port = "(input port" in first_line
    if port:
        return "scan port" if start.startswith(("scan_in", "scan_en")) else "port"
    if "/" not in end_pin:
        return "port"
    pin = end_pin.rsplit("/", 1)[1]
    if pin == "SI":
        return "scan hop"
    if ".u_mag/" in end_pin or ".u_sign/" in end_pin:
        return "macro input"
    return "functional"


def clock_arrival(text):
    arrival = None
    for line in text.splitlines():
        match = re.match(r"\s*-?[\d.]+\s+(-?[\d.]+)\s+\^\s+\S+/(CLK|clk)\b", line)
        if match:
            arrival = float(match.group(1))
    return arrival


def read_endpoints(path):
    text = Path(path).read_text()
    if "No paths found" in text and "Startpoint" not in text:
        return []
    endpoints = []
    for block in text.split("Startpoint: ")[1:]:
        first_line = block.splitlines()[0]
        start = first_line.split()[0]
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        halves = block.split("data arrival time")
        if not slack or len(halves) < 3:
            raise SystemExit(f"{path}: unreadable path from {start}")
        pins = [m.group(1) for m in re.finditer(r"^\s*-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)", halves[0], re.M)]
        launch, capture = clock_arrival(halves[0]), clock_arrival(halves[1])
        skew = capture - launch if launch is not None and capture is not None else None
        endpoints.append((endpoint_class(start, pins[-1], first_line), float(slack.group(1)), skew))
    return endpoints


def read_cells(path):
    cells = collections.Counter()
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3:
            raise SystemExit(f"{path}: unreadable line: {line}")
        driver, sinks = fields[1], [sink for sink in fields[2].split(";") if sink.strip()]
        if driver.startswith("port ") or driver.split()[1].startswith("input") or driver.endswith("from_port"):
            name = driver.split()[-1]
            cells["scan port" if name.startswith(("scan_in", "scan_en")) else "port"] += 1
        elif any(".u_mag" in sink or ".u_sign" in sink for sink in sinks):
            cells["macro input"] += 1
        elif "/QN" in driver and all(sink.split()[0].endswith("/SI") for sink in sinks):
            cells["scan hop"] += 1
        else:
            cells["functional"] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="the flow's reports folder")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()
    for stage in args.stages:
        endpoints = read_endpoints(Path(args.reports) / f"{stage}.hold_endpoints.rpt")
        cells = read_cells(Path(args.reports) / f"{stage}.hold_cells.txt")
        print(f"stage {stage}")
        print(f"{'class':12s} {'mode':6s} {'endpoints':>9s} {'failing':>7s} {'worst ps':>8s} {'skew ps':>7s} {'buffers':>7s}")
        for name, mode in CLASSES:
            members = [e for e in endpoints if e[0] == name]
            failing = sum(1 for e in members if e[1] < 0)
            worst = f"{min(e[1] for e in members):8.1f}" if members else f"{'-':>8s}"
            skews = [e[2] for e in members if e[2] is not None]
            skew = f"{statistics.median(skews):7.1f}" if skews else f"{'-':>7s}"
            print(f"{name:12s} {mode:6s} {len(members):9d} {failing:7d} {worst} {skew} {cells[name]:7d}")
        print(f"{'total':12s} {'':6s} {len(endpoints):9d} {sum(1 for e in endpoints if e[1] < 0):7d} {'':8s} {'':7s} {sum(cells.values()):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
