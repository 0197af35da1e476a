"""Classes of the nets that cross each boundary between partition rows.

usage: crossing_classes.py GUIDE DEF PARTITION_CELL BANK_EAST CORRIDOR_WEST CORRIDOR_EAST

Takes the nets that make usage-chest counts (a global-route guide on Metal2,
Metal4 or TopMetal1 that spans the boundary west of the partitions; over the
bank column TopMetal1 only), traces each one through buffers, inverters and
up to eight levels of gates to the registers, ports and macro pins at its ends,
and sorts it into a class by those ends. Prints the count of each class at
each boundary. An analysis for the run record, not a check: a net that fits
no class is counted as "other".
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import corridor_usage  # noqa: E402

OUTPUTS = {"X", "Y", "Q", "Q_N", "LO", "HI", "L_HI", "L_LO"}
UNNAMED = re.compile(r"(rebuffer|split|load_slew|max_cap|wire|hold|input|output|clkbuf|clkload|"
                     r"partition_diode|ANTENNA|fanout)")


def read_def(path):
    with open(path) as source:
        text = source.read()
    masters = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) (?:\+ \S+ )*?\+ (?:PLACED|FIXED) ", text, re.M):
        masters[match.group(1)] = match.group(2)
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    for match in re.finditer(r"^\s+- (\S+)((?: \( \S+ \S+ \))*)", section, re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    if not masters or not nets:
        sys.exit(f"crossing_classes: no components or nets in {path}")
    return masters, nets


class Netlist:
    def __init__(self, masters, nets, partition):
        self.masters = masters
        self.nets = nets
        self.partition = partition
        self.pins = collections.defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pins[inst].append((pin, net))

    def is_output(self, inst, pin):
        master = self.masters.get(inst, "")
        if master.startswith("RM_"):
            return pin.startswith("A_DOUT")
        return pin in OUTPUTS

    def name(self, inst, pin):
        master = self.masters.get(inst, "")
        if inst == "PIN":
            return "port:" + pin
        if master == self.partition or master.startswith("RM_"):
            return inst + "/" + re.sub(r"\[\d+\]", "[]", pin)
        plain = re.sub(r"\$_.*", "", inst.replace("\\", ""))
        if plain.startswith("_") or UNNAMED.match(plain):
            return None
        return re.sub(r"\[\d+\]", "[]", plain)

    def ends(self, net, forward, depth=0):
        found = set()
        for inst, pin in self.nets.get(net, []):
            master = self.masters.get(inst, "")
            if inst == "PIN":
                found.add("port:" + pin)
                continue
            if master == self.partition:
                found.add(self.name(inst, pin))
                continue
            if self.is_output(inst, pin) == forward:
                continue
            named = self.name(inst, pin)
            if named or master.startswith("RM_"):
                found.add(named or inst)
                continue
            if master.startswith("sg13g2_antenna"):
                continue
            if depth > 8:
                found.add("deep")
                continue
            for other_pin, other in self.pins[inst]:
                if other in ("VDD", "VSS") or self.is_output(inst, other_pin) != forward:
                    continue
                found |= self.ends(other, forward, depth + 1)
        return found


def classify(sources, sinks):
    back = " ".join(sources)
    ahead = " ".join(sinks)
    both = back + " " + ahead
    if "gen_bank" in back and "gen_area" in ahead:
        return "bank data into the selects"
    if "tone_data" in ahead and "gen_area" in back:
        return "entry registers to partition pins"
    if "bus_data" in back or "bus_pilot" in back or "A_DIN" in ahead:
        return "intake bus"
    if any(pin in ahead for pin in ("A_ADDR", "A_WEN", "A_MEN", "A_BM", "A_REN")):
        return "bank control"
    if any(word in both for word in ("register", "reg_", "bridge")):
        return "register bus"
    if "gen_area" in ahead and "fanout" in back:
        return "bank data into the selects"
    if "port:clk" in back or "clknet" in both:
        return "clock"
    if "tone_" in ahead or "replay_" in ahead or "u_replay" in back:
        return "tone and replay control"
    if "scan" in both:
        return "scan"
    return "other"


CLASSES = ["bank data into the selects", "entry registers to partition pins", "register bus",
           "intake bus", "tone and replay control", "bank control", "scan", "clock", "other"]


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    guide_path, def_path, cell = sys.argv[1:4]
    bank_east, corridor_west, corridor_east = (float(value) for value in sys.argv[4:7])
    units, bottoms = corridor_usage.read_partitions(def_path, cell)
    guides = corridor_usage.read_guides(guide_path)
    netlist = Netlist(*read_def(def_path), cell)
    regions = [("bank column", 0.0, bank_east), ("strip", bank_east, corridor_west),
               ("corridor", corridor_west, corridor_east)]
    counts = []
    cuts = []
    for upper in bottoms[1:]:
        cut = upper - 15.0
        cuts.append(cut)
        cut_dbu = round(cut * units)
        crossing = set()
        for net, layer, x1, y1, x2, y2 in guides:
            if layer not in corridor_usage.PITCH or not (y1 < cut_dbu < y2):
                continue
            middle = (x1 + x2) / 2 / units
            for name, west, east in regions:
                if west <= middle < east and (name != "bank column" or layer == "TopMetal1"):
                    crossing.add(net)
        counts.append(collections.Counter(
            classify(netlist.ends(net, False), netlist.ends(net, True)) for net in crossing))
    print(f"{'class':<36}" + "".join(f"{cut:>9.1f}" for cut in cuts))
    for name in CLASSES:
        print(f"{name:<36}" + "".join(f"{count[name]:>9d}" for count in counts))
    print(f"{'all':<36}" + "".join(f"{sum(count.values()):>9d}" for count in counts))


if __name__ == "__main__":
    main()
