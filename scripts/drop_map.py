#!/usr/bin/env python3
"""Draw the static drop of both rails as one small picture, from sign-off's ir voltage files.

Usage: drop_map.py IR_FOLDER OUT.png [SCALE_MV]

IR_FOLDER holds VDD.voltage.csv and VSS.voltage.csv (instance pin, layer, x, y, voltage), as
sign-off's ir check writes them. The picture puts VDD on the left and VSS on the right, at 1.5 um
a pixel, north up. Each pixel shows the largest drop of the pins inside it, on one fixed scale
from 0 (dark blue) through green and yellow to SCALE_MV (red, default 14 mV, 2% of 0.7 V); a drop
above the scale is white. Pixels without pins (SRAMs, halos) are grey. A bar under each panel
shows the scale, and a black tick marks every 2 mV on it.
"""
import csv
import os
import struct
import sys
import zlib

SUPPLY = 0.7
STEP = 1.5           # um a pixel
GAP = 6              # pixels between the panels
BAR = 8              # pixels of the scale bar


def read(path, rail):
    if not os.path.isfile(path):
        sys.exit(f"drop_map: no {path}")
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1].strip() != "Voltage":
            sys.exit(f"drop_map: {path} has no Voltage column")
        for row in rows:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"drop_map: unreadable line in {path}: {row}")
            drop = SUPPLY - volts if rail == "VDD" else volts
            points.append((x, y, drop * 1000.0))
    if not points:
        sys.exit(f"drop_map: no pins in {path}")
    return points


def ramp(fraction):
    """0 dark blue, 1/3 green, 2/3 yellow, 1 red."""
    stops = [(0.0, (20, 30, 140)), (1 / 3, (30, 170, 60)), (2 / 3, (240, 220, 40)), (1.0, (210, 30, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    folder, out = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 14.0
    rails = {rail: read(os.path.join(folder, f"{rail}.voltage.csv"), rail) for rail in ("VDD", "VSS")}
    width_um = max(x for points in rails.values() for x, _, _ in points) + STEP
    height_um = max(y for points in rails.values() for _, y, _ in points) + STEP
    cols, rows = int(width_um / STEP) + 1, int(height_um / STEP) + 1

    # palette: 0 grey, 1 white, 2 black, 3 page, 4.. the ramp
    levels = 200
    palette = [(110, 110, 110), (255, 255, 255), (0, 0, 0), (235, 235, 235)]
    palette += [ramp(i / (levels - 1)) for i in range(levels)]
    total_w = 2 * cols + GAP
    total_h = rows + 2 + BAR
    image = [[3] * total_w for _ in range(total_h)]
    for panel, rail in enumerate(("VDD", "VSS")):
        worst = [[None] * cols for _ in range(rows)]
        for x, y, drop in rails[rail]:
            c, r = int(x / STEP), rows - 1 - int(y / STEP)
            if worst[r][c] is None or drop > worst[r][c]:
                worst[r][c] = drop
        left = panel * (cols + GAP)
        for r in range(rows):
            for c in range(cols):
                drop = worst[r][c]
                if drop is None:
                    index = 0
                elif drop > scale:
                    index = 1
                else:
                    index = 4 + round(max(drop, 0.0) / scale * (levels - 1))
                image[r][left + c] = index
        for c in range(cols):
            fraction = c / (cols - 1)
            for r in range(rows + 2, rows + 2 + BAR):
                image[r][left + c] = 4 + round(fraction * (levels - 1))
        ticks = int(scale // 2)
        for k in range(ticks + 1):
            c = min(cols - 1, round(2.0 * k / scale * (cols - 1)))
            for r in range(rows + 2, rows + 2 + BAR // 2):
                image[r][left + c] = 2

    raw = b"".join(b"\x00" + bytes(line) for line in image)
    with open(out, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", total_w, total_h, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(c) for c in palette)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    for rail, points in rails.items():
        worst = max(points, key=lambda p: p[2])
        print(f"{rail}: worst {worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um, {len(points)} pins")


main()
