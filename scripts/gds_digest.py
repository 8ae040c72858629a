#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and cell headers set to zero, since the GDS
writer stamps the time of each run there and nothing else differs between runs."""
import hashlib
import struct
import sys

BGNLIB, BGNSTR = 0x01, 0x05

for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset < len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            sys.exit(f"{path}: bad record at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    print(f"{hashlib.sha256(data).hexdigest()}  {path}")
