#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py : picture of global-route overflow over the die
# ============================================================================
"""Usage: congestion_picture.py REPORT DEF OUTPUT.png MASTER=WIDTHxHEIGHT..

Draws the macros named on the command line grey, and each gcell of the
router's congestion report red, darker the more tracks it lacks.
"""

import re
import struct
import sys
import zlib

SCALE = 2


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    report_path, def_path, output = sys.argv[1:4]
    sizes = {}
    for item in sys.argv[4:]:
        master, size = item.split("=")
        sizes[master] = tuple(float(value) for value in size.split("x"))
    report = open(report_path).read()
    def_text = open(def_path).read()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                row[x] = colour

    # macros
    macros = 0
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text):
        if master not in sizes:
            continue
        x0, y0 = int(x) / units, int(y) / units
        fill(x0, y0, x0 + sizes[master][0], y0 + sizes[master][1], (200, 200, 200))
        macros += 1
    if macros == 0:
        sys.exit("no macros found in the DEF")

    # congestion
    entries = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if "violation type" in report and not entries:
        sys.exit("the congestion report could not be parsed")
    worst = max([int(entry[0]) for entry in entries] or [1])
    for congestion, x0, y0, x1, y1 in entries:
        level = int(congestion) / worst
        shade = int(220 * (1 - level))
        fill(float(x0), float(y0), float(x1), float(y1), (255, shade, shade))

    # die outline
    for x in range(width):
        pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
    for y in range(height):
        pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(output, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))
    print(f"{output}: {len(entries)} congested gcell edges, worst {worst} tracks over, {macros} macros")


if __name__ == "__main__":
    main()
