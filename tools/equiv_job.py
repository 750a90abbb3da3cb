#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Findings of the reference run that tell of an x in the RTL.
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def remove_ports(text, ports):
    header = re.search(r"module (\S+) \((.*?)\);", text, re.S)
    kept = [port.strip() for port in header.group(2).split(",") if port.strip() not in ports]
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(r"^ output (\[\d+:\d+\] )?%s;" % re.escape(port), r" wire \g<1>%s;" % port,
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job: the netlist has no output {port}")
    ports_text = ",\n    ".join(kept)
    return f"{text[:header.start()]}module {header.group(1)} ({ports_text});{body}"


# Turn into an OR2 the first AND2 found behind the write data of the buffer SRAMs, looking back
# through gates and flops. An AND2 straight at a flop's D is passed over, because those are the
# hold gates of the bits that the RTL ties to zero. The SRAM pins are compared by the checker.
def mutate(text):
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin].strip()] = (match, pins)
    nets = []
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith("fakeram7_2048x39"):
            data = dict(PIN.findall(match.group(3))).get("wd_in", "")
            nets += [net.strip() for net in reversed(data.strip("{} \n").split(","))]
    seen = set()
    flop_data = set()
    while nets:
        net = nets.pop(0)
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        gate, pins = drivers[net]
        cell = gate.group(1)
        if cell.startswith("AND2x2_") and pins["Y"].strip() not in flop_data:
            changed = cell.replace("AND2x2_", "OR2x2_", 1)
            print(f"equiv_job: {gate.group(2).strip()} ({cell}) becomes {changed}")
            return text[:gate.start(1)] + changed + text[gate.end(1):]
        if cell.startswith(("SDFH", "DFFH")):
            flop_data.add(pins["D"].strip())
            nets.append(pins["D"].strip())
        else:
            nets += [net.strip() for pin, net in pins.items() if pin not in ("Y", "QN", "Q")]
    sys.exit("equiv_job: no AND2 gate lies behind the write data of the buffer SRAMs")


# Swap the buffer or inverter that drives an output port for its opposite, of the same drive where
# the library has one. The port then holds the complement of its register, which a reset shows.
def invert_port(text, port, cells):
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("Y", "").strip() != port:
            continue
        cell = match.group(1)
        kind = re.match(r"(BUF|INV)x(\w+?)_(ASAP7_\w+)$", cell)
        if not kind:
            sys.exit(f"equiv_job: {port} is driven by {cell}, not by a buffer or an inverter")
        other = "INV" if kind.group(1) == "BUF" else "BUF"
        changed = f"{other}x{kind.group(2)}_{kind.group(3)}"
        if changed not in cells:
            changed = f"{other}x2_{kind.group(3)}"
        print(f"equiv_job: {match.group(2).strip()} ({cell}) before {port} becomes {changed}")
        return text[:match.start(1)] + changed + text[match.end(1):]
    sys.exit(f"equiv_job: no cell drives the output {port} through its Y pin")


def library_cells(libs):
    cells = set()
    for lib in libs:
        with open(lib) as handle:
            cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))
    return cells


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mutate", action="store_true")
    parser.add_argument("--invert-port")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "inputs")
    findings = os.path.join(inputs, "reference.findings")
    kinds = set()
    if os.path.exists(findings):
        kinds = {line.split()[0] for line in open(findings) if line.strip()}

    # An x of the RTL stays free, so the netlist must agree whatever value it takes. That is the
    # stronger claim, and an x that reaches a compare point fails the proof rather than passing it.
    for kind in sorted(kinds & X_FINDINGS):
        print(f"equiv_job: the reference findings name {kind}, which the proof takes as free")

    # CANDIDATE
    with open(args.netlist) as handle:
        text = handle.read()
    text = remove_ports(text, args.remove_ports)
    if args.mutate:
        text = mutate(text)
    if args.invert_port:
        text = invert_port(text, args.invert_port, library_cells(args.libs))
    candidate = os.path.join("inputs", f"{args.name}.v")
    with open(os.path.join(folder, candidate), "w") as handle:
        handle.write(text)

    # JOB
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constants))
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        f"  - ['{candidate}', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "hints: ['inputs/stages']",
        f"report_json: {args.name}.json",
        f"log_file: {args.name}.log",
        f"trace_vcd: {args.name}.vcd",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
    ]
    # The checker's pulse rule takes one clock. The crossings are checked by the timing constraints.
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    with open(os.path.join(folder, f"{args.name}.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"equiv_job: wrote {args.name}.yaml and {candidate} in {folder}")


if __name__ == "__main__":
    main()
