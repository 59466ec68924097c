"""Draws the routing usage map written by congestion_map.tcl as a PNG heat map."""
import math
import struct
import sys
import zlib

table, image = sys.argv[1], sys.argv[2]

# map file
die = None
columns = rows = 0
directions = {}
macros = []
usage = {}
with open(table) as lines:
    for line in lines:
        fields = line.split()
        if line.startswith("#"):
            if fields[1] == "die":
                die = [float(value) for value in fields[2:6]]
            elif fields[1] == "tiles":
                columns, rows = int(fields[2]), int(fields[3])
            elif fields[1] == "layer":
                directions[fields[2]] = fields[3]
            elif fields[1] == "macro":
                macros.append([float(value) for value in fields[3:7]])
        elif fields and fields[0] in directions:
            usage.setdefault(fields[0], {})
            usage[fields[0]][(float(fields[1]), float(fields[2]))] = float(fields[3])
if die is None or not usage:
    sys.exit(f"congestion picture: {table} holds no die or no tiles")

tile_width = (die[2] - die[0]) / columns
tile_height = (die[3] - die[1]) / rows


def tile_index(x, y):
    return round((x - die[0]) / tile_width), round((y - die[1]) / tile_height)


layers = sorted(usage)
panels = []
for layer in layers:
    tiles = {tile_index(x, y): value for (x, y), value in usage[layer].items()}
    label = f"{layer} ({directions[layer][0]}) PEAK {100 * max(tiles.values()):.0f}%"
    panels.append((label, tiles))
highest = {}
for _, tiles in panels:
    for index, value in tiles.items():
        highest[index] = max(value, highest.get(index, 0.0))
panels.append((f"MAX {layers[0]}-{layers[-1]}, PEAK {100 * max(highest.values()):.0f}%", highest))

# 5 x 7 font
GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    ">": "01000 00100 00010 00001 00010 00100 01000",
}
SCALE = 2
ADVANCE = 6 * SCALE

# colour scale
STOPS = [
    (0.0, (235, 240, 248)),
    (0.2, (120, 170, 220)),
    (0.4, (70, 160, 110)),
    (0.6, (235, 215, 60)),
    (0.8, (240, 130, 30)),
    (1.0, (200, 25, 25)),
]
OVER = (120, 0, 140)
NO_TRACK = (150, 150, 150)
INK = (20, 20, 20)
PAPER = (255, 255, 255)


def colour(value):
    if value > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))


# canvas
MARGIN = 20
PANEL_COLUMNS = 4
WIDTH = 1200
panel_width = (WIDTH - (PANEL_COLUMNS + 1) * MARGIN) // PANEL_COLUMNS
scale = panel_width / (die[2] - die[0])
panel_height = round((die[3] - die[1]) * scale)
TITLE_HEIGHT = 40
LABEL_HEIGHT = 24
slot_height = LABEL_HEIGHT + panel_height + MARGIN
HEIGHT = TITLE_HEIGHT + math.ceil((len(panels) + 1) / PANEL_COLUMNS) * slot_height
pixels = bytearray(PAPER * (WIDTH * HEIGHT))


def fill(left, top, right, bottom, rgb):
    row = bytes(rgb) * (right - left)
    for y in range(top, bottom):
        start = 3 * (y * WIDTH + left)
        pixels[start:start + len(row)] = row


def frame(left, top, right, bottom, rgb):
    fill(left, top, right, top + 1, rgb)
    fill(left, bottom - 1, right, bottom, rgb)
    fill(left, top, left + 1, bottom, rgb)
    fill(right - 1, top, right, bottom, rgb)


def text(left, top, words):
    for n, character in enumerate(words.upper()):
        for y, bits in enumerate(GLYPHS[character].split()):
            for x, bit in enumerate(bits):
                if bit == "1":
                    x0 = left + n * ADVANCE + x * SCALE
                    y0 = top + y * SCALE
                    fill(x0, y0, x0 + SCALE, y0 + SCALE, INK)


text(MARGIN, 12, f"routed wire / track capacity, {tile_width:.1f} x {tile_height:.1f} um tiles")

# panels
for slot, (label, tiles) in enumerate(panels):
    left = MARGIN + (slot % PANEL_COLUMNS) * (panel_width + MARGIN)
    top = TITLE_HEIGHT + (slot // PANEL_COLUMNS) * slot_height
    text(left, top, label)
    top += LABEL_HEIGHT
    bottom = top + panel_height

    def x_pixel(x):
        return left + round((x - die[0]) * scale)

    def y_pixel(y):
        return bottom - round((y - die[1]) * scale)

    for column in range(columns):
        for row in range(rows):
            value = tiles.get((column, row))
            x0 = die[0] + column * tile_width
            y0 = die[1] + row * tile_height
            fill(x_pixel(x0), y_pixel(y0 + tile_height), x_pixel(x0 + tile_width), y_pixel(y0),
                 NO_TRACK if value is None else colour(value))
    for x0, y0, x1, y1 in macros:
        frame(x_pixel(x0), y_pixel(y1), x_pixel(x1), y_pixel(y0), INK)
    frame(left, top, left + panel_width, bottom, INK)

# legend
left = MARGIN + (len(panels) % PANEL_COLUMNS) * (panel_width + MARGIN)
top = TITLE_HEIGHT + (len(panels) // PANEL_COLUMNS) * slot_height + LABEL_HEIGHT
bar_width = panel_width - 20
for x in range(bar_width):
    fill(left + x, top, left + x + 1, top + 20, colour(x / (bar_width - 1)))
frame(left, top, left + bar_width, top + 20, INK)
for percent in (0, 20, 40, 60, 80, 100):
    x = left + round(percent / 100 * (bar_width - 1))
    fill(x, top + 20, x + 1, top + 26, INK)
    label = f"{percent}"
    text(max(left, x - len(label) * ADVANCE // 2), top + 30, label)
text(left, top + 52, "usage in %")
for n, (swatch, label) in enumerate([(OVER, "over 100%"), (NO_TRACK, "no free track"), (None, "macro")]):
    y = top + 84 + n * 26
    if swatch is None:
        frame(left, y, left + 28, y + 16, INK)
    else:
        fill(left, y, left + 28, y + 16, swatch)
    text(left + 40, y + 1, label)

# png
raw = b"".join(b"\x00" + bytes(pixels[3 * WIDTH * y:3 * WIDTH * (y + 1)]) for y in range(HEIGHT))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, HEIGHT, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"wrote {image}")
