#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]

# The CLK to GCLK fall arc of each ICG cell holds only when "(ENA) + (!ENA * SE)". With ENA or SE
# held at 1 by case analysis the timer then passes no rising edge and leaves the gated registers
# untimed. The sign-off timer drops that condition, and so do the views, so that both time the
# same arcs.
cell = pin = group = None
dropped = 0
lines = []
with open(source) as text:
    for line in text:
        opened = re.match(r"\s*(cell|pin|timing|internal_power|leakage_power)\s*\(\s*\"?(\w*)\"?\s*\)", line)
        if opened:
            kind, name = opened.groups()
            if kind == "cell":
                cell, pin, group = name, None, None
            elif kind == "pin":
                pin, group = name, None
            else:
                group = kind
        if (cell or "").startswith("ICG") and pin == "GCLK" and group == "timing" \
                and re.match(r'\s*when : "\(ENA\) \+ \(!ENA \* SE\)";', line):
            lines.append(re.sub(r"when.*;", "", line))
            dropped += 1
            continue
        lines.append(line)

if not dropped:
    sys.exit(f"no clock gate arc with a when condition in {source}")
with open(target, "w") as out:
    out.writelines(lines)
print(f"{target}: condition dropped on {dropped} clock gate arcs")
