#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
parser.add_argument("--layout", required=True)
parser.add_argument("--def-digest", required=True)
args = parser.parse_args()

SIGNOFF_SDC = "/opt/signoff/sdc.tcl"


def fail(text):
    sys.exit(f"standalone_sdc: {text}")


# REFERENCE ARRIVALS
corners = {}
for item in args.arrivals:
    corner, _, path = item.partition("=")
    table = {}
    with open(path) as text:
        for line in text:
            clock, pin, early, late = line.rstrip("\n").split("\t")
            table[clock] = (pin, float(early), float(late))
    corners[corner] = table
names = list(corners)


# CONSTRAINTS IN LINE
def expand(path, depth=0):
    if depth > 4:
        fail(f"{path} is sourced too deeply")
    lines = []
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*source\s+(\S+)\s*$", line)
            if not found:
                lines.append(line.rstrip("\n"))
            elif found.group(1) == SIGNOFF_SDC:
                continue
            elif found.group(1).startswith("constraints/"):
                lines.extend(expand(found.group(1), depth + 1))
            else:
                fail(f"{path} sources {found.group(1)}, which the hand-off can't carry")
    return lines


def reference(variable, clock):
    rows = []
    for corner in names:
        if clock not in corners[corner]:
            fail(f"no {corner} arrival of {clock}")
        pin, early, late = corners[corner][clock]
        rows.append(f"#   {corner}  {pin}  {early:.3f}  {late:.3f}")
    values = " ".join(f"{corner} {{{corners[corner][clock][1]:.3f} {corners[corner][clock][2]:.3f}}}"
                      for corner in names)
    return [
        f"# The {clock} budgets count from the {clock} arrival at the register nearest the mean of its",
        f"# tree, taken from layout {args.layout} (6_final.def, sha256 {args.def_digest}) with the",
        "# sign-off extraction. Register, early and late arrival in ps:",
        *rows,
        "# A -max budget adds the late arrival, a -min budget the early one.",
        f"set {variable}_arrival [dict get {{{values}}} $timing_corner]",
    ]


lines = expand(args.sdc)
references = {}
output = [
    f"# Written by make views (scripts/views/standalone_sdc.py) from {args.sdc} and the files it",
    f"# sources, for layout {args.layout}. It reads no file and names none.",
    "",
    f"# Corner of the arrivals below: {' or '.join(names)}",
    "if {![info exists timing_corner] || $timing_corner ni {" + " ".join(names) + "}} {",
    f"  error \"set timing_corner to {' or '.join(names)} before reading this file\"",
    "}",
    "",
]
for line in lines:
    found = re.match(r"\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", line)
    if found:
        references[found.group(1)] = found.group(2)
        output.extend(reference(*found.groups()))
        continue
    found = re.match(r"(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(min|max)\s+(\S+)\s+(.*)$", line)
    if found:
        indent, command, variable, side, budget, rest = found.groups()
        if variable not in references:
            fail(f"{variable} is no reference arrival: {line}")
        index = 0 if side == "min" else 1
        sign = "+" if command == "set_input_delay" else "-"
        output.append(f"{indent}{command} -clock {references[variable]} -{side} "
                      f"[expr {{{budget} {sign} [lindex ${variable}_arrival {index}]}}] {rest}")
        continue
    for variable in references:
        if f"${variable}" in line:
            fail(f"unhandled use of ${variable}: {line}")
    output.append(line)

if not references:
    fail(f"{args.sdc} reads no reference arrival")
output += ["", "# ROUTED TREE", "set_propagated_clock [all_clocks]"]

# Nothing that names a file may remain.
for line in output:
    code = line.split("#", 1)[0]
    if re.search(r"^\s*source\s|\bat_mean_arrival\b|/(opt|var|work|home|tmp|usr)/", code):
        fail(f"line still names the tree or a file: {line}")

with open(args.output, "w") as out:
    out.write("\n".join(output) + "\n")
