#!/usr/bin/env python3
"""Run-time copy of the partition's abstract for the top's router.

usage: router_lef.py ABSTRACT.lef OUT.lef

The abstract gives each input's gate area on the layer at which the
partition's own wiring reaches the gate (ANTENNAGATEAREA ... LAYER Metal5),
so the router counts no gate below that layer and leaves a top-level wire
on a lower layer unrepaired, while sign-off's antenna check counts the gate
on the lower layers too. The copy gives each pin one gate area without a
layer, the smallest that the abstract gives, so that the router repairs
what sign-off judges.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lines = open(sys.argv[1]).read().split("\n")
    gate = re.compile(r"^(\s*)ANTENNAGATEAREA\s+([0-9.]+)(\s+LAYER\s+\S+)?\s*;\s*$")
    smallest = {}
    pin = None
    for line in lines:
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        match = gate.match(line)
        if match:
            area = float(match.group(2))
            smallest[pin] = min(area, smallest.get(pin, area))
    if not smallest:
        sys.exit(f"router lef: no gate area in {sys.argv[1]}")
    out = []
    written = set()
    pin = None
    for line in lines:
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        match = gate.match(line)
        if match:
            if pin not in written:
                out.append(f"{match.group(1)}ANTENNAGATEAREA {smallest[pin]:.6f} ;")
                written.add(pin)
            continue
        out.append(line)
    open(sys.argv[2], "w").write("\n".join(out))
    print(f"router lef: {len(written)} pins with a gate area from their own layer")


main()
