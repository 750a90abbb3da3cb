#!/usr/bin/env python3
"""Print the [power] feed points for the sign-off configuration from a layout DEF."""
import re
import sys

PITCH = 50.0       # bump pitch of each rail, um
STAGGER = 25.0     # VSS bumps sit between the VDD bumps
PAD = 16.0         # bump pad, um square
STEP = 2.0         # feed points along a strap under the pad, um


def straps(path):
    units = 1000
    die = None
    found = {"VDD": [], "VSS": []}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif inside and line.startswith("END SPECIALNETS"):
                break
            elif inside:
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    net = named.group(1)
                wire = re.search(r"\bM9\s+\d+.*?\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if net in found and wire:
                    x, low = int(wire.group(1)) / units, int(wire.group(2)) / units
                    high = int(wire.group(4)) / units
                    found[net].append((x, low, high))
    if die is None or not found["VDD"] or not found["VSS"]:
        sys.exit("power_sources: no die area or no M9 straps of VDD and VSS in " + path)
    return die, found


# A bump feeds every strap of its rail that runs under its pad, over the pad's length.
def points(die, lines, offset):
    chosen = []
    y = offset + PITCH / 2
    while y < die[1]:
        x = offset + PITCH / 2
        while x < die[0]:
            for strap in lines:
                if abs(strap[0] - x) > PAD / 2:
                    continue
                along = y - PAD / 2 + STEP / 2
                while along < y + PAD / 2:
                    if strap[1] <= along <= strap[2]:
                        chosen.append((strap[0], along))
                    along += STEP
            x += PITCH
        y += PITCH
    return chosen


def main():
    die, found = straps(sys.argv[1])
    print("# Feed points on the M9 straps under 16 um bump pads, each rail's bumps on a 50 um pitch.")
    print("# Written by scripts/power_sources.py from the final DEF.")
    for net, offset in (("VDD", 0.0), ("VSS", STAGGER)):
        listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points(die, found[net], offset))
        print(f"sources.{net} = [{listed}]")


main()
