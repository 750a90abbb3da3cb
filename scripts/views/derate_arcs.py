#!/usr/bin/env python3
import re
import sys

model, sdc, output = sys.argv[1], sys.argv[2], sys.argv[3]

# The router's model writer scales setup and hold checks by set_timing_derate, but not the
# clock-to-output arcs or the clock tree paths. Those are scaled here by the design's own
# factors, the early groups (the ones with an sdf_cond, and min_clock_tree_path) by the early
# factor and the rest by the late one. Paths through an SRAM carry 1.10 in flat timing and only
# these factors here.
factors = {}
with open(sdc) as text:
    for line in text:
        found = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s+-net_delay\s*$", line)
        if found:
            factors[found.group(1)] = float(found.group(2))
if set(factors) != {"early", "late"}:
    sys.exit(f"derate_arcs: no design-wide early and late derate in {sdc}")

text = open(model).read()
scaled = 0


def number(value, factor):
    return f"{float(value) * factor:.2f}".rstrip("0").rstrip(".")


def scale_group(found):
    global scaled
    body = found.group(0)
    kind = re.search(r"timing_type : (\w+);", body)
    if not kind or kind.group(1) not in ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"):
        return body
    early = "sdf_cond" in body or kind.group(1) == "min_clock_tree_path"
    factor = factors["early" if early else "late"]

    def tables(table):
        values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda value: number(value.group(0), factor), table.group(2))
        return table.group(1) + values + table.group(3)

    scaled += 1
    return re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()(.*?)(\);)", tables, body, flags=re.S)


text = re.sub(r"timing\(\)\s*\{.*?\n      \}", scale_group, text, flags=re.S)
if not scaled:
    sys.exit(f"derate_arcs: no clock-to-output arc in {model}")
with open(output, "w") as out:
    out.write(text)
print(f"{output}: {scaled} arcs scaled by {factors['early']} and {factors['late']}")
