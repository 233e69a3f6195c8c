#!/usr/bin/env python3
"""deliberate test bug, release 5.0 slices: one lane register of the final DEF is moved 3 um east of the site
that the slice script gave it."""

import re
import sys

FLOP = r"u_core.g_lane\[17\].u_lane.accumulator_new\[0\]$_DFF_P_"

path = sys.argv[1]
text = open(path).read()
match = re.search(rf"^\s*- {re.escape(FLOP)} \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)
if not match:
    sys.exit(f"{path} has no placed {FLOP}")
moved = str(int(match.group(1)) + 3000)
open(path, "w").write(text[:match.start(1)] + moved + text[match.end(1):])
