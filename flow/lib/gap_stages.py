#!/usr/bin/env python3
"""Worst setup slack of the registers of each step of a half-row and of the gap between passes."""

import fnmatch
import sys
from pathlib import Path

# step, cycle from the read, endpoint patterns (the registers that the step loads)
STEPS = [
    ("read issued, address at the macro", "j", ["u_*_buf*.u_mag/addr_in*", "u_*_buf*.u_sign/addr_in*",
                                               "u_*_buf*.u_mag/ce_in", "u_*_buf*.u_sign/ce_in",
                                               "u_*_buf*.u_*_gate.u_icg/ENA"]),
    ("macro output in the read register", "j + 2", ["u_core.llr_rd_q*/D", "u_core.acc_rd_q*/D"]),
    ("lane stage 1 (y_prev, Vc, A1)", "j + 3", ["*.u_lane.l1_*/D"]),
    ("hard input x at the head of the delay line", "j + 4", ["*.u_lane.delay_*[0]*/D"]),
    ("row syndrome of both halves", "j + 5", ["u_core.u_row_syndrome.*/D"]),
    ("row solve, four solver stages", "j + 6 to j + 9", ["u_core.g_solver[[]0[]].u_solver.*/D"]),
    ("error positions broadcast to the lanes", "j + 10", ["u_core.group_row_*/D"]),
    ("row vote, y into the column syndromes", "j + 11", ["*.u_lane.syndrome*/D", "*.u_lane.accumulator_new*/D"]),
    ("A2 written to the accumulator copy", "j + 12", ["u_acc_buf*.u_mag/wd_in*", "u_acc_buf*.u_sign/wd_in*",
                                                     "u_acc_buf*.u_mag/we_in", "u_acc_buf*.u_sign/we_in"]),
    ("column solves on four solvers", "267 to 302", ["u_core.g_solver*.u_solver.*/D"]),
    ("decision entries into the lanes", "271 to 303", ["*.u_lane.entry*/D"]),
]


def main():
    table = Path(sys.argv[1])
    slacks = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"{table}: unparsed line: {line}")
        slacks.append((float(fields[1]), fields[3]))
    print(f"{'step':45s} {'cycle':>15s} {'ends':>6s} {'worst ps':>9s}  endpoint")
    for step, cycle, patterns in STEPS:
        found = [(slack, end) for slack, end in slacks
                 if any(fnmatch.fnmatchcase(end, pattern) for pattern in patterns)]
        if not found:
            raise SystemExit(f"{step}: no endpoint matches {patterns}")
        slack, end = min(found)
        print(f"{step:45s} {cycle:>15s} {len(found):6d} {slack:9.1f}  {end}")


if __name__ == "__main__":
    main()
