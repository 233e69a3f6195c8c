#!/usr/bin/env python3
"""deliberate test bug, release 3.1 pool: one spare's input is cut from its tie in the final DEF, so it floats."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
cut = re.sub(r" \( spare_lane17e_xor2x2_0 B \)", "", text, count=1)
if cut == text:
    sys.exit(f"{path} has no spare_lane17e_xor2x2_0 B on a net")
open(path, "w").write(cut)
