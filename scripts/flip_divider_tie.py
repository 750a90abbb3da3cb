#!/usr/bin/env python3
"""Write a copy of a layout netlist whose divider scan input is tied to the other value."""
import re
import sys

SWAP = {"TIEHIx1_ASAP7_75t_L": ("TIELOx1_ASAP7_75t_L", "H", "L"),
        "TIELOx1_ASAP7_75t_L": ("TIEHIx1_ASAP7_75t_L", "L", "H")}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flip_divider_tie.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    pattern = re.compile(r"\b(TIEHIx1_ASAP7_75t_L|TIELOx1_ASAP7_75t_L)(\s+divider_scan_tie\s*\(\s*\.)([HL])\b")
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"{sys.argv[1]}: {len(found)} divider scan ties, not one")

    def flip(match):
        master, old_pin, new_pin = SWAP[match.group(1)]
        if match.group(3) != old_pin:
            sys.exit(f"{sys.argv[1]}: divider_scan_tie drives pin {match.group(3)} of {match.group(1)}")
        return master + match.group(2) + new_pin

    open(sys.argv[2], "w").write(pattern.sub(flip, text))
    print(f"divider_scan_tie: {found[0][0]} becomes {SWAP[found[0][0]][0]}")


if __name__ == "__main__":
    main()
