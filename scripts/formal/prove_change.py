#!/usr/bin/env python3
"""usage: prove_change.py --name NAME --top MODULE --release COMMIT --release-patch FILE
       [--gold-boundary FILE ..] [--gate-boundary FILE ..] [--cut MODULE ..]
       [--expose WIRE ..] [--constrain PORT=EXPRESSION ..] [--qualify PORT=QUALIFIER ..]
       [--patch FILE] --expect equivalent|different --seconds N
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

SRAM = "sram_1024x64"
CELL_MODEL = "scripts/formal/models/clock_gate_cell.v"
SRAM_STUB = "scripts/formal/models/sram_stub.sv"
CLOCK_START = "scripts/formal/models/clock_start.v"


def fail(message):
    sys.exit(f"prove_change: {message}")


def run(command, log):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"{command[0]} exited with {status}, log {log}")


def sources(root):
    files = sorted(os.path.join(root, "rtl/common", name) for name in os.listdir(os.path.join(root, "rtl/common")))
    files = [path for path in files if not path.endswith(SRAM + ".sv")]
    area = os.path.join(root, "rtl/area_est")
    package = os.path.join(area, "gold_jump_pkg.sv")
    files.append(package)
    files += sorted(os.path.join(area, name) for name in os.listdir(area) if name.endswith(".sv") and name != "gold_jump_pkg.sv")
    if args.top == "chest":
        chest = os.path.join(root, "rtl/chest")
        files += sorted(os.path.join(chest, name) for name in os.listdir(chest) if name.endswith(".sv"))
    return files


def build_side(side, root, exposed, boundary):
    everted = " ".join(f"t:{module}" for module in args.cut + [SRAM])
    script = [
        f"read_verilog -formal {CELL_MODEL}",
        f"read_slang {SRAM_STUB} {' '.join(sources(root) + boundary)} --top {args.top}"
        + "".join(f" --blackboxed-module {module}" for module in args.cut),
        f"hierarchy -top {args.top}",
        "proc",
        "chformal -remove",
        "memory",
        "flatten",
        f"expose -evert {everted}",
        f"expose {' '.join('w:' + wire for wire in exposed)}" if exposed else "",
        "opt_clean",
        f"rename {args.top} {side}",
        f"write_rtlil {folder}/{side}.il",
        f"write_json {folder}/{side}.json",
    ]
    run(["yosys", "-q", "-p", "; ".join(line for line in script if line)], f"{folder}/{side}.log")
    module = json.load(open(f"{folder}/{side}.json"))["modules"][side]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def harness(gold, gate):
    exposed = set(args.expose)
    gold_ports = {name: port for name, port in gold.items() if name not in exposed}
    if gold_ports != gate:
        missing = sorted(set(gold_ports) ^ set(gate))
        fail(f"the two sides' boundaries differ: {' '.join(missing) or 'directions or widths'}")
    qualifiers = dict(item.split("=", 1) for item in args.qualify)
    constraints = dict(item.split("=", 1) for item in args.constrain)
    srams = sorted({name.rsplit(".", 1)[0] for name in gate if name.rsplit(".", 1)[0].endswith("u_sram")})
    lines = ["module harness (", "  input logic free_clk,"]
    body = ["  logic clk;", "  clock_start u_clock_start (.clk(free_clk), .design_clk(clk));"]
    late = []
    links = {"gold": [], "gate": []}
    compares = []
    for name, (direction, width) in sorted(gate.items()):
        prefix = name.rsplit(".", 1)[0] if "." in name else ""
        signal = "port_" + re.sub(r"\W", "_", name)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if prefix in srams:
            for side in links:
                body.append(f"  logic {vector}{side}_{signal};")
                links[side].append(f".{escaped(name)}({side}_{signal})")
            continue
        if direction == "input":
            if name == "clk":
                for side in links:
                    links[side].append(".clk(clk)")
                continue
            if name in constraints:
                lines.append(f"  input logic {vector}free_{signal},")
                body.append(f"  logic {vector}{signal};")
                late.append(f"  assign {signal} = free_{signal} & {{{width}{{{constraints.pop(name)}}}}};")
            else:
                lines.append(f"  input logic {vector}{signal},")
            for side in links:
                links[side].append(f".{escaped(name)}({signal})")
            continue
        for side in links:
            body.append(f"  logic {vector}{side}_{signal};")
            links[side].append(f".{escaped(name)}({side}_{signal})")
        difference = f"(gold_{signal} != gate_{signal})"
        if name in qualifiers:
            qualifier = "port_" + re.sub(r"\W", "_", qualifiers.pop(name))
            difference = f"(gold_{qualifier} & {difference})"
        compares.append(difference)
    if qualifiers:
        fail(f"no such output to qualify: {' '.join(qualifiers)}")
    if constraints:
        fail(f"no such cut output to constrain: {' '.join(constraints)}")
    for wire in args.expose:
        direction, width = gold[wire]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        body.append(f"  logic {vector}gold_{wire};")
        links["gold"].append(f".{escaped(wire)}(gold_{wire})")
    for index, sram in enumerate(srams):
        signal = "port_" + re.sub(r"\W", "_", sram)
        lines.append(f"  input logic [63:0] gold_word_{index},")
        lines.append(f"  input logic [63:0] gate_word_{index},")
        body += sram_model(signal, index)
        compares.append(f"write_differs_{index}")
    lines.append("  output logic bad")
    lines.append(");")
    lines += body + late
    for side in links:
        lines.append(f"  {side} u_{side} (")
        lines.append("    " + ",\n    ".join(links[side]))
        lines.append("  );")
    lines += [
        f"  assign bad = {' | '.join(compares)};",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def sram_model(signal, index):
    # A_DOUT changes only on a read, and a read returns the word last written
    # at its address: a read of the address read last, with no write to it
    # since, returns the word held, and both sides read the same word from one
    # address in one cycle, since their writes are compared in every cycle
    lines = []
    for side in ("gold", "gate"):
        pins = f"{side}_{signal}"
        lines += [
            f"  logic {side}_read_{index};",
            f"  logic {side}_again_{index};",
            f"  logic [9:0] {side}_last_{index};",
            f"  logic {side}_stale_{index};",
            f"  logic [63:0] {side}_value_{index};",
            f"  assign {side}_read_{index} = {pins}_select & ~{pins}_write;",
            f"  assign {side}_again_{index} = ({pins}_address == {side}_last_{index}) & ~{side}_stale_{index};",
            "  always_ff @(posedge clk) begin",
            f"    if ({side}_read_{index}) begin",
            f"      {pins}_read_data <= {side}_value_{index};",
            f"      {side}_last_{index} <= {pins}_address;",
            f"      {side}_stale_{index} <= 1'b0;",
            f"    end else if ({pins}_select & {pins}_write & ({pins}_address == {side}_last_{index})) begin",
            f"      {side}_stale_{index} <= 1'b1;",
            "    end",
            "  end",
        ]
    gold = f"gold_{signal}"
    gate = f"gate_{signal}"
    lines += [
        f"  assign gold_value_{index} = gold_again_{index} ? {gold}_read_data : gold_word_{index};",
        f"  assign gate_value_{index} = (gold_read_{index} & ({gold}_address == {gate}_address)) ? gold_value_{index}",
        f"                            : gate_again_{index} ? {gate}_read_data : gate_word_{index};",
        f"  logic write_differs_{index};",
        f"  assign write_differs_{index} = (({gold}_select & {gold}_write) != ({gate}_select & {gate}_write))",
        f"                             | ({gold}_select & {gold}_write & (({gold}_address != {gate}_address)",
        f"                                | ({gold}_write_data != {gate}_write_data)));",
    ]
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--release-patch", required=True)
parser.add_argument("--gold-boundary", action="append", default=[])
parser.add_argument("--gate-boundary", action="append", default=[])
parser.add_argument("--cut", action="append", default=[])
parser.add_argument("--expose", action="append", default=[])
parser.add_argument("--constrain", action="append", default=[])
parser.add_argument("--qualify", action="append", default=[])
parser.add_argument("--patch")
parser.add_argument("--expect", choices=["equivalent", "different"], required=True)
parser.add_argument("--seconds", type=int, required=True)
args = parser.parse_args()

folder = f"build/formal/{args.name}"
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(f"{folder}/gold", exist_ok=True)

# the release's RTL: this tree's with the release patch taken back, checked
# against the release commit where the history holds it
shutil.copytree("rtl", f"{folder}/gold/rtl")
if subprocess.run(["patch", "-s", "-p1", "-d", f"{folder}/gold", "-i", os.path.abspath(args.release_patch)]).returncode:
    fail(f"{args.release_patch} does not apply to this tree's rtl/")
if subprocess.run(["git", "cat-file", "-e", f"{args.release}^{{commit}}"], capture_output=True).returncode == 0:
    listing = subprocess.run(["git", "ls-tree", "-r", "--name-only", args.release, "rtl"],
                             capture_output=True, text=True, check=True).stdout.split()
    here = sorted(os.path.relpath(os.path.join(root, name), f"{folder}/gold")
                  for root, _, names in os.walk(f"{folder}/gold/rtl") for name in names)
    if sorted(listing) != here:
        fail(f"the patched tree's files differ from {args.release}'s")
    for path in listing:
        text = subprocess.run(["git", "show", f"{args.release}:{path}"], capture_output=True, check=True).stdout
        if open(f"{folder}/gold/{path}", "rb").read() != text:
            fail(f"{path} with {args.release_patch} taken back differs from {args.release}'s")
    print(f"{args.name}: release RTL equal to {args.release}'s")
else:
    print(f"{args.name}: commit {args.release} is not in this checkout; release RTL from {args.release_patch} alone")
for module in args.cut:
    path = subprocess.run(["grep", "-rl", f"^module {module}\\b", "rtl"], capture_output=True, text=True).stdout.split()
    if len(path) != 1 or subprocess.run(["cmp", "-s", path[0], f"{folder}/gold/{path[0]}"]).returncode:
        fail(f"{module} is cut from the proof but its source differs from {args.release}'s")

gate_root = "."
if args.patch:
    gate_root = f"{folder}/gate"
    shutil.copytree("rtl", f"{gate_root}/rtl")
    if subprocess.run(["patch", "-s", "-p1", "-d", gate_root, "-i", os.path.abspath(args.patch)]).returncode:
        fail(f"{args.patch} does not apply")

gold = build_side("gold", f"{folder}/gold", args.expose, args.gold_boundary)
gate = build_side("gate", gate_root, [], args.gate_boundary)
open(f"{folder}/harness.sv", "w").write(harness(gold, gate))

# every clock and latch sampled on one global clock
miter = [
    f"read_rtlil {folder}/gold.il",
    f"read_rtlil {folder}/gate.il",
    f"read_verilog -formal {CLOCK_START}",
    f"read_slang {folder}/harness.sv --top harness",
    "hierarchy -top harness",
    "proc",
    "flatten",
    "setundef -zero -init",
    "simplemap",
    "memory_nordff",
    "clk2fflogic",
    "opt_clean",
    "formalff -setundef -clk2ff -ff2anyinit",
    "setundef -undriven -anyseq",
    "opt -full",
    "techmap",
    "opt -fast",
    "formalff -clk2ff -ff2anyinit",
    "simplemap",
    "dffunmap",
    "aigmap",
    "opt_clean",
    f"write_aiger -I -B -zinit -no-startoffset {folder}/miter.aig",
]
run(["yosys", "-q", "-p", "; ".join(miter)], f"{folder}/miter.log")

# register correspondence, induction and interpolation
command = ["timeout", str(args.seconds), "yosys-abc", "-c",
           "read_aiger miter.aig; fold; strash; print_stats; dprove -v"]
with open(f"{folder}/prove.log", "w") as out:
    status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=folder).returncode
log = open(f"{folder}/prove.log").read()
verdict = "undecided"
if "Networks are equivalent" in log:
    verdict = "equivalent"
elif re.search(r"Networks are not equivalent|asserted in frame", log, re.I):
    verdict = "different"
elif status == 124:
    verdict = f"undecided after {args.seconds} s"
print(f"{args.name}: {verdict}")
sys.exit(0 if verdict == args.expect else 1)
