#!/usr/bin/env python3
"""Runs the scan shift simulation of a netlist through every chain that the stitch script wrote."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
FLAVORS = ("L", "SL")


def cell_models(sources, work):
    """Run-time copies of the kit's cell models, one for each threshold flavor."""
    models = []
    for source in sources:
        text = Path(source).read_text()
        # 50 ps from clock to output, so that zero-delay clock buffers cannot race the data
        text = re.sub(r"\bbuf \((QN?),", r"buf #0.05 (\1,", text)
        for flavor in ("R",) + FLAVORS:
            copy = work / f"{Path(source).stem}_{flavor}.v"
            renamed = text if flavor == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            copy.write_text(renamed)
            models.append(copy)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    lengths = [0] * CHAINS
    for line in open(args.chains):
        words = line.split()
        if not words:
            continue
        chain = int(words[0])
        if not 0 <= chain < CHAINS:
            print(f"FAIL the chain file names chain {chain}")
            return 1
        lengths[chain] += 1
    empty = [chain for chain, length in enumerate(lengths) if not length]
    if empty:
        print(f"FAIL chains {empty} have no flops in {args.chains}")
        return 1

    (work / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
    here = Path(__file__).resolve().parent
    files = [str(p) for p in cell_models(args.models, work)]
    files += [str(Path(p).resolve()) for p in args.sources]
    files += [str(Path(args.netlist).resolve()), str(here / "scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join([f"+incdir+{work}"] + files) + "\n")

    command = args.simulator.split() + ["-f", str(work / "files.f"), "--top", "scan_shift_tb", "--seed", args.seed]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL the simulation did not run: {error}")
        return 1
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    results = re.findall(r"^chain (\d+): (PASS|FAIL).*$", run.stdout, re.M)
    for line in re.findall(r"^chain \d+: .*$", run.stdout, re.M):
        print(line)
    passed = sum(1 for _, verdict in results if verdict == "PASS")
    print(f"chains_passed: {passed} of {CHAINS}")
    failed = run.returncode != 0 or passed != CHAINS
    if run.returncode != 0 and not results:
        print("FAIL the simulation ended with exit %d:" % run.returncode)
        print("\n".join((run.stdout + run.stderr).splitlines()[-15:]))
    print("scan shift check:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
