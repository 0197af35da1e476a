"""Derives the outline of the two-area top chest2a.

usage: outline_two_area.py PARTITION_LEF TOP_CELL_COUNT SRAM_LEF CELL_LEF SPARE_GROUPS CROSSING_NETS

The partition column sets the height in whole rows. West to east the die
holds the bank column (banks turned R90), its halo, the cell strip, the
corridor, the partitions and the east strip. The strip is sized for the top's
synthesized cells and its spare groups at 52%, and the corridor for the nets
that cross the one row boundary on Metal2 and Metal4 at 80% of their tracks.
Both end on the site grid. No ratio is asked of this outline, so the width
is what these leave.
"""

import math
import re
import sys

ROW = 3.78
SITE = 0.48
TRACK = 0.48

TOP_UTILIZATION = 0.52
TOLERANCE = 0.01
TRACK_USE = 0.80

TOP_MARGIN_X = 4.8
TOP_MARGIN_Y = ROW
TOP_HALO = 15.0
CHANNEL = 30.0
EAST_STRIP = 15.36
PARTITIONS = 2

# a VDD and a VSS TopMetal1 strap in each pitch, with via stacks over the rows
STRAP_WIDTH = 3.2
STRAP_PITCH = 50.0

# one spare group (specification, section Spare cells)
SPARE_GROUP = {
    "sg13g2_sdfrbpq_1": 1, "sg13g2_inv_2": 2, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2,
    "sg13g2_a21oi_2": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_2": 1, "sg13g2_xor2_1": 1,
    "sg13g2_buf_2": 1, "sg13g2_tiehi": 1, "sg13g2_tielo": 4,
}


def cell_area(path):
    with open(path) as report:
        for line in report:
            match = re.match(r"standard cells\s+\d+\s+([0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    sys.exit(f"outline: no standard-cell area in {path}")


def macro_sizes(path):
    with open(path) as lef:
        text = lef.read()
    sizes = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body)
        if match:
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        sys.exit(f"outline: no SIZE in {path}")
    return sizes


def only_size(path):
    sizes = macro_sizes(path)
    if len(sizes) != 1:
        sys.exit(f"outline: expected one macro in {path}, found {len(sizes)}")
    return next(iter(sizes.values()))


def floor_to(value, step):
    return math.floor(value / step + 1e-9) * step


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    partition_width, partition_height = only_size(sys.argv[1])
    top_cells = cell_area(sys.argv[2])
    sram_width, sram_height = only_size(sys.argv[3])
    cells = macro_sizes(sys.argv[4])
    groups = int(sys.argv[5])
    crossing = int(sys.argv[6])

    missing = [name for name in SPARE_GROUP if name not in cells]
    if missing:
        sys.exit(f"outline: spare cells {missing} not in {sys.argv[4]}")
    group_area = sum(count * cells[name][0] * cells[name][1] for name, count in SPARE_GROUP.items())
    spare_area = groups * group_area
    counted = top_cells + spare_area

    # height: the partition column in whole rows; the banks, turned, are as
    # wide as their LEF height and as tall as their LEF width
    column = PARTITIONS * partition_height + (PARTITIONS - 1) * CHANNEL
    core_height = ceil_to(column, ROW)
    die_height = core_height + 2 * TOP_MARGIN_Y
    bank_width, bank_height = sram_height, sram_width
    if PARTITIONS * bank_height > core_height:
        sys.exit("outline: the banks do not fit beside the partition column")

    # cell strip for 52% of the cells with the spares
    strip_west = TOP_MARGIN_X + bank_width + TOP_HALO
    strip = counted / TOP_UTILIZATION / core_height
    corridor_west = TOP_MARGIN_X + round((strip_west + strip - TOP_MARGIN_X) / SITE) * SITE

    # Vertical tracks of Metal2 and Metal4 at the boundary: the whole corridor,
    # the banks' halo and half of the strip, whose cells take the rest. Where
    # there are rows, the via stacks under each TopMetal1 strap take the
    # tracks below it; the corridor has no rows and loses none.
    needed = crossing / TRACK_USE
    lower_loss = math.ceil((STRAP_WIDTH + TRACK) / TRACK) * TRACK / (STRAP_PITCH / 2)
    beside = 2 * (TOP_HALO + strip / 2) / TRACK * (1 - lower_loss)
    corridor_needed = max(0.0, (needed - beside) * TRACK / 2)
    corridor_east = TOP_MARGIN_X + ceil_to(corridor_west + corridor_needed - TOP_MARGIN_X, SITE)
    corridor = corridor_east - corridor_west
    tracks = 2 * corridor / TRACK + beside

    core_east = corridor_east + partition_width + EAST_STRIP
    die_width = round(core_east + TOP_MARGIN_X, 2)
    free = (corridor_west - strip_west) * core_height
    utilization = counted / free

    print(f"partition {partition_width} by {partition_height} um, bank {bank_width} by {bank_height} um turned, "
          f"top cells {top_cells:.0f} um2 and {groups} spare groups of {group_area:.2f} um2")
    print(f"column {column:.2f} um, core height {core_height:.2f} um ({round(core_height / ROW)} rows)")
    print(f"strip {strip:.2f} um for {counted:.0f} um2 at {100 * TOP_UTILIZATION:.0f}%, "
          f"{corridor_west - strip_west:.2f} um to the nearest site, {100 * utilization:.2f}%")
    print(f"{crossing} crossing nets need {needed:.0f} tracks on Metal2 and Metal4: {beside:.0f} beside the corridor, "
          f"{2 * corridor / TRACK:.0f} in it, {100 * crossing / tracks:.0f}% use")
    print(f"a strip at {100 * (TOP_UTILIZATION + TOLERANCE):.0f}% would be "
          f"{strip - counted / (TOP_UTILIZATION + TOLERANCE) / core_height:.2f} um narrower")
    print()
    print("chest2a:")
    print(f"  DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"  CORE_AREA = {TOP_MARGIN_X:.2f} {TOP_MARGIN_Y:.2f} {core_east:.2f} {TOP_MARGIN_Y + core_height:.2f}")
    print(f"  CORRIDOR = {corridor_west:.2f} {corridor_east:.2f}")
    print(f"  die area {die_width * die_height:.0f} um2 ({die_width * die_height / 1e6:.3f} mm2), "
          f"width to height {die_width / die_height:.3f}")


if __name__ == "__main__":
    main()
