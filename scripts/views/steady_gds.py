#!/usr/bin/env python3
import struct
import sys

source, target = sys.argv[1], sys.argv[2]

# The stream writer stamps the time of writing into the library and into every structure. Those
# dates are set to zero, so that the same layout gives the same bytes.
BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400
data = bytearray(open(source, "rb").read())
offset = 0
stamped = 0
while offset < len(data):
    if offset + 4 > len(data):
        sys.exit(f"steady_gds: {source} ends inside a record header")
    length, kind = struct.unpack_from(">HH", data, offset)
    if length < 4:
        sys.exit(f"steady_gds: record of length {length} at byte {offset} of {source}")
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"steady_gds: date record of length {length} at byte {offset}")
        data[offset + 4:offset + 28] = bytes(24)
        stamped += 1
    offset += length
    if kind == ENDLIB:
        break
if not stamped:
    sys.exit(f"steady_gds: no library or structure record in {source}")
with open(target, "wb") as out:
    out.write(data)
print(f"{target}: {stamped} dates cleared")
