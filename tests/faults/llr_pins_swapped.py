#!/usr/bin/env python3
"""deliberate test bug, release 5.0 pins: llr_data[40] and llr_data[41] trade places on the west edge of the
final DEF, so the LLR bits leave bit order."""

import re
import sys

PINS = ("llr_data[40]", "llr_data[41]")

path = sys.argv[1]
text = open(path).read()
places = []
for name in PINS:
    match = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))", text, re.M | re.S)
    if not match:
        sys.exit(f"{path} has no placed pin {name}")
    places.append(match.span(1))
(start_a, end_a), (start_b, end_b) = sorted(places)
swapped = text[:start_a] + text[start_b:end_b] + text[end_a:start_b] + text[start_a:end_a] + text[end_b:]
open(path, "w").write(swapped)
