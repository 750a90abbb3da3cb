#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import output_pins, read_netlist, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cut")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--source-chain", type=int, default=5)
    args = parser.parse_args()

    inputs, cells, drivers = read_netlist(args.netlist, output_pins(args.models))
    flops, _, _ = trace(args.chain, inputs, cells, drivers)
    sources, _, _ = trace(args.source_chain, inputs, cells, drivers)
    if not flops or not sources:
        sys.exit(f"chains {args.chain} and {args.source_chain} of {args.netlist} cannot be traced")

    # The middle flop of one chain takes its scan input from the middle of another.
    victim = flops[len(flops) // 2]
    source_net = cells[sources[len(sources) // 2]][1]["QN"]
    old_net = cells[victim][1]["SI"]
    with open(args.netlist) as text:
        source = text.read()
    escaped = "\\" + victim + " " if any(ch in victim for ch in "[].$") else victim + " "
    start = source.find(escaped)
    end = source.find(";", start)
    statement = source[start:end]
    changed = re.sub(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)", f".SI({source_net})", statement)
    if start < 0 or changed == statement:
        sys.exit(f"the scan input of {victim} was not found")
    with open(args.cut, "w") as output:
        output.write(source[:start] + changed + source[end:])
    print(f"{victim} (chain {args.chain}) now shifts from {source_net} (chain {args.source_chain})")


if __name__ == "__main__":
    main()
