"""usage: congestion_picture.py GUIDE CONGESTION_REPORT DEF PNG LEF...

Route guides per gcell in shades of yellow, gcells over capacity in red.
"""

import os
import re
import struct
import sys
import zlib

import numpy

GCELL = 7.2
SCALE = 2


def read_die_and_macros(def_path):
    with open(def_path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        macros.append((master, int(x) / units, int(y) / units, orient))
    return units, die, macros


def read_block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"MACRO (\S+)(.*?)END \1", text, re.S):
            if re.search(r"CLASS BLOCK", body):
                width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
                sizes[name] = (float(width), float(height))
    return sizes


def main():
    guide_path, report_path, def_path, png_path = sys.argv[1:5]
    sizes = read_block_sizes(sys.argv[5:])
    units, die, macros = read_die_and_macros(def_path)
    columns = int(die[2] / GCELL) + 1
    rows = int(die[3] / GCELL) + 1
    demand = numpy.zeros((rows, columns))

    with open(guide_path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] == "Metal1":
                continue
            x1, y1, x2, y2 = (int(value) / units for value in fields[:4])
            demand[round(y1 / GCELL):round(y2 / GCELL), round(x1 / GCELL):round(x2 / GCELL)] += 1

    # the router writes no report when no gcell is over capacity
    overflow = numpy.zeros((rows, columns), dtype=bool)
    text = ""
    if os.path.exists(report_path):
        with open(report_path) as report:
            text = report.read()
    for x1, y1, x2, y2 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        rows_over = slice(round(float(y1) / GCELL), round(float(y2) / GCELL))
        columns_over = slice(round(float(x1) / GCELL), round(float(x2) / GCELL))
        overflow[rows_over, columns_over] = True

    level = numpy.clip(demand / max(numpy.percentile(demand[demand > 0], 99), 1), 0, 1)
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[..., 0] = (40 + 200 * level).astype(numpy.uint8)
    image[..., 1] = (40 + 200 * level).astype(numpy.uint8)
    image[..., 2] = (60 + 120 * (1 - level)).astype(numpy.uint8)
    image[overflow] = (255, 0, 0)

    for master, x, y, orient in macros:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        c1, c2 = int(x / GCELL), int((x + width) / GCELL)
        r1, r2 = int(y / GCELL), int((y + height) / GCELL)
        colour = (0, 160, 255) if master.startswith("RM_IHPSG13") else (0, 200, 0)
        image[r1:r2 + 1, c1] = colour
        image[r1:r2 + 1, c2] = colour
        image[r1, c1:c2 + 1] = colour
        image[r2, c1:c2 + 1] = colour

    image = image[::-1].repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    print(f"{png_path}: {columns} x {rows} gcells, {int(overflow.sum())} over capacity")

if __name__ == "__main__":
    main()
