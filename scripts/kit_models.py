#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
MASTER = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(L|SL|R)(\s+)")


def read_models(paths):
    """Ports and kind of every RVT model, by the cell's base name."""
    models = {}
    for path in paths:
        with open(path) as text:
            source = text.read()
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)endmodule", source, re.S):
            base, body = match.group(1), match.group(3)
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports = [name.strip() for name in match.group(2).split(",")]
            stored = "altos_dff" in body or "altos_latch" in body
            models[base] = {
                "ports": [(name, directions[name]) for name in ports],
                "flop": stored and not base.startswith("ICG"),
            }
    return models


def wrapper(name, base, model, delay):
    ports = model["ports"]
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, kind in ports:
        lines.append(f"  {kind} {port};")
    connections = []
    delayed = []
    for port, kind in ports:
        if kind == "output" and model["flop"] and delay:
            lines.append(f"  wire {port}_model;")
            connections.append(f".{port}({port}_model)")
            delayed.append(f"  assign #({delay}) {port} = {port}_model;")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {base}_ASAP7_75t_R u_model ({', '.join(connections)});")
    lines.extend(delayed)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT model files")
    parser.add_argument("--cells", nargs="*", default=[], help="LVT or SLVT cells to wrap by their own name")
    parser.add_argument("--netlist", help="netlist whose cells are renamed to flavourless wrappers")
    parser.add_argument("--renamed", help="where the renamed netlist goes")
    parser.add_argument("--flop-delay", default="", help="clock-to-output delay of flops in the wrappers")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    if not models:
        sys.exit(f"no RVT cell models in {' '.join(args.models)}")
    wanted = {}

    # WRAPPERS UNDER THE CELL'S OWN NAME
    for cell in args.cells:
        match = CELL.match(cell)
        if not match or match.group(2) == "R":
            sys.exit(f"{cell} is no LVT or SLVT cell of the kit")
        wanted[cell] = match.group(1)

    # RENAMED NETLIST
    # Every cell of the netlist, RVT too, goes through a wrapper, so that each flop gets the same
    # clock-to-output delay. Zero-delay flops would race the clock through the tree's buffers.
    if args.netlist:
        if not args.renamed:
            sys.exit("--netlist needs --renamed")
        with open(args.netlist) as text, open(args.renamed, "w") as output:
            for line in text:
                match = MASTER.match(line)
                if match:
                    base = match.group(2)
                    wanted[f"{base}_sim"] = base
                    line = f"{match.group(1)}{base}_sim{match.group(4)}{line[match.end():]}"
                output.write(line)

    missing = sorted({base for base in wanted.values() if base not in models})
    if missing:
        sys.exit(f"no kit model for {' '.join(missing)}")
    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for name in sorted(wanted):
            output.write(wrapper(name, wanted[name], models[wanted[name]], args.flop_delay))
    print(f"{len(wanted)} cell wrappers in {args.output}")


if __name__ == "__main__":
    main()
