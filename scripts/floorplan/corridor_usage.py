"""Vertical track use west of the partitions, at each cut between partition rows.

usage: corridor_usage.py GUIDE DEF PARTITION_CELL BANK_EAST CORRIDOR_WEST CORRIDOR_EAST LIMIT [PARTITIONS]

Each net's global-route guide on a vertical layer that spans a cut takes one
track there. The use is given per region (bank column with its halo, strip,
corridor) and layer, against the layer's tracks in the region. Exits 1 when
any layer of the strip or the corridor, or TopMetal1 over the bank column, is
used beyond LIMIT percent at any cut. Metal2 and Metal4 over the bank column
are not judged, since the banks block them and only the halo's tracks are
free there. The top holds four partitions unless PARTITIONS says otherwise.
"""

import re
import sys

PITCH = {"Metal2": 0.48, "Metal4": 0.48, "TopMetal1": 3.28}


COUNTS = {2: "two", 4: "four"}


def read_partitions(path, cell, count=4):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    pattern = r"- (\S+) " + re.escape(cell) + r"\s[^;]*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)"
    for name, x, y in re.findall(pattern, text):
        rows.append(int(y) / units)
    if len(rows) != count:
        sys.exit(f"corridor_usage: expected {COUNTS.get(count, count)} {cell} instances in {path}, found {len(rows)}")
    return units, sorted(rows)


def read_guides(path):
    guides = []
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                continue
            if words == [")"]:
                net = None
                continue
            if len(words) == 1:
                net = words[0]
                continue
            if len(words) == 5 and net is not None:
                x1, y1, x2, y2 = (int(value) for value in words[:4])
                guides.append((net, words[4], x1, y1, x2, y2))
                continue
            sys.exit(f"corridor_usage: cannot read guide line '{line.strip()}'")
    if not guides:
        sys.exit(f"corridor_usage: no guides in {path}")
    return guides


def main():
    if len(sys.argv) not in (8, 9):
        sys.exit(__doc__)
    guide_path, def_path, cell = sys.argv[1:4]
    bank_east, corridor_west, corridor_east, limit = (float(value) for value in sys.argv[4:8])
    count = int(sys.argv[8]) if len(sys.argv) == 9 else 4
    units, bottoms = read_partitions(def_path, cell, count)
    guides = read_guides(guide_path)

    regions = [("bank column", 0.0, bank_east), ("strip", bank_east, corridor_west),
               ("corridor", corridor_west, corridor_east)]
    worst = {}
    print(f"{'cut (um)':>9} {'region':<12} {'layer':<10} {'nets':>5} {'tracks':>6} {'use':>5}")
    # cuts at the middle of each 30 um channel, below each partition but the first
    for upper in bottoms[1:]:
        cut = upper - 15.0
        cut_dbu = round(cut * units)
        for name, west, east in regions:
            for layer, pitch in PITCH.items():
                nets = set()
                for net, guide_layer, x1, y1, x2, y2 in guides:
                    if guide_layer != layer or not (y1 < cut_dbu < y2):
                        continue
                    middle = (x1 + x2) / 2 / units
                    if west <= middle < east:
                        nets.add(net)
                tracks = int((east - west) / pitch)
                use = len(nets) / tracks if tracks else 0.0
                if name != "bank column" or layer == "TopMetal1":
                    key = (name, layer)
                    worst[key] = max(worst.get(key, 0.0), use)
                print(f"{cut:9.1f} {name:<12} {layer:<10} {len(nets):5d} {tracks:6d} {100 * use:4.0f}%")
    failed = False
    for (name, layer), use in worst.items():
        passed = 100 * use <= limit
        failed = failed or not passed
        print(f"worst {name} use on {layer} {100 * use:.0f}%, limit {limit:.0f}%: {'ok' if passed else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
