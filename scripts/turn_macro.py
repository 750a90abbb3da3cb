#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r"^(\s*-\s+\S*u_buf\S*\s+fakeram7_2048x39\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)")
turned = None
with open(source) as text, open(target, "w") as output:
    for line in text:
        match = pattern.match(line)
        if match and turned is None:
            orientation = "FS" if match.group(2) != "FS" else "N"
            line = match.group(1) + orientation + line[match.end():]
            turned = line.split()[1]
        output.write(line)
if turned is None:
    sys.exit("no buffer SRAM found in " + source)
print(f"turned {turned} in {target}")
