#!/usr/bin/env python3
"""deliberate test bug, release 5.0 outline: the die of the final DEF is made 10 um wider, so it is no longer
square."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not match:
    sys.exit(f"{path} has no die area")
x0, y0, x1, y1 = (int(value) for value in match.groups())
wider = f"DIEAREA ( {x0} {y0} ) ( {x1 + 10000} {y1} ) ;"
open(path, "w").write(text[:match.start()] + wider + text[match.end():])
