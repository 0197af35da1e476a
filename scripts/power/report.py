#!/usr/bin/env python3
"""usage: report.py --signoff DIR --netlist NETLIST --liberty LIB [--partition-report REPORT_JSON]"""

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

PARTITION_UNITS = [
    ("pilot", "pilot unit"),
    ("gold", "Gold generator"),
    ("grid", "grid control"),
    ("equalizer", "equalizer"),
    ("registers", "area registers"),
    ("tone_input", "tone input"),
    ("reset", "reset synchronizer"),
    ("srams", "grid SRAMs"),
    ("rest", "the rest"),
]
TOP_UNITS = [
    ("intake", "intake"),
    ("buffer", "bank registers (symbol buffer)"),
    ("crossbar", "crossbar"),
    ("replay", "replay control"),
    ("register_bus", "register bus"),
    ("bridge", "APB bridge and global registers"),
    ("reset", "reset and test"),
    ("srams", "symbol buffer SRAMs"),
    ("rest", "the rest"),
    ("partitions", "partitions"),
]

# workload of the specification: three MBSFN subframes, pilots on symbols 2,
# 6 and 10, seven replayed data symbols, 1,200 tones and 600 pilots a symbol
SUBFRAMES = 3
PILOT_SYMBOLS = [2, 6, 10]
DATA_SYMBOLS = [3, 4, 5, 7, 8, 9, 11]
TONES = 1200
PILOTS = 600
# areas and symbol buffer banks of each top
TOPS = {"chest": (4, 4), "chest2a": (2, 2)}

# area_equalizer: weight and pilot pattern of each data symbol
SYMBOL_PATTERN = {
    3: (3, False, True), 4: (2, False, True), 5: (1, False, True),
    7: (3, True, False), 8: (2, True, False), 9: (1, True, False),
}


def fail(message):
    sys.exit(f"power report: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# liberty

TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    tokens = [t for t in TOKEN.findall(text) if not (t.isspace() or t.startswith("/*") or t.startswith("\\"))]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement_list(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return
            if token == ";":
                position += 1
                continue
            name = token
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                # a simple attribute holds one value, and its ';' is sometimes left out
                group.attributes[name] = unquote(tokens[position + 2])
                position += 3
            elif following == "(":
                position += 2
                args = [""]
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] == ",":
                        args.append("")
                    else:
                        args[-1] += unquote(tokens[position])
                    position += 1
                position += 1
                args = [arg for arg in args if arg]
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    statement_list(child)
                else:
                    group.complex[name].append(args)
            else:
                fail(f"{path}: cannot parse the Liberty near '{name} {following}'")
        if group.kind != "":
            fail(f"{path}: group {group.kind}({','.join(group.args)}) does not close")

    root = Group("", [])
    statement_list(root)
    libraries = root.children("library")
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0]


def bus_bits(library, bus):
    """bit names of a bus group, from its type or from its ranged pins"""
    name = bus.args[0]
    kinds = {group.args[0]: group for group in library.children("type")}
    type_name = bus.attributes.get("bus_type")
    if type_name in kinds:
        first = int(kinds[type_name].attributes["bit_from"])
        last = int(kinds[type_name].attributes["bit_to"])
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    bits = []
    for pin in bus.children("pin"):
        bits += expand_pin(pin.args[0])
    return bits


def expand_pin(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def read_cells(path):
    library = parse_liberty(path)
    energy = 1.0
    load = re.findall(r"[\d.]+|\w+", " ".join(library.complex.get("capacitive_load_unit", [[]])[0]))
    if load:
        scale = {"pf": 1e-12, "ff": 1e-15}.get(load[1].lower())
        voltage = re.match(r"([\d.]+)\s*(m?)V", library.attributes.get("voltage_unit", "1V"))
        volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
        energy = float(load[0]) * scale * volts * volts
    leakage_unit = {"1nW": 1e-9, "1pW": 1e-12, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}
    leakage_scale = leakage_unit.get(library.attributes.get("leakage_power_unit", "1nW"), 1e-9)
    cells = {}
    for cell in library.children("cell"):
        pins = {}
        for pin in cell.children("pin"):
            for bit in expand_pin(pin.args[0]):
                pins[bit] = pin
        for bus in cell.children("bus"):
            bits = bus_bits(library, bus)
            for bit in bits:
                pins.setdefault(bit, bus)
            for pin in bus.children("pin"):
                for bit in expand_pin(pin.args[0]):
                    pins[bit] = (bus, pin)
        directions = {}
        clocks = set()
        powers = {}
        for bit, group in pins.items():
            bus, pin = group if isinstance(group, tuple) else (group, group)
            direction = pin.attributes.get("direction", bus.attributes.get("direction", ""))
            directions[bit] = direction
            if pin.attributes.get("clock", bus.attributes.get("clock")) == "true":
                clocks.add(bit)
            powers[bit] = pin.children("internal_power")
        cells[cell.args[0]] = {
            "outputs": {bit for bit, direction in directions.items() if direction in ("output", "inout")},
            "inputs": {bit for bit, direction in directions.items() if direction == "input"},
            "clocks": clocks,
            "flop": bool(cell.children("ff")),
            "gate": "clock_gating_integrated_cell" in cell.attributes,
            "powers": powers,
            "leakage": float(cell.attributes.get("cell_leakage_power", "0")) * leakage_scale,
            "energy": energy,
        }
    return cells


# when expressions, with each pin's duty taken as independent

def when_probability(expression, duty):
    tokens = re.findall(r"\w+(?:\[\d+\])?|[!'&|*+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            other = exclusive()
            value = value + other - value * other
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            other = product()
            value = value * (1 - other) + other * (1 - value)
        return value

    def product():
        value = factor()
        while peek() in ("&", "*") or (peek() not in (None, ")", "|", "+", "^")):
            if peek() in ("&", "*"):
                take()
            value *= factor()
        return value

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = alternatives()
            if take() != ")":
                fail(f"unbalanced when expression '{expression}'")
        elif token in ("0", "1"):
            value = float(token)
        elif token is None or not re.match(r"\w", token):
            fail(f"cannot parse the when expression '{expression}'")
        else:
            value = duty(token)
        while peek() == "'":
            take()
            value = 1 - value
        return value

    value = alternatives()
    if position != len(tokens):
        fail(f"cannot parse the when expression '{expression}'")
    return value


def when_holds(expression, state):
    return when_probability(expression, lambda pin: float(state.get(pin, 0))) > 0.5


def scalar(group, kind, where):
    tables = group.children(kind)
    if not tables:
        return 0.0
    values = re.findall(r"[-+\d.eE]+", " ".join(" ".join(args) for args in tables[0].complex.get("values", [])))
    if len(values) != 1:
        fail(f"{where}: {kind} is a table, which needs slews and loads to recompute")
    return float(values[0])


# sign-off folder

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        for key in ("power_mw", "workload_ns"):
            float(figures[key])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: cannot read the power figures ({error})")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return figures, notes


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: unexpected header '{lines[0]}'")
    if lines[-1] != "":
        fail(f"{path}: the last line does not end, so the file is cut short")
    instances = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError(f"{len(fields)} fields")
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError as error:
            fail(f"{path}:{number}: cannot parse '{line[:80]}' ({error})")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            fail(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).split("\n"), start=1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        try:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# netlist

def read_netlist(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\\(\S+)\s", lambda m: m.group(1).replace(",", "\0") + " ", text)
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        fail(f"{path}: no module")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master, name, body = match.groups()
        if master not in cells:
            fail(f"{path}: cell {master} of {name} is in no library")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip().replace("\0", ",") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.replace("\0", ",")
        instances[name.replace("\0", ",")] = (master, pins)
    if not instances:
        fail(f"{path}: no cells")
    return module.group(1), ports, instances


# units

def partition_unit(name):
    if name.startswith("u_pilot.u_gold."):
        return "gold"
    if name.startswith("u_reset_sync."):
        return "reset"
    match = re.match(r"u_(pilot|grid|equalizer|registers|tone_input)\.", name)
    return match.group(1) if match else "rest"


def top_unit(name):
    match = re.match(r"u_(intake|buffer|crossbar|replay|register_bus|bridge|registers|reset)\.", name)
    if not match:
        return "rest"
    return {"registers": "bridge"}.get(match.group(1), match.group(1))


def sram_table(instances, activity, cells, cycles, workload_s):
    """each SRAM's power parts recomputed from the activity and its Liberty"""
    rows = []
    for name, (master, internal, switching, leakage) in sorted(instances.items()):
        cell = cells.get(master)
        if not master.startswith("RM_"):
            continue

        def duty(pin):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            return activity[key][1]

        parts = {"read": 0.0, "write": 0.0, "other": 0.0, "both": 0.0}
        energies = {}
        for pin, groups in cell["powers"].items():
            key = f"{name}.{pin}"
            if not groups:
                continue
            if pin in cell["outputs"]:
                if any(scalar(g, "rise_power", key) or scalar(g, "fall_power", key) for g in groups):
                    fail(f"{master}.{pin}: output internal power cannot be recomputed")
                continue
            density = activity.get(key, (0.0, 0.0))[0]
            for group in groups:
                rise = scalar(group, "rise_power", key) * cell["energy"]
                fall = scalar(group, "fall_power", key) * cell["energy"]
                when = group.attributes.get("when")
                probability = when_probability(when, duty) if when else 1.0
                power = (rise + fall) / 2 * probability * density
                kind = "other"
                if pin == "A_CLK" and when:
                    if when_holds(when, {"A_MEN": 1, "A_REN": 1, "A_WEN": 0}):
                        kind = "read"
                    elif when_holds(when, {"A_MEN": 1, "A_REN": 0, "A_WEN": 1}):
                        kind = "write"
                    if kind != "other":
                        energies[kind] = rise + fall
                    elif when_holds(when, {"A_MEN": 1, "A_REN": 1, "A_WEN": 1}):
                        parts["both"] += power
                parts[kind] += power
        recomputed = parts["read"] + parts["write"] + parts["other"] + cell["leakage"]
        rows.append({
            "name": name,
            "master": master,
            "read_w": parts["read"],
            "write_w": parts["write"],
            "total_w": internal + switching + leakage,
            "difference_w": recomputed - (internal + leakage),
            "both_w": parts["both"],
            "reads": duty("A_REN") * cycles,
            "writes": duty("A_WEN") * cycles,
            "read_j": energies.get("read", 0.0),
            "write_j": energies.get("write", 0.0),
            "clock_density": activity.get(f"{name}.A_CLK", (0.0, 0.0))[0],
        })
    return rows


def function_accesses(level):
    """accesses the function needs over the workload, by SRAM"""
    if level in TOPS:
        areas, banks = TOPS[level]
        writes = SUBFRAMES * len(DATA_SYMBOLS) * TONES // banks
        return {f"u_buffer.u_bank{bank}.u_macro": (areas * writes, writes) for bank in range(banks)}

    # the first pilot goes into bank 1, as late_bank leaves reset at 0
    bank_of_pilot = {}
    pilot = 0
    for subframe in range(SUBFRAMES):
        for symbol in PILOT_SYMBOLS:
            bank_of_pilot[subframe, symbol] = 1 - pilot % 2
            pilot += 1
    reads = Counter()
    writes = Counter()
    for bank in bank_of_pilot.values():
        writes[bank] += PILOTS
    for subframe in range(SUBFRAMES):
        for symbol in DATA_SYMBOLS:
            later = min((p for p in PILOT_SYMBOLS if p > symbol), default=PILOT_SYMBOLS[-1])
            earlier = max(p for p in PILOT_SYMBOLS if p < symbol) if later != symbol else later
            if symbol > PILOT_SYMBOLS[-1]:
                later, earlier = PILOT_SYMBOLS[-1], PILOT_SYMBOLS[-2]
            weight, early_odd, late_odd = SYMBOL_PATTERN.get(symbol, (0, False, False))
            late_words = {word_of(tone, late_odd) for tone in range(TONES)}
            reads[bank_of_pilot[subframe, later]] += len(late_words)
            if weight:
                early_words = {word_of(tone, early_odd) for tone in range(TONES)}
                reads[bank_of_pilot[subframe, earlier]] += len(early_words)
    return {f"u_grid.g_bank[{bank}].u_sram.u_macro": (reads[bank], writes[bank]) for bank in (0, 1)}


def word_of(tone, odd):
    if odd:
        return tone // 2
    return min((tone + 1) // 2, PILOTS - 1)


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                        for i, (cell, width) in enumerate(zip(row, widths)))
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--partition-report")
    args = parser.parse_args()

    # inputs
    figures, notes = read_report(args.signoff)
    power_script = read_text(os.path.join(args.signoff, "power", "power.tcl"))
    macro_libraries = sorted(glob.glob(os.path.join(args.signoff, "power", "macro*.lib")))
    for path in macro_libraries:
        if os.path.basename(path) not in power_script:
            fail(f"{path} is not read by power.tcl")
    cells = read_cells(args.liberty)
    for path in macro_libraries:
        cells.update(read_cells(path))
    instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    level, ports, netlist = read_netlist(args.netlist, cells)
    if level != "area_est" and level not in TOPS:
        fail(f"{args.netlist}: unknown level {level}")
    missing = sorted(set(netlist) - set(instances))
    extra = sorted(set(instances) - set(netlist))
    if missing or extra:
        fail(f"instances.tsv and {args.netlist} differ: {len(missing)} instances missing "
             f"(first {missing[:1]}), {len(extra)} unknown (first {extra[:1]})")
    # a run of the power check alone gives no period: the clock's activity does
    if "period_ns" not in figures:
        if "clk" not in activity or activity["clk"][0] <= 0:
            fail("report.json has no period_ns and the activity has no clock")
        figures["period_ns"] = round(2e9 / activity["clk"][0], 3)
    period_s = figures["period_ns"] * 1e-9
    workload_s = figures["workload_ns"] * 1e-9
    cycles = workload_s / period_s
    units = TOP_UNITS if level in TOPS else PARTITION_UNITS
    unit_of = top_unit if level in TOPS else partition_unit

    # partitions
    partition_cells = set()
    for path in macro_libraries:
        partition_cells |= {name for name in read_cells(path) if not name.startswith("RM_")}
    partitions = [name for name, (master, _) in netlist.items() if master in partition_cells]
    partition_w = 0.0
    if partitions:
        masters = {netlist[name][0] for name in partitions}
        noted = {}
        for note in notes:
            match = re.match(r"each (\w+) counts with the ([\d.]+) mW of its own run", note)
            if match:
                noted[match.group(1)] = float(match.group(2)) * 1e-3
        for master in masters:
            if master not in noted:
                fail(f"report.json does not say what each {master} counts with")
        if args.partition_report:
            partition_figures, _ = read_report(os.path.dirname(args.partition_report) or ".")
            partition_w = partition_figures["power_mw"] * 1e-3
            if abs(partition_w - noted[masters.pop()]) > 0.6e-6:
                fail(f"{args.partition_report} gives {partition_w * 1e3:.4f} mW, "
                     f"report.json counts each partition with a different figure")
        else:
            partition_w = noted[masters.pop()]

    # nets
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.items():
        cell = cells[master]
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)

    def input_nets(name):
        master, pins = netlist[name]
        return [net for pin, net in pins.items() if pin in cells[master]["inputs"]]

    # clock network, traced back from every clock pin of a register, gate, SRAM or partition
    clock_cells = {}
    roots = {}

    def trace(net):
        """root port of a clock net and whether a clock gate lies between"""
        if net in roots:
            return roots[net]
        driver = drivers.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver")
        name, pin = driver
        if name is None:
            roots[net] = (pin, False)
            return roots[net]
        master, pins = netlist[name]
        cell = cells[master]
        if cell["gate"]:
            clock_pin = next(iter(cell["clocks"]))
            root, _ = trace(pins[clock_pin])
            roots[net] = (root, True)
            clock_cells[name] = "gate"
        elif re.search(r"_(buf|inv)_\d+$", master):
            roots[net] = trace(input_nets(name)[0])
            clock_cells[name] = "gated buffer" if roots[net][1] else "root buffer"
        elif re.search(r"_tie(hi|lo)$", master):
            roots[net] = ("tied", False)
        else:
            fail(f"clock net {net} is driven by {name} ({master}), which is no buffer or clock gate")
        return roots[net]

    sinks = {}
    for name, (master, pins) in netlist.items():
        cell = cells[master]
        if cell["flop"] or master.startswith("RM_") or name in partitions:
            for pin in cell["clocks"]:
                if pin in pins:
                    sinks.setdefault(name, set()).add(pins[pin])
                    trace(pins[pin])

    def sink_unit(name):
        if netlist[name][0].startswith("RM_"):
            return "srams"
        if name in partitions:
            return "partition clock"
        return unit_of(name)

    # sink units of each clock cell, weighted by the sinks it drives
    fanout = {}

    def clock_fanout(name):
        if name in fanout:
            return fanout[name]
        master, pins = netlist[name]
        count = Counter()
        for pin, net in pins.items():
            if pin not in cells[master]["outputs"]:
                continue
            for load, load_pin in loads[net]:
                if load in clock_cells and load_pin in cells[netlist[load][0]]["inputs"] \
                        and (clock_cells[load] != "gate" or load_pin in cells[netlist[load][0]]["clocks"]):
                    count += clock_fanout(load)
                elif net in sinks.get(load, ()):
                    count[sink_unit(load)] += 1
        fanout[name] = count
        return count

    # data gates go to the units of the registers they feed, in equal parts,
    # as in the area report; a gate feeding only ports or partitions is rest
    reach = {}

    def feeds(name):
        if name in reach:
            return reach[name]
        reach[name] = frozenset()
        master, pins = netlist[name]
        found = set()
        for pin, net in pins.items():
            if pin not in cells[master]["outputs"]:
                continue
            for load, _ in loads[net]:
                load_cell = cells[netlist[load][0]]
                if load_cell["flop"] or netlist[load][0].startswith("RM_"):
                    found.add(unit_of(load))
                elif load_cell["gate"]:
                    found |= set(clock_fanout(load))
                elif load in partitions:
                    continue
                else:
                    found |= feeds(load)
        reach[name] = frozenset(found)
        return reach[name]

    sys.setrecursionlimit(200000)

    # SRAM parts
    srams = sram_table(instances, activity, cells, cycles, workload_s)
    for row in srams:
        if abs(row["clock_density"] * period_s - 2.0) > 0.01:
            fail(f"{row['name']}: its clock does not run every cycle of {figures['period_ns']} ns")

    # groups and units
    groups = Counter()
    unit_table = defaultdict(Counter)
    register_counts = defaultdict(Counter)
    partition_clock = 0.0
    for name, (master, internal, switching, leakage) in instances.items():
        cell = cells[master]
        dynamic = internal + switching
        if master.startswith("RM_"):
            row = next(row for row in srams if row["name"] == name)
            groups["sram reads"] += row["read_w"]
            groups["sram writes"] += row["write_w"]
            groups["sram idle"] += row["total_w"] - row["read_w"] - row["write_w"]
            unit_table["srams"]["srams"] += row["total_w"]
            continue
        if name in partitions:
            continue
        groups["leakage"] += leakage
        if name in clock_cells:
            kind = clock_cells[name]
            groups[{"gate": "clock gates", "root buffer": "root buffers",
                    "gated buffer": "gated buffers"}[kind]] += dynamic
            share = clock_fanout(name)
            count = sum(share.values())
            if not count:
                share, count = Counter({"rest": 1}), 1
            for unit, number in share.items():
                if unit == "partition clock":
                    partition_clock += (dynamic + leakage) * number / count
                    unit = "rest"
                unit_table[unit]["clock"] += dynamic * number / count
                unit_table[unit]["leakage"] += leakage * number / count
        elif cell["flop"]:
            groups["registers"] += dynamic
            unit = unit_of(name)
            clock_pin = next(iter(cell["clocks"]))
            root, _ = trace(netlist[name][1][clock_pin])
            density = activity.get(f"{name}.{clock_pin}")
            if density is None or (root not in activity and root != "tied"):
                fail(f"no clock activity for {name} or its root {root}")
            free = root != "tied" and density[0] >= 0.999 * activity[root][0]
            column = "free registers" if free else "gated registers"
            unit_table[unit][column] += dynamic
            unit_table[unit]["leakage"] += leakage
            register_counts[unit][column] += 1
        else:
            groups["combinational"] += dynamic
            found = feeds(name) or {"rest"}
            for unit in found:
                unit_table[unit]["logic"] += dynamic / len(found)
                unit_table[unit]["leakage"] += leakage / len(found)
    if partitions:
        groups["partitions"] = partition_w * len(partitions)
        unit_table["partitions"]["partitions"] = partition_w * len(partitions)

    # sum against sign-off
    total = sum(groups.values())
    signoff_w = figures["power_mw"] * 1e-3
    print(f"{level}: sign-off folder {args.signoff}, netlist {args.netlist}")
    print(f"workload {figures['workload_ns']:.1f} ns at {figures['period_ns']} ns, {cycles:,.0f} cycles, "
          f"sign-off power {figures['power_mw']:.4f} mW")
    if partitions:
        print(f"each of {len(partitions)} partitions counts with {partition_w * 1e3:.4f} mW of its own run")
    print()
    names = [
        ("sram reads", "SRAM reads"),
        ("sram writes", "SRAM writes"),
        ("sram idle", "SRAM idle"),
        ("root buffers", "clock up to the gates, root buffers"),
        ("clock gates", "clock up to the gates, clock gates"),
        ("gated buffers", "clock after the gates, buffers"),
        ("registers", "registers"),
        ("combinational", "combinational logic"),
        ("leakage", "leakage"),
    ]
    if partitions:
        names.append(("partitions", "partitions"))
    rows = [[label, milliwatts(groups[key]), f"{100 * groups[key] / total:.1f}"] for key, label in names]
    rows.append(["total", milliwatts(total), "100.0"])
    print(rst_table(["group", "mW", "%"], rows))
    difference = (total - signoff_w) / signoff_w
    print(f"\nsum {total * 1e3:.4f} mW, sign-off power_mw {signoff_w * 1e3:.4f} mW, difference {100 * difference:+.4f} %")
    if abs(difference) > 0.001:
        fail(f"the groups sum to {total * 1e3:.4f} mW, not to sign-off's {signoff_w * 1e3:.4f} mW")

    # units
    columns = ["free registers", "gated registers", "logic", "clock", "leakage", "srams", "partitions"]
    header = ["unit", "free-clock regs", "gated-clock regs", "logic", "clock", "leakage", "SRAMs"]
    if partitions:
        header.append("partitions")
    else:
        columns.remove("partitions")
    header += ["total mW", "free regs", "gated regs"]
    rows = []
    for key, label in units:
        values = [unit_table[key][column] for column in columns]
        rows.append([label] + [milliwatts(v) for v in values] + [milliwatts(sum(values)),
                     register_counts[key]["free registers"], register_counts[key]["gated registers"]])
    sums = [sum(unit_table[key][column] for key, _ in units) for column in columns]
    rows.append(["total"] + [milliwatts(v) for v in sums] + [milliwatts(sum(sums)),
                 sum(register_counts[key]["free registers"] for key, _ in units),
                 sum(register_counts[key]["gated registers"] for key, _ in units)])
    print()
    print(rst_table(header, rows))
    if abs(sum(sums) - total) > 1e-9:
        fail("the units do not add up to the groups")
    print()
    if partitions:
        print(f"the rest holds {partition_clock * 1e3:.3f} mW of clock buffers for the partitions' clock pins")
    if register_counts["rest"]["gated registers"]:
        print(f"the rest's {register_counts['rest']['gated registers']} gated-clock registers are spares, "
              f"whose clock is tied")

    # SRAM recomputation
    print()
    rows = []
    for row in srams:
        rows.append([row["name"], milliwatts(row["total_w"]), milliwatts(row["read_w"]), milliwatts(row["write_w"]),
                     milliwatts(row["total_w"] - row["read_w"] - row["write_w"]), milliwatts(row["both_w"]),
                     f"{row['difference_w'] * 1e9:+.3f}"])
    print(rst_table(["SRAM", "sign-off mW", "reads", "writes", "idle", "of it both enables",
                     "recomputed - sign-off, nW"], rows))
    worst = max(abs(row["difference_w"]) / max(row["total_w"], 1e-12) for row in srams)
    print(f"\ninternal and leakage power recomputed from the activity and the macro Liberty, each when "
          f"condition's probability taken as a product of independent pin duties; largest difference "
          f"{100 * worst:.4f} % of an SRAM's power")
    if worst > 0.001:
        fail("the SRAM power recomputed from the Liberty does not match instances.tsv")

    # accesses
    needed = function_accesses(level)
    print()
    rows = []
    sums = Counter()
    for row in srams:
        need_reads, need_writes = needed.get(row["name"], (0, 0))
        counted_w = (row["reads"] * row["read_j"] + row["writes"] * row["write_j"]) / workload_s
        signoff_access_w = row["read_w"] + row["write_w"]
        rows.append([row["name"], f"{row['reads']:,.0f}", f"{need_reads:,}", f"{row['writes']:,.0f}",
                     f"{need_writes:,}", milliwatts(row["reads"] * row["read_j"] / workload_s),
                     milliwatts(row["read_w"]), milliwatts(row["writes"] * row["write_j"] / workload_s),
                     milliwatts(row["write_w"]), milliwatts(counted_w), milliwatts(signoff_access_w)])
        for key, value in (("reads", row["reads"]), ("need_reads", need_reads), ("writes", row["writes"]),
                           ("need_writes", need_writes), ("read_mw", row["reads"] * row["read_j"] / workload_s),
                           ("signoff_read", row["read_w"]), ("write_mw", row["writes"] * row["write_j"] / workload_s),
                           ("signoff_write", row["write_w"]), ("counted", counted_w),
                           ("signoff", signoff_access_w)):
            sums[key] += value
    rows.append(["total", f"{sums['reads']:,.0f}", f"{sums['need_reads']:,}", f"{sums['writes']:,.0f}",
                 f"{sums['need_writes']:,}", milliwatts(sums["read_mw"]), milliwatts(sums["signoff_read"]),
                 milliwatts(sums["write_mw"]), milliwatts(sums["signoff_write"]), milliwatts(sums["counted"]),
                 milliwatts(sums["signoff"])])
    print(rst_table(["SRAM", "reads", "needed", "writes", "needed", "read mW", "sign-off",
                     "write mW", "sign-off", "access mW", "sign-off"], rows))
    energies = {}
    for row in srams:
        energies.setdefault(row["master"], (row["read_j"], row["write_j"]))
    if len(energies) > 1:
        text = ", ".join(f"{read_j * 1e12:.4f} pJ a read and {write_j * 1e12:.4f} pJ a write of {master}"
                         for master, (read_j, write_j) in sorted(energies.items()))
    else:
        read_j, write_j = next(iter(energies.values()), (0.0, 0.0))
        text = f"{read_j * 1e12:.4f} pJ a read and {write_j * 1e12:.4f} pJ a write"
    print(f"\naccesses from the A_REN and A_WEN duties over {cycles:,.0f} cycles, at {text}; "
          f"needed is what the workload's function asks for")


main()
