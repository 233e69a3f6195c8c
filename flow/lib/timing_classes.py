#!/usr/bin/env python3
"""Slack by path class from the endpoint table and worst paths of timing_classes.tcl."""

import json
import sys
from collections import defaultdict
from pathlib import Path

TITLES = {
    "llr_in": "LLR, reset and scan input ports",
    "scan_enable": "scan enable",
    "llr_out": "LLR ready and scan outputs",
    "dec_in": "decoded stream ready input",
    "dec_out": "decoded stream outputs",
    "tx_in": "pass-through, port to stage 1",
    "tx_middle": "pass-through, stage 1 to stage 2",
    "tx_out": "pass-through, stage 2 to port",
    "macro_read": "macro reads",
    "macro_write": "macro writes",
    "gate_enable": "clock gate enables",
    "scan_hop": "scan inputs of the flops (SI)",
    "lane": "lanes (delay line, vote, accumulators)",
    "row_syndrome": "row syndrome",
    "column_syndrome": "column syndrome bank and gathering",
    "solver": "solvers",
    "flip_mask": "transpose and flip masks",
    "decision_store": "decision store",
    "corrected_count": "corrected-bit count",
    "output_fifo": "output FIFO",
    "control": "control and configuration",
}


def split(path_file):
    """Launch arrival, cell and wire delay, capture arrival of a JSON path, in ps."""
    report = json.loads(path_file.read_text())
    path = report["checks"][0]
    points = path["source_path"]
    start = path["startpoint"]
    launch_index = None
    for index, point in enumerate(points):
        if point["pin"] == start or point["pin"].endswith("/" + start.split("/")[-1]) and point["pin"] == start:
            launch_index = index
    if launch_index is None:
        raise SystemExit(f"{path_file}: start point {start} not on the path")
    launch = points[launch_index]["arrival"]
    cell = wire = 0.0
    stages = 0
    for before, point in zip(points[launch_index:], points[launch_index + 1:]):
        delta = point["arrival"] - before["arrival"]
        if "capacitance" in point:
            cell += delta
            stages += 1
        else:
            wire += delta
    capture_points = path.get("target_clock_path") or []
    capture = capture_points[-1]["arrival"] if capture_points else None
    scale = 1e12
    return {
        "start": start,
        "end": path["endpoint"],
        "launch": launch * scale,
        "cell": cell * scale,
        "wire": wire * scale,
        "stages": stages,
        "capture": None if capture is None else capture * scale,
        "margin": path["margin"] * scale,
        "required": path["required_time"] * scale,
        "arrival": path["data_arrival_time"] * scale,
        "slack": path["slack"] * scale,
    }


def stages(path_file):
    """The data path of a JSON path, a line a pin, in ps."""
    path = json.loads(path_file.read_text())["checks"][0]
    lines = [f"  {'arrival':>8s} {'incr':>7s}  pin (cell)"]
    previous = None
    started = False
    for point in path["source_path"]:
        if point["pin"] == path["startpoint"]:
            started = True
        if not started:
            continue
        arrival = point["arrival"] * 1e12
        incr = "" if previous is None else f"{arrival - previous:7.1f}"
        cell = f" ({point['cell']})" if point.get("cell") else ""
        lines.append(f"  {arrival:8.1f} {incr:>7s}  {point['pin']}{cell}")
        previous = arrival
    capture = path.get("target_clock_path") or []
    if capture:
        lines.append(f"  capture clock at {capture[-1]['arrival'] * 1e12:.1f} ps, "
                     f"required {path['required_time'] * 1e12:.1f} ps, slack {path['slack'] * 1e12:.1f} ps")
    return lines


def main():
    folder = Path(sys.argv[1])
    period = None
    for line in Path(sys.argv[2]).read_text().splitlines():
        if line.startswith("create_clock"):
            words = line.split()
            period = float(words[words.index("-period") + 1])
    if period is None:
        raise SystemExit(f"{sys.argv[2]}: no clock period")
    rows = defaultdict(list)
    table = folder / "endpoints.tsv"
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"{table}: unparsed line: {line}")
        rows[fields[0]].append(float(fields[1]))
    if not rows:
        raise SystemExit(f"{table}: no endpoints")

    print(f"{'class':40s} {'ends':>6s} {'fail':>5s} {'worst':>7s} {'launch':>7s} {'cell':>6s} "
          f"{'wire':>6s} {'stages':>6s} {'capture':>7s}  worst path")
    for name, title in TITLES.items():
        slacks = rows.get(name)
        if not slacks:
            continue
        detail = split(folder / f"{name}.json")
        if abs(detail["slack"] - min(slacks)) > 0.5:
            raise SystemExit(f"{name}: worst path {detail['slack']:.1f} ps against {min(slacks):.1f} in the table")
        capture = "-" if detail["capture"] is None else f"{detail['capture']:.1f}"
        print(f"{title:40s} {len(slacks):6d} {sum(s < 0 for s in slacks):5d} {min(slacks):7.1f} "
              f"{detail['launch']:7.1f} {detail['cell']:6.1f} {detail['wire']:6.1f} {detail['stages']:6d} "
              f"{capture:>7s}  {detail['start']} -> {detail['end']}")
    unknown = set(rows) - set(TITLES)
    if unknown:
        raise SystemExit(f"classes without a title: {sorted(unknown)}")

    tightest = sorted((min(slacks), name) for name, slacks in rows.items())[:3]
    for slack, name in tightest:
        print(f"\nworst path of {TITLES[name]}, {slack:.1f} ps")
        for line in stages(folder / f"{name}.json"):
            print(line)

    every = [s for slacks in rows.values() for s in slacks]
    print(f"\nendpoints {len(every)}, failing {sum(s < 0 for s in every)}, worst {min(every):.1f} ps, "
          f"period {period:.1f} ps")
    width = 25 if period < 2000 else 250
    print(f"endpoint slack histogram, {width} ps bins")
    bins = defaultdict(int)
    for slack in every:
        bins[int(slack // width)] += 1
    for index in sorted(bins):
        low = index * width
        print(f"  {low:6d} to {low + width:6d} ps {bins[index]:6d} {'#' * max(1, bins[index] * 60 // len(every))}")


if __name__ == "__main__":
    main()
