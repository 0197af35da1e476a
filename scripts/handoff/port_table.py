"""Holds the pins of chest2a's LEF view to the derivative's port table.

usage: port_table.py CHEST_LEF CHEST2A_LEF

West and north are chest's: every pin of chest on those edges but the scan
inputs from 12 on, with its direction and edge. East holds chest's comb0_*
and comb1_* alone, and the scan ports are scan_in[11:0] on the west and
scan_out[11:0] on the east. Every signal input states a gate area without a
layer, which applies on every layer, unless it reaches no gate at all (an
unread input). Supply pins are not judged here. Exits 1
on a missing, extra or misplaced pin, and on a view it cannot read.
"""

import re
import sys

from compare_pins import read_view

CHAINS = 12
SUPPLIES = {"VDD", "VSS"}


def edge(outline, shapes):
    (width, height), _ = outline
    _, (x0, y0, x1, y1) = shapes[0]
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    distances = {"W": x, "E": float(width) - x, "S": y, "N": float(height) - y}
    return min(distances, key=distances.get)


def scan_index(pin):
    found = re.match(r"scan_(?:in|out)\[(\d+)\]$", pin)
    return int(found.group(1)) if found else None


def expected_pins(path):
    _, outline, pins = read_view(path)
    table = {}
    for pin, (direction, shapes) in pins.items():
        if pin in SUPPLIES:
            continue
        side = edge(outline, shapes)
        index = scan_index(pin)
        if index is not None:
            if index < CHAINS:
                table[pin] = (direction, side)
        elif side in ("W", "N") or re.match(r"comb[01]_", pin):
            table[pin] = (direction, side)
    return table


def gate_areas(path):
    """pins that state a gate area on no particular layer, and on one layer"""
    with open(path) as source:
        text = source.read()
    every_layer = set()
    one_layer = set()
    for pin, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        if re.search(r"^\s*ANTENNAGATEAREA\s+\S+\s*;", body, re.M):
            every_layer.add(pin)
        if re.search(r"^\s*ANTENNAGATEAREA\s+\S+\s+LAYER\s", body, re.M):
            one_layer.add(pin)
    return every_layer, one_layer


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    table = expected_pins(sys.argv[1])
    name, outline, pins = read_view(sys.argv[2])
    if name != "chest2a":
        sys.exit(f"port_table: {sys.argv[2]} describes {name}, not chest2a")
    every_layer, one_layer = gate_areas(sys.argv[2])
    gateless = []

    faults = []
    counts = {}
    for pin in sorted(set(table) | set(pins) - SUPPLIES):
        if pin not in pins:
            faults.append(f"pin {pin} of the table is missing")
            continue
        direction, shapes = pins[pin]
        side = edge(outline, shapes)
        counts[side] = counts.get(side, 0) + 1
        if pin not in table:
            faults.append(f"pin {pin} on the {side} edge is not in the table")
            continue
        if (direction, side) != table[pin]:
            faults.append(f"pin {pin} is {direction} on the {side} edge, the table gives {table[pin][0]} "
                          f"on the {table[pin][1]} edge")
        if direction == "INPUT" and pin not in every_layer:
            if pin in one_layer:
                faults.append(f"input {pin} states its gate area on one layer only")
            else:
                gateless.append(pin)
    missing_supplies = sorted(SUPPLIES - set(pins))
    if missing_supplies:
        faults.append(f"no supply pin {', '.join(missing_supplies)}")

    inputs = sum(1 for pin in table if table[pin][0] == "INPUT")
    print(f"port_table: {len(table)} signal pins in the table ({inputs} inputs), {len(pins)} pins in {sys.argv[2]}")
    print("port_table: " + ", ".join(f"{side} {counts.get(side, 0)}" for side in "WNES"))
    print(f"port_table: inputs without a gate: {', '.join(gateless) if gateless else 'none'}")
    for fault in faults:
        print(f"port_table: {fault}")
    if faults:
        print(f"port_table: FAILED ({len(faults)})")
        sys.exit(1)
    print("port_table: passed")


if __name__ == "__main__":
    main()
