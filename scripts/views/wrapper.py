#!/usr/bin/env python3
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]

# The block's ports, as the final netlist declares them
ports = []
with open(netlist) as text:
    for line in text:
        found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if found:
            ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
        elif ports and re.match(r"\s*wire\b", line):
            break
if not ports:
    sys.exit(f"wrapper: no port declarations in {netlist}")

lines = [f"module privet_ulc_wrapper ({', '.join(name for _, _, name in ports)});"]
lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
lines.append("  privet_ulc u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
lines.append("endmodule")
with open(output, "w") as out:
    out.write("\n".join(lines) + "\n")
