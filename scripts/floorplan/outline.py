"""Derives the outlines of both levels from the synthesized cell areas.

usage: outline.py PARTITION_CELL_COUNT TOP_CELL_COUNT SRAM_LEF CROSSING_NETS

The partition's row count is the one free choice. It sets the column height,
the die height in whole rows, the width at 1:1.6, and with the partition's
area at 54.8% and the strip at 52% also the corridor. The smallest row count
whose corridor carries the crossing nets at 80% of its tracks at most is
taken.
"""

import math
import re
import sys

ROW = 3.78
SITE = 0.48
TRACK = 0.48
TOP_TRACK = 3.28

# the partition's target of 54% and most of its 1-point tolerance, which
# the corridor takes
PARTITION_UTILIZATION = 0.548
TOP_UTILIZATION = 0.52
TRACK_USE = 0.80

PARTITION_MARGIN_X = 1.92
PARTITION_MARGIN_Y = ROW
PARTITION_HALO = (10.0, 4.0)
TOP_MARGIN_X = 4.8
TOP_MARGIN_Y = ROW
TOP_HALO = 15.0
CHANNEL = 30.0
EAST_STRIP = 15.0
RATIO = 1.6

# a VDD and a VSS strap in each pitch
STRAP_WIDTH = 3.2
STRAP_PITCH = 50.0


def cell_area(path):
    with open(path) as report:
        for line in report:
            match = re.match(r"standard cells\s+\d+\s+([0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    sys.exit(f"outline: no standard-cell area in {path}")


def sram_size(path):
    with open(path) as lef:
        match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read())
    if not match:
        sys.exit(f"outline: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def floor_to(value, step):
    return math.floor(value / step + 1e-9) * step


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def derive(partition_cells, top_cells, sram, rows):
    sram_width, sram_height = sram

    # partition: two banks on the west side, each blocked out to the core edge
    bank_blocked = 2 * (sram_width + PARTITION_HALO[0]) * (sram_height + PARTITION_HALO[1])
    partition_core_height = rows * ROW
    partition_core_width = (partition_cells / PARTITION_UTILIZATION + bank_blocked) / partition_core_height
    partition_width = ceil_to(partition_core_width + 2 * PARTITION_MARGIN_X, SITE)
    partition_height = partition_core_height + 2 * PARTITION_MARGIN_Y
    partition_free = (partition_width - 2 * PARTITION_MARGIN_X) * partition_core_height - bank_blocked

    # top: the column sets the height in whole rows, 1:1.6 the width
    column = 4 * partition_height + 3 * CHANNEL
    core_height = ceil_to(column, ROW)
    die_height = core_height + 2 * TOP_MARGIN_Y
    die_width = round(die_height / RATIO, 2)
    core_east = TOP_MARGIN_X + floor_to(die_width - 2 * TOP_MARGIN_X, SITE)
    partition_x = floor_to(core_east - EAST_STRIP - partition_width, SITE)

    # strip for 52%, then the corridor is what the width leaves
    strip_west = TOP_MARGIN_X + sram_height + TOP_HALO
    strip = top_cells / TOP_UTILIZATION / core_height
    corridor_west = round(strip_west + strip, 2)
    corridor = partition_x - corridor_west

    # vertical tracks west of the partitions: Metal2 and Metal4 in the corridor
    # and the banks' halo, half of them over the strip, and TopMetal1 from the
    # core edge to the partitions; where there are rows, the grid's via stacks
    # under each TopMetal1 strap take the tracks below it, and the corridor
    # has none
    lower_loss = math.ceil((STRAP_WIDTH + TRACK) / TRACK) * TRACK / (STRAP_PITCH / 2)
    top_loss = math.ceil(STRAP_WIDTH / TOP_TRACK + 1) * TOP_TRACK / (STRAP_PITCH / 2)
    lower = 2 * corridor / TRACK + 2 * (TOP_HALO + strip / 2) / TRACK * (1 - lower_loss)
    upper = (partition_x - TOP_MARGIN_X) / TOP_TRACK * (1 - top_loss)

    return {
        "partition_rows": rows,
        "partition_width": partition_width,
        "partition_height": partition_height,
        "partition_utilization": 100 * partition_cells / partition_free,
        "core_height": core_height,
        "die_width": die_width,
        "die_height": die_height,
        "core_east": core_east,
        "strip": strip,
        "corridor_west": corridor_west,
        "corridor_east": partition_x,
        "corridor": corridor,
        "tracks": lower + upper,
        "lower_tracks": lower,
        "upper_tracks": upper,
    }


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    partition_cells = cell_area(sys.argv[1])
    top_cells = cell_area(sys.argv[2])
    sram = sram_size(sys.argv[3])
    crossing = int(sys.argv[4])
    needed = crossing / TRACK_USE

    print(f"partition cells {partition_cells:.0f} um2, top cells {top_cells:.0f} um2, "
          f"SRAM {sram[0]} by {sram[1]} um, {crossing} crossing nets need {needed:.0f} tracks")
    print(f"{'rows':>5} {'partition':>18} {'die':>18} {'die um2':>10} {'strip':>6} {'corridor':>8} {'tracks':>6}")
    chosen = None
    for rows in range(200, 220):
        result = derive(partition_cells, top_cells, sram, rows)
        print(f"{rows:5d} {result['partition_width']:8.2f} x {result['partition_height']:7.2f} "
              f"{result['die_width']:8.2f} x {result['die_height']:7.2f} "
              f"{result['die_width'] * result['die_height']:10.0f} {result['strip']:6.2f} "
              f"{result['corridor']:8.2f} {result['tracks']:6.0f}")
        if chosen is None and result["tracks"] >= needed:
            chosen = result
    if chosen is None:
        sys.exit("outline: no row count gives the corridor its tracks")

    print()
    print(f"chosen: {chosen['partition_rows']} partition rows, "
          f"{chosen['tracks']:.0f} tracks ({chosen['lower_tracks']:.0f} on Metal2 and Metal4, "
          f"{chosen['upper_tracks']:.0f} on TopMetal1), {100 * crossing / chosen['tracks']:.0f}% use, "
          f"partition at {chosen['partition_utilization']:.1f}%")
    print("area_est:")
    print(f"  DIE_AREA = 0 0 {chosen['partition_width']:.2f} {chosen['partition_height']:.2f}")
    print(f"  CORE_AREA = {PARTITION_MARGIN_X:.2f} {PARTITION_MARGIN_Y:.2f} "
          f"{chosen['partition_width'] - PARTITION_MARGIN_X:.2f} {chosen['partition_height'] - PARTITION_MARGIN_Y:.2f}")
    print("chest:")
    print(f"  DIE_AREA = 0 0 {chosen['die_width']:.2f} {chosen['die_height']:.2f}")
    print(f"  CORE_AREA = {TOP_MARGIN_X:.2f} {TOP_MARGIN_Y:.2f} {chosen['core_east']:.2f} "
          f"{TOP_MARGIN_Y + chosen['core_height']:.2f}")
    print(f"  CORRIDOR = {chosen['corridor_west']:.2f} {chosen['corridor_east']:.2f}")


if __name__ == "__main__":
    main()
