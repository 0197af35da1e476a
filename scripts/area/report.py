#!/usr/bin/env python3
"""Cell area of a partition by unit and kind, and what each layout stage adds.

usage: report.py --liberty LIB [--liberty LIB ..] --synth NETLIST
                 [--stage NAME=NETLIST ..] [--units]

Each gate is counted in the unit of the registers that it feeds; a gate that
feeds registers of several units is shared among them in equal parts, and one
that feeds only ports is counted under "rest". Stages are compared in the
order given: a cell that appears is counted by its kind, a cell that goes is
counted against its kind, and a cell whose master changes counts its area
difference as scan (a flip-flop that becomes its scan twin) or resizing.
Fill and decap cells are left out, as in sign-off's cell area.
"""

import argparse
import re
import sys
from collections import defaultdict

UNITS = ["pilot", "gold", "grid", "equalizer", "registers", "tone_input", "rest"]
UNIT_NAMES = {
    "pilot": "pilot unit",
    "gold": "Gold generator",
    "grid": "channel grid control",
    "equalizer": "equalizer",
    "registers": "area registers",
    "tone_input": "tone input",
    "rest": "the rest",
}
KINDS = ["flip-flops", "clock gates", "XOR and XNOR", "multiplexers",
         "buffers and inverters", "ties", "other gates"]
ADDED = ["scan", "ties", "spares", "clock tree", "repair buffers",
         "resizing", "hold buffers", "antenna diodes", "other"]


def fail(message):
    sys.exit(f"area report: {message}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                if not brace:
                    fail(f"{path}: cell {name} does not close")
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[start:index]
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            if not area:
                fail(f"{path}: cell {name} has no area")
            outputs = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body))
            cells[name] = {
                "area": float(area.group(1)),
                "outputs": outputs,
                "flop": bool(re.search(r"\bff\s*\(", body)),
                "gate": "clock_gating_integrated_cell" in body,
            }
    return cells


def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) not in library:
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                if re.match(r"sg13g2_|RM_", match.group(1)):
                    fail(f"{path}: cell {match.group(1)} is in no library")
            continue
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"{path}: no cells")
    return instances


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("u_pilot.u_gold.") or name.startswith("u_pilot/u_gold/"):
        return "gold"
    match = re.match(r"u_(pilot|grid|equalizer|registers|tone_input)[./]", name)
    return match.group(1) if match else "rest"


def kind_of(master, cell):
    if cell["flop"]:
        return "flip-flops"
    if cell["gate"]:
        return "clock gates"
    if re.search(r"_x(n)?or2_", master):
        return "XOR and XNOR"
    if re.search(r"_mux\d_", master):
        return "multiplexers"
    if re.search(r"_(buf|inv)_", master):
        return "buffers and inverters"
    if re.search(r"_tie(hi|lo)$", master):
        return "ties"
    return "other gates"


def by_unit(instances, library):
    """area of each unit and kind; gates go to the units of the registers they feed"""
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = library[master]
        for pin, net in pins.items():
            if pin not in cell["outputs"]:
                loads[net].append(name)
    reach = {}

    def feeds(name):
        if name in reach:
            return reach[name]
        reach[name] = frozenset()
        master, pins = instances[name]
        cell = library[master]
        units = set()
        for pin, net in pins.items():
            if pin not in cell["outputs"]:
                continue
            for load in loads[net]:
                load_cell = library[instances[load][0]]
                if load_cell["flop"] or load_cell["gate"] or instances[load][0].startswith("RM_"):
                    units.add(unit_of(load))
                else:
                    units |= feeds(load)
        reach[name] = frozenset(units)
        return reach[name]

    sys.setrecursionlimit(100000)
    table = defaultdict(float)
    for name, (master, pins) in instances.items():
        cell = library[master]
        if master.startswith("RM_") or re.search(r"_(fill|decap)_", master):
            continue
        kind = kind_of(master, cell)
        if cell["flop"] or cell["gate"]:
            units = {unit_of(name)}
        else:
            units = feeds(name) or {"rest"}
        for unit in units:
            table[unit, kind] += cell["area"] / len(units)
    return table


def added_kind(name, master, cell):
    if name.startswith("spare_"):
        return "spares"
    if "antenna" in master:
        return "antenna diodes"
    if re.match(r"hold\d", name):
        return "hold buffers"
    if re.match(r"clk|cts", name) or cell["gate"]:
        return "clock tree"
    if re.search(r"_tie(hi|lo)$", master):
        return "ties"
    if re.search(r"_(buf|inv)_", master) or re.match(r"(load_slew|fanout|rebuffer|input|output|split|remap|wire)\d", name):
        return "repair buffers"
    return "other"


def compare(before, after, library):
    table = defaultdict(float)
    counts = defaultdict(int)
    for name, (master, _) in after.items():
        if re.search(r"_(fill|decap)_", master) or master.startswith("RM_"):
            continue
        cell = library[master]
        if name not in before:
            kind = added_kind(name, master, cell)
            table[kind] += cell["area"]
            counts[kind] += 1
        elif before[name][0] != master:
            old = before[name][0]
            kind = "scan" if cell["flop"] and master.replace("_sdf", "_df") == old else "resizing"
            table[kind] += cell["area"] - library[old]["area"]
            counts[kind] += 1
    for name, (master, _) in before.items():
        if name in after or re.search(r"_(fill|decap)_", master) or master.startswith("RM_"):
            continue
        cell = library[master]
        kind = added_kind(name, master, cell)
        if kind in ("spares", "ties", "clock tree", "hold buffers", "antenna diodes"):
            pass
        elif re.search(r"_(buf|inv)_", master):
            kind = "repair buffers"
        else:
            kind = "other"
        table[kind] -= cell["area"]
        counts[kind] -= 1
    return table, counts


def total(instances, library):
    return sum(library[m]["area"] for m, _ in instances.values()
               if not m.startswith("RM_") and not re.search(r"_(fill|decap)_", m))


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                                for i, (cell, width) in enumerate(zip(row, widths)))
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stage", action="append", default=[])
    parser.add_argument("--units", action="store_true")
    args = parser.parse_args()
    library = read_liberty(args.liberty)
    synth = read_netlist(args.synth, library)
    print(f"synthesized cell area {total(synth, library):,.1f} um2 ({args.synth})\n")
    if args.units:
        table = by_unit(synth, library)
        header = ["unit"] + KINDS + ["total"]
        rows = []
        for unit in UNITS:
            values = [table[unit, kind] for kind in KINDS]
            rows.append([UNIT_NAMES[unit]] + [f"{v:,.0f}" for v in values] + [f"{sum(values):,.0f}"])
        sums = [sum(table[unit, kind] for unit in UNITS) for kind in KINDS]
        rows.append(["total"] + [f"{v:,.0f}" for v in sums] + [f"{sum(sums):,.0f}"])
        print(rst_table(header, rows))
        print()
    if args.stage:
        stages = [("synthesis", synth)]
        for item in args.stage:
            label, path = item.split("=", 1)
            label = label.replace("_", " ")
            stages.append((label, read_netlist(path, library)))
        columns = {}
        for (_, before), (label, after) in zip(stages, stages[1:]):
            columns[label], _ = compare(before, after, library)
        header = ["added area (um2)"] + [label for label, _ in stages[1:]] + ["total"]
        rows = []
        for kind in ADDED:
            values = [columns[label][kind] for label, _ in stages[1:]]
            rows.append([kind] + [f"{v:,.0f}" for v in values] + [f"{sum(values):,.0f}"])
        sums = [sum(columns[label].values()) for label, _ in stages[1:]]
        rows.append(["total"] + [f"{v:,.0f}" for v in sums] + [f"{sum(sums):,.0f}"])
        print(rst_table(header, rows))
        print(f"\nplaced cell area {total(stages[-1][1], library):,.1f} um2 ({stages[-1][0]})")


main()
