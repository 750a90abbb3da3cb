#!/usr/bin/env python3
import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

lines = open(source).read().split("\n")
inside = False
moved = 0
for index, line in enumerate(lines):
    if re.match(rf"\s*PIN {re.escape(pin)}\s*$", line):
        inside = True
    elif inside and re.match(rf"\s*END {re.escape(pin)}\s*$", line):
        inside = False
    elif inside and line.strip().startswith("RECT"):
        x1, y1, x2, y2 = (float(value) for value in line.split()[1:5])
        lines[index] = f"        RECT  {x1:g} {y1 + shift:g} {x2:g} {y2 + shift:g} ;"
        moved += 1
if not moved:
    sys.exit(f"move_pin: no shape of pin {pin} in {source}")
open(target, "w").write("\n".join(lines))
print(f"{target}: {moved} shapes of {pin} moved by {shift} um")
