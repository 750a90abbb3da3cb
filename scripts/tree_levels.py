#!/usr/bin/env python3
"""Clock tree of a layout by level, read from its DEF: nets, sinks, buffer sizes, lengths by layer.

Usage: scripts/tree_levels.py DEF [OTHER_DEF]

A tree net is a net of USE CLOCK. Its level counts the buffers and inverters between it and its
root (a port, a clock gate, a mux or a register); the root's own net is level 0. With a second DEF
the script also prints, per level, how far the drivers and the sinks of the same instance names
moved between the two. Lengths come from the routed wiring (0 before routing), HPWL from pin
places; the detour is routed length over HPWL. Diagnosis only: insertion and skew are the clock
report's.
"""
import collections
import math
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{v}_1x_220121a.lef" for v in ("L", "SL", "R")] + \
       [f"{PLATFORM}/lef/fakeram7_2048x39.lef", f"{PLATFORM}/lef/fakeram7_256x32.lef"]
PASS_CELLS = re.compile(r"^(BUF|HB|CKINVDC|INV)")


def outputs():
    found = {}
    for path in LEFS:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    found.setdefault(macro, set()).add(pin)
    if not found:
        sys.exit("tree_levels: no output pins read from the cell LEFs")
    return found


def read_def(path):
    units = 1000
    places, nets = {}, {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "comp"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END NETS"):
                section = None
            elif section == "comp":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                              int(match.group(4)) / units)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                    text = [line]
                elif current:
                    text.append(line)
                if current and line.rstrip().endswith(";"):
                    body = " ".join(text)
                    if "USE CLOCK" in body:
                        nets[current] = body
                    current = None
    if not places:
        sys.exit(f"tree_levels: no components in {path}")
    return units, places, nets


def parse_net(body, units):
    head = body.split("+")[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    lengths = collections.Counter()
    vias = 0
    for part in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
        tail = re.sub(r"\([^)]*\)", " ", part).split()[1:]
        vias += sum(1 for word in tail if not word.startswith(("+", ";", "RECT", "MASK")) and
                    not re.match(r"^-?\d", word))
    return pins, lengths, vias


def tree(path, outs):
    units, places, nets = read_def(path)
    info = {}
    driver_of = {}
    for name, body in nets.items():
        pins, lengths, vias = parse_net(body, units)
        driver, sinks = None, []
        for inst, pin in pins:
            if inst == "PIN":
                driver = driver or ("PIN", pin)
                continue
            cell = places.get(inst, ("?",))[0]
            if pin in outs.get(cell, ()):
                driver = (inst, pin)
            else:
                sinks.append((inst, pin))
        info[name] = dict(driver=driver, sinks=sinks, lengths=lengths, vias=vias)
        if driver and driver[0] != "PIN":
            driver_of[driver[0]] = name
    # the net at a buffer's input
    input_net = {}
    for name, data in info.items():
        for inst, pin in data["sinks"]:
            input_net[inst] = name

    def level(name, seen=()):
        data = info[name]
        inst = data["driver"][0] if data["driver"] else "PIN"
        if inst == "PIN" or name in seen:
            return 0
        cell = places[inst][0]
        if not PASS_CELLS.match(cell) or inst not in input_net:
            return 0
        return 1 + level(input_net[inst], seen + (name,))

    for name, data in info.items():
        data["level"] = level(name)
        points = []
        if data["driver"] and data["driver"][0] != "PIN":
            points.append(places[data["driver"][0]][1:])
        points += [places[inst][1:] for inst, _ in data["sinks"] if inst in places]
        xs = [p[0] for p in points] or [0]
        ys = [p[1] for p in points] or [0]
        data["hpwl"] = (max(xs) - min(xs)) + (max(ys) - min(ys))
        data["cell"] = places[data["driver"][0]][0] if data["driver"] and data["driver"][0] != "PIN" else "PIN"
    return places, info


def summary(path, places, info, other=None):
    print(f"# {path}")
    layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    print("level nets sinks  hpwl_um routed_um " + " ".join(f"{l:>7}" for l in layers) +
          "  vias detour  drivers")
    by_level = collections.defaultdict(list)
    for name, data in info.items():
        by_level[data["level"]].append((name, data))
    for level in sorted(by_level):
        group = by_level[level]
        hpwl = sum(d["hpwl"] for _, d in group)
        total = collections.Counter()
        for _, d in group:
            total.update(d["lengths"])
        routed = sum(total.values())
        vias = sum(d["vias"] for _, d in group)
        cells = collections.Counter(re.sub(r"_ASAP7.*", "", d["cell"]) for _, d in group)
        print(f"{level:5d} {len(group):4d} {sum(len(d['sinks']) for _, d in group):6d} "
              f"{hpwl:8.0f} {routed:9.0f} " + " ".join(f"{total.get(l, 0):7.0f}" for l in layers) +
              f" {vias:5d} {routed / hpwl if hpwl and routed else 0:6.2f}  " +
              ", ".join(f"{c} {n}" for c, n in cells.most_common(3)))
        if other:
            moved_drivers, moved_sinks = [], []
            for name, d in group:
                inst = d["driver"][0] if d["driver"] else "PIN"
                if inst in places and inst in other:
                    moved_drivers.append(math.dist(places[inst][1:], other[inst][1:]))
                for sink, _ in d["sinks"]:
                    if sink in places and sink in other:
                        moved_sinks.append(math.dist(places[sink][1:], other[sink][1:]))
            def mean(values):
                return sum(values) / len(values) if values else 0.0
            print(f"      drivers matched {len(moved_drivers)}, moved {mean(moved_drivers):.2f} um on "
                  f"average; sinks matched {len(moved_sinks)}, moved {mean(moved_sinks):.2f} um")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    outs = outputs()
    first = tree(sys.argv[1], outs)
    second = tree(sys.argv[2], outs) if len(sys.argv) == 3 else None
    summary(sys.argv[1], *first, other=second[0] if second else None)
    if second:
        summary(sys.argv[2], *second, other=first[0])


main()
