#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(?:L|SL|R)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def output_pins(model_paths):
    """Output pins of every kit cell, by the cell's base name."""
    outputs = {}
    for path in model_paths:
        with open(path) as text:
            source = text.read()
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*\([^)]*\);(.*?)endmodule", source, re.S):
            names = re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M)
            outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    return outputs


def read_netlist(path, outputs):
    with open(path) as text:
        source = text.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", source, re.S)
    if not header:
        sys.exit(f"no module in {path}")
    body = header.group(2)
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)

    cells = {}
    drivers = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        master, name = match.group(1), plain(match.group(2))
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins)
        base = CELL.match(master)
        if base and base.group(1) in outputs:
            for pin in outputs[base.group(1)]:
                if pins.get(pin):
                    drivers[pins[pin]] = (name, pin)
    return inputs, cells, drivers


def base_name(master):
    match = CELL.match(master)
    return match.group(1) if match else master


def port_behind(net, inputs, cells, drivers):
    """The input port behind a net through buffers and inverters, and whether it arrives inverted."""
    invert = 0
    for _ in range(64):
        if net in inputs:
            return net, invert
        if net not in drivers:
            break
        name, _ = drivers[net]
        master, pins = cells[name]
        base = base_name(master)
        if base.startswith("INV"):
            invert ^= 1
        elif not base.startswith(("BUF", "HB")):
            break
        net = pins["A"]
    return None, invert


def trace(chain, inputs, cells, drivers):
    """Walk back from scan_out to the scan input: flops in shift order, inversion, start port."""
    net = f"scan_out[{chain}]"
    flops = []
    invert = 0
    seen = set()
    while net not in inputs:
        if net not in drivers:
            return None, invert, f"net {net} has no driver"
        name, _ = drivers[net]
        if name in seen:
            return None, invert, f"loop through {name}"
        seen.add(name)
        master, pins = cells[name]
        base = base_name(master)
        if base.startswith("SDFH"):
            flops.append(name)
            invert ^= 1
            net = pins["SI"]
        elif base.startswith(("BUF", "HB")):
            net = pins["A"]
        elif base.startswith("INV"):
            invert ^= 1
            net = pins["A"]
        elif base.startswith("AND2") and port_behind(pins["A"], inputs, cells, drivers) == ("test_mode", 0):
            net = pins["B"]
        else:
            return None, invert, f"{master} {name} on the chain"
    flops.reverse()
    return flops, invert, net


def unchained_patterns(config):
    with open(config) as text:
        match = re.search(r"^\s*set\s+scan_unchained\s+\{([^}]*)\}", text.read(), re.M)
    return match.group(1).split() if match else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--flow-config", required=True, help="names the flops kept off the chains")
    parser.add_argument("--header", required=True, help="chain lengths and inversions for the testbench")
    args = parser.parse_args()

    inputs, cells, drivers = read_netlist(args.netlist, output_pins(args.models))
    scan_flops = {name for name, (master, _) in cells.items() if base_name(master).startswith("SDFH")}
    kept_off = unchained_patterns(args.flow_config)
    problems = []

    # CHAINS
    lengths, inversions = [], []
    placed = {}
    for chain in range(args.chains):
        flops, invert, start = trace(chain, inputs, cells, drivers)
        if flops is None:
            problems.append(f"chain {chain}: {start}")
            lengths.append(0)
            inversions.append(0)
            continue
        if start != f"scan_in[{chain}]":
            problems.append(f"chain {chain} starts at {start}")
        if not flops:
            problems.append(f"chain {chain} has no flop")
        shared = [flop for flop in flops if flop in placed]
        if shared:
            problems.append(f"{len(shared)} flops of chain {chain} are on chain {placed[shared[0]]} too, "
                            f"such as {shared[0]}")
        for flop in flops:
            placed.setdefault(flop, chain)
        lengths.append(len(flops))
        inversions.append(invert)
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if invert else 'not inverting'}, "
              f"{flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")

    # FLOPS OFF THE CHAINS
    off = sorted(scan_flops - set(placed))
    allowed = [name for name in off if any(fnmatch.fnmatchcase(name, pattern) for pattern in kept_off)]
    stray = [name for name in off if name not in allowed]
    print(f"{len(scan_flops)} scan flops, {len(placed)} on chains, {len(allowed)} kept off by the flow")
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, such as {stray[0]}")

    with open(args.header, "w") as header:
        header.write(f"localparam int CHAINS = {args.chains};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
