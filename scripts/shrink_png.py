#!/usr/bin/env python3
"""Halve a layout picture and store it with a palette, so that the README's picture stays small.

Usage: shrink_png.py IN.png OUT.png

Each output pixel is the mean of a 2 x 2 block, so a region of placed cells keeps its grey tone
where single cells would be lost, and colors are then rounded to a palette of at most 256 entries.
Reads 8-bit RGB or RGBA PNG, as the layout viewer writes it.
"""
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    pos, idat, header = 8, [], None
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat.append(body)
        pos += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    bpp = 3 if color == 2 else 4
    raw = np.frombuffer(zlib.decompress(b"".join(idat)), dtype=np.uint8)
    stride = width * bpp
    raw = raw.reshape(height, stride + 1)
    out = np.zeros((height, stride), dtype=np.uint8)
    prev = np.zeros(stride, dtype=np.int32)
    for y in range(height):
        kind, line = raw[y, 0], raw[y, 1:].astype(np.int32)
        if kind == 0:
            cur = line
        elif kind == 1:
            cur = line.copy()
            for x in range(bpp, stride):
                cur[x] = (cur[x] + cur[x - bpp]) & 255
        elif kind == 2:
            cur = (line + prev) & 255
        elif kind == 3:
            cur = line.copy()
            for x in range(stride):
                left = cur[x - bpp] if x >= bpp else 0
                cur[x] = (cur[x] + ((left + prev[x]) >> 1)) & 255
        elif kind == 4:
            cur = line.copy()
            for x in range(stride):
                a = cur[x - bpp] if x >= bpp else 0
                b = prev[x]
                c = prev[x - bpp] if x >= bpp else 0
                p = a + b - c
                pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
                pred = a if pa <= pb and pa <= pc else (b if pb <= pc else c)
                cur[x] = (cur[x] + pred) & 255
        else:
            sys.exit(f"{path}: unknown row filter {kind}")
        out[y] = cur
        prev = cur
    return out.reshape(height, width, bpp)[:, :, :3]


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_indexed(path, image):
    height, width, _ = image.shape
    # Round to 6 levels a channel (216 colors), which keeps the viewer's flat fills apart.
    levels = np.rint(image.astype(np.float64) / 51.0).astype(np.uint8)
    index = (levels[:, :, 0] * 36 + levels[:, :, 1] * 6 + levels[:, :, 2]).astype(np.uint8)
    palette = bytearray()
    for i in range(216):
        palette += bytes((51 * (i // 36), 51 * (i // 6 % 6), 51 * (i % 6)))
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), index])
    body = zlib.compress(rows.tobytes(), 9)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", bytes(palette)))
        out.write(chunk(b"IDAT", body))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    image = read_png(sys.argv[1]).astype(np.float64)
    height, width = image.shape[0] // 2 * 2, image.shape[1] // 2 * 2
    image = image[:height, :width]
    half = (image[0::2, 0::2] + image[1::2, 0::2] + image[0::2, 1::2] + image[1::2, 1::2]) / 4.0
    write_indexed(sys.argv[2], half)


if __name__ == "__main__":
    main()
