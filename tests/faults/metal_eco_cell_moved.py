#!/usr/bin/env python3
"""deliberate test bug, metal-only ECO: one placed cell of the ECO's layout moves by a site, a change in the base layers."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
moved = re.sub(r"^(\s*- _\d+_ \S+ \+ PLACED \( )(\d+)( \d+ \))",
               lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}", text, count=1, flags=re.M)
if moved == text:
    sys.exit(f"{path} has no placed cell to move")
open(path, "w").write(moved)
