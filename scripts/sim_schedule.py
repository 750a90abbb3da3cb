#!/usr/bin/env python3
"""Measure how the simulator schedules sign-off's gate-level models of the two netlists.

Usage: sim_schedule.py GATESIM_DIR OUT_DIR [--run TEST]

GATESIM_DIR is the gatesim folder of a sign-off run (build/signoff/privet_ulc/gatesim), which
holds for each netlist the flattened model (flat.sv) and the simulator's command line
(build.log.cmd). For the synthesized netlist, the final netlist and a copy of the final one in
which every register's scan multiplexer is replaced by its functional input, this script builds the
model again with that command line into OUT_DIR and counts the clock-trigger tests in the
simulator's active-region evaluation, the code that runs at every time step in which a clock or a
testbench delay fires. With --run it also compiles each model and runs one test, as sign-off runs
it, and reports the simulator's speed line.

It exits 1 when a file is missing, a build fails, a register line of the final netlist has a form
that it does not know, or a count cannot be read.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys

FLOP = re.compile(r"^logic (_s\d+_0); always @\((?:pos|neg)edge (\S+)\) \1 <= (.*?); (assign .*)$")
TRIGGER_TEST = re.compile(r"if \(\(.*ULL & vlSelfRef\.__VactTriggered\[\d+U\]\)\)")
ACT_FUNC = re.compile(r"^void \w+___eval_act__\d+\(\w+\* vlSelf\) \{")


def fail(message):
    print(f"sim_schedule: {message}")
    sys.exit(1)


def scan_enable_net(lines):
    for line in lines:
        match = re.match(r"assign (n_so\d+) = \\scan_en \[0\];", line)
        if match:
            return match.group(1)
    fail("the flattened final netlist has no scan_en input")


def without_scan(src, dst):
    """Write a copy of a flattened netlist in which each scan multiplexer gives its D input."""
    lines = open(src).readlines()
    se = scan_enable_net(lines)
    # The scan input term is ~NET, or a constant where the input is tied.
    mux = re.compile(r"^~\(\(\((~?n_so\d+|1'b[01]) & ~%s\) \| \(\1 & (~n_so\d+|1'b[01])\)\) \| \(%s & \2\)\)$"
                     % (se, se))
    out, muxes, plain = [], 0, 0
    for number, line in enumerate(lines, 1):
        match = FLOP.match(line.rstrip("\n"))
        if match:
            var, clock, expr, rest = match.groups()
            found = mux.match(expr)
            if found:
                line = f"logic {var}; always @(posedge {clock}) {var} <= ~({found.group(1)}); {rest}\n"
                if "(negedge " in match.group(0):
                    line = line.replace("(posedge ", "(negedge ", 1)
                muxes += 1
            elif re.search(r"\b%s\b" % se, expr):
                fail(f"{src}:{number}: a register reads scan_en in a form this script does not know")
            else:
                plain += 1
        elif "always @(" in line:
            fail(f"{src}:{number}: a register line this script does not know")
        out.append(line)
    if muxes == 0:
        fail(f"{src}: no scan multiplexer found")
    with open(dst, "w") as handle:
        handle.writelines(out)
    return muxes, plain


def build(cmd_file, flat, obj, log):
    text = open(cmd_file).read().strip()
    match = re.match(r"cd (\S+) && (verilator .*)$", text, re.S)
    if not match:
        fail(f"{cmd_file}: not a simulator build command this script knows")
    root, command = match.groups()
    args = shlex.split(command)
    args = [obj if a.endswith("/obj") and i > 0 and args[i - 1] == "--Mdir" else a
            for i, a in enumerate(args)]
    args = [flat if a.endswith("/flat.sv") else a for a in args]
    with open(log, "w") as handle:
        result = subprocess.run(args, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the simulator build of {flat} failed; see {log}")
    return root


def count_tests(obj):
    tests, functions = 0, 0
    for name in sorted(os.listdir(obj)):
        if not name.endswith(".cpp"):
            continue
        inside = False
        for line in open(os.path.join(obj, name)):
            if ACT_FUNC.match(line):
                inside, functions = True, functions + 1
            elif line.startswith("}"):
                inside = False
            elif inside and TRIGGER_TEST.search(line):
                tests += 1
    if functions == 0:
        fail(f"{obj}: no active-region evaluation found")
    return tests


def run_test(obj, root, test, log):
    result = subprocess.run(["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1",
                             "OPT_GLOBAL=-O1", "OBJCACHE="], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{obj}: compile failed")
    with open(log, "w") as handle:
        subprocess.run([os.path.join(obj, "bench"), "+verilator+seed+1", f"+test={test}",
                        "+period_ns=0.678168", "+verilator+rand+reset+2", "+verilator+seed+1"],
                       cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    speed = re.search(r"walltime ([\d.]+) s; speed ([\d.]+ [num]?s/s)", text)
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.M) else "no BENCH PASS"
    if not speed:
        fail(f"{log}: no speed line")
    return f"{speed.group(1)} s wall, {speed.group(2)}, {verdict}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gatesim")
    parser.add_argument("out")
    parser.add_argument("--run", metavar="TEST")
    args = parser.parse_args()
    models = []
    for netlist in ("synth", "final"):
        for name in ("flat.sv", "build.log.cmd"):
            if not os.path.isfile(os.path.join(args.gatesim, netlist, name)):
                fail(f"missing {os.path.join(args.gatesim, netlist, name)}")
        models.append((netlist, os.path.join(args.gatesim, netlist, "flat.sv"),
                       os.path.join(args.gatesim, netlist, "build.log.cmd")))
    os.makedirs(args.out, exist_ok=True)
    copy = os.path.abspath(os.path.join(args.out, "final_without_scan.sv"))
    muxes, plain = without_scan(models[1][1], copy)
    print(f"final netlist: {muxes} scan multiplexers replaced by their D input, {plain} other registers")
    models.append(("final_without_scan", copy, models[1][2]))
    for name, flat, cmd in models:
        obj = os.path.abspath(os.path.join(args.out, name))
        root = build(cmd, os.path.abspath(flat), obj, os.path.join(args.out, name + ".build.log"))
        line = f"{name}: {count_tests(obj)} trigger tests in the active-region evaluation"
        if args.run:
            line += "; " + args.run + ": " + run_test(obj, root, args.run,
                                                      os.path.join(args.out, name + ".run.log"))
        print(line, flush=True)


if __name__ == "__main__":
    main()
