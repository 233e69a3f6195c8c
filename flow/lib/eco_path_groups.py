#!/usr/bin/env python3
"""Register groups of a mapped ECO for eco_paths.tcl: each new register by the spare that holds it, the changed
registers, and the flops after the spares' chain hops."""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_spares import read_patch  # noqa: E402


def main(summary_path, patch_path, out_path):
    summary = json.load(open(summary_path))
    patch = read_patch(patch_path)
    groups = defaultdict(list)
    for name, item in summary["assignments"].items():
        if item["spare"].find("_sdfhx1_") > 0:
            groups[re.sub(r"(\[\d+\])?\$_\w+$", "", name)].append(item["spare"])
    for change in patch["changed"]:
        name = change["name"]
        groups[re.sub(r"\[\d+\]\$_\w+$", "", name)].append(name)
    groups["after the chain hops"] = [hop["before"] for hop in summary["scan_hops"]]
    # brackets would read as character classes, so they match as any character
    with open(out_path, "w") as out:
        for label, patterns in groups.items():
            out.write(f"{label} | {' '.join(re.sub(r'[][]', '?', pattern) for pattern in patterns)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
