"""usage: picture.py START_DEF FINAL_DEF ADDED_CELLS REMOVED_CELLS PNG LEF...

Placed cells of the ECO layout in grey, the SRAMs outlined in blue, the
cells that the ECO added in red and the places of the cells it removed in
yellow.
"""

import re
import struct
import sys
import zlib

import numpy

SCALE = 1.0
MARK = 2


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as source:
            for line in source:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                    macro = None
    return sizes


def read_components(def_path):
    with open(def_path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return die, places


def read_names(path):
    with open(path) as source:
        return [line.strip().replace("\\", "") for line in source if line.strip()]


def box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return int(x * SCALE), int(y * SCALE), int((x + width) * SCALE), int((y + height) * SCALE)


def main():
    start_def, final_def, added_path, removed_path, png_path = sys.argv[1:6]
    sizes = read_sizes(sys.argv[6:])
    die, final = read_components(final_def)
    _, start = read_components(start_def)
    added = read_names(added_path)
    removed = read_names(removed_path)
    missing = [name for name in added if name not in final] + [name for name in removed if name not in start]
    if missing:
        sys.exit(f"picture: {len(missing)} listed cells are not in the DEF, such as {missing[0]}")

    rows, columns = int(die[3] * SCALE) + 1, int(die[2] * SCALE) + 1
    image = numpy.full((rows, columns, 3), 20, dtype=numpy.uint8)
    for master, x, y, orient in final.values():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        x1, y1, x2, y2 = box(sizes, master, x, y, orient)
        if master.startswith("RM_IHPSG13"):
            image[y1:y2, x1:x2] = (10, 30, 70)
            image[y1:y2, [x1, x2 - 1]] = (0, 160, 255)
            image[[y1, y2 - 1], x1:x2] = (0, 160, 255)
        else:
            image[y1:y2, x1:x2] = (90, 90, 90)

    for names, places, colour in ((removed, start, (255, 220, 0)), (added, final, (255, 30, 30))):
        for name in names:
            master, x, y, orient = places[name]
            x1, y1, x2, y2 = box(sizes, master, x, y, orient)
            image[max(y1 - MARK, 0):y2 + MARK, max(x1 - MARK, 0):x2 + MARK] = colour

    image = image[::-1]
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    print(f"{png_path}: {len(added)} added and {len(removed)} removed cells marked")


if __name__ == "__main__":
    main()
