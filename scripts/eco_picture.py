#!/usr/bin/env python3
"""Draws a PNG of an ECO's final DEF: release 1.0 cells grey, the cells that the ECO added red, and the wiring
of the nets that it routed again blue."""
import glob
import os
import re
import struct
import sys
import zlib

import numpy

if len(sys.argv) != 5:
    sys.exit("usage: scripts/eco_picture.py DEF CELLS NETS[,NETS...] PNG")
definition, cells_file, nets_file, image = sys.argv[1:]
for needed in (definition, cells_file, *nets_file.split(",")):
    if not os.path.isfile(needed):
        sys.exit(f"eco picture: {needed} is missing")
new_cells = set(open(cells_file).read().split())
rerouted = set()
for path in nets_file.split(","):
    rerouted |= set(open(path).read().split())

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")) + \
        glob.glob(os.path.join(platform, "lef/fake*.lef")):
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
scale = 6.0
width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(x1, y1, x2, y2, colour):
    left, right = int(x1 * scale), max(int(x2 * scale), int(x1 * scale) + 1)
    bottom, top = int(y1 * scale), max(int(y2 * scale), int(y1 * scale) + 1)
    picture[height - top:height - bottom, left:right] = colour


components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
added = 0
later = []
for name, master, x, y, orient in placed:
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = (int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
    if name in new_cells:
        later.append(box)
        added += 1
    elif master.startswith("fake"):
        fill(*box, (150, 150, 150))
    else:
        fill(*box, (205, 205, 205))

nets = text[text.index("\nNETS"):text.index("END NETS")]
for entry in re.split(r"\n\s*- ", nets)[1:]:
    name = entry.split()[0]
    if name not in rerouted:
        continue
    # each wiring path is a chain of points, where * repeats the previous coordinate
    for path in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
        previous = None
        for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path):
            x = previous[0] if px == "*" else int(px)
            y = previous[1] if py == "*" else int(py)
            if previous is not None:
                fill(min(x, previous[0]) / units, min(y, previous[1]) / units,
                     max(x, previous[0]) / units + 0.1, max(y, previous[1]) / units + 0.1, (120, 160, 235))
            else:
                fill(x / units, y / units, x / units + 0.1, y / units + 0.1, (120, 160, 235))
            previous = (x, y)
# the added cells are drawn 0.4 um larger on every side, so that they stay visible over the wiring
for x1, y1, x2, y2 in later:
    fill(x1 - 0.4, y1 - 0.4, x2 + 0.4, y2 + 0.4, (200, 0, 0))
if added != len(new_cells):
    sys.exit(f"eco picture: {len(new_cells) - added} of the added cells are not placed in {definition}")

rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"eco picture: {added} added cells and {len(rerouted)} rerouted nets drawn in {image}")
