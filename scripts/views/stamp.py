#!/usr/bin/env python3
import sys

source, target, style, note = sys.argv[1:5]

# The writer's own stamp names the tool and its build, which a rebuild with another tool
# version would change. It gives way to a line that names the layout and the make rule.
opening, closing = {"lef": ("# ", ""), "lib": ("/* ", " */")}[style]
lines = [line for line in open(source) if "generated-by:" not in line]
if not lines:
    sys.exit(f"stamp: {source} is empty")
with open(target, "w") as out:
    out.write(f"{opening}{note}{closing}\n")
    out.writelines(lines)
