#!/usr/bin/env python3
"""MD5 of a GDS file with the creation and modification dates of the library and its cells set to zero, so that two
streams of one layout compare equal.

usage: scripts/gds_digest.py GDS [GDS ...]"""
import sys, hashlib, struct
def digest(path):
    h = hashlib.md5()
    data = open(path, 'rb').read()
    i = 0
    while i < len(data):
        length, rtype = struct.unpack('>HH', data[i:i + 4])
        if length == 0:
            break
        record = data[i:i + length]
        if rtype in (0x0102, 0x0502):
            record = record[:4] + bytes(length - 4)
        h.update(record)
        i += length
    return h.hexdigest()
for p in sys.argv[1:]:
    print(digest(p), p)
