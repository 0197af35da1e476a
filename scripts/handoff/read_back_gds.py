"""Reads a hand-off GDS back: the top cell, its outline against the DEF, and
the macros and merged partitions in it.

usage: read_back_gds.py GDS DEF TOP CELL=COUNT ... [PARTITION/CELL=COUNT ...]

CELL=COUNT asks for COUNT instances of CELL in the top cell, and
PARTITION/CELL=COUNT for COUNT instances of CELL in the partition. Every
listed cell must have shapes, not be a bare reference, and a partition must
also hold standard cells, since an abstract in its place would have none.
Exits 1 on any difference and on a file it cannot read.
"""

import re
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    sys.exit(f"read_back_gds: {message}")


def die_area(path):
    with open(path) as source:
        text = source.read(1 << 20)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        fail(f"no units or die area in {path}")
    return [int(value) / int(units.group(1)) for value in area.groups()]


def children(cell):
    return Counter(instance.cell.name for instance in cell.each_inst())


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    gds, def_path, top_name = sys.argv[1:4]
    wanted = []
    for item in sys.argv[4:]:
        found = re.match(r"(?:(\w+)/)?(\w+)=(\d+)$", item)
        if not found:
            fail(f"cannot read '{item}'")
        wanted.append((found.group(1) or top_name, found.group(2), int(found.group(3))))

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{gds} has the top cells {', '.join(tops) or 'none'}, not {top_name} alone")
    top = layout.cell(top_name)

    faults = []
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    die = die_area(def_path)
    print(f"read_back_gds: {top_name} spans ({outline[0]:.3f} {outline[1]:.3f}) ({outline[2]:.3f} {outline[3]:.3f}) um")
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(outline, die)):
        faults.append(f"the outline differs from the DEF's die ({die[0]:.3f} {die[1]:.3f}) ({die[2]:.3f} {die[3]:.3f})")

    partitions = {parent for parent, _, _ in wanted if parent != top_name}
    for parent, name, count in wanted:
        holder = layout.cell(parent)
        if holder is None:
            faults.append(f"no cell {parent}")
            continue
        found = children(holder)[name]
        cell = layout.cell(name)
        print(f"read_back_gds: {found} of {name} in {parent}, {count} wanted")
        if found != count:
            faults.append(f"{parent} holds {found} instances of {name}, not {count}")
        if cell is not None and (cell.is_ghost_cell() or cell.bbox().empty()):
            faults.append(f"{name} is a bare reference without shapes")
    for name in sorted(partitions):
        cell = layout.cell(name)
        if cell is None:
            continue
        standard = sum(count for child, count in children(cell).items() if child.startswith("sg13g2_"))
        print(f"read_back_gds: {standard} standard cells in {name}")
        if not standard:
            faults.append(f"{name} holds no standard cell, so it is not the partition's layout")

    for fault in faults:
        print(f"read_back_gds: {fault}")
    if faults:
        print(f"read_back_gds: FAILED ({len(faults)})")
        sys.exit(1)
    print("read_back_gds: passed")


if __name__ == "__main__":
    main()
