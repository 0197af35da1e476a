"""Compares two structural netlists module by module: ports, nets, assigns and
every instance with its cell, its name and the net on each pin.

usage: compare_netlists.py REFERENCE NETLIST

Exits with 0 only when both netlists read without a fault and every item is
equal; the report names the first differences.
"""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SHOWN = 20


class NetlistError(Exception):
    pass


def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word == "endmodule" and not statement:
            yield ["endmodule"]
        else:
            statement.append(word)
    if statement:
        raise NetlistError(f"text after the last statement: {' '.join(statement[:8])}")


def split_connections(words):
    # words between the instance's outer parentheses
    connections = {}
    depth = 0
    pin = None
    value = []
    for word in words:
        if depth == 0 and word in (".", ","):
            continue
        if depth == 0 and pin is None:
            pin = word
            continue
        if word == "(":
            depth += 1
            if depth == 1:
                continue
        elif word == ")":
            depth -= 1
            if depth == 0:
                if pin in connections:
                    raise NetlistError(f"pin {pin} connected twice")
                connections[pin] = " ".join(value)
                pin = None
                value = []
                continue
        if depth == 0:
            raise NetlistError(f"connection by order is not read: {word}")
        value.append(word)
    if depth != 0 or pin is not None:
        raise NetlistError("unbalanced connection list")
    return connections


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(tokens(path)):
        head = statement[0]
        if head == "module":
            if module is not None:
                raise NetlistError(f"module {statement[1]} inside module {module['name']}")
            module = {"name": statement[1], "header": " ".join(statement[2:]), "declarations": {},
                      "assigns": [], "instances": {}}
        elif head == "endmodule":
            if module is None:
                raise NetlistError("endmodule without module")
            modules[module["name"]] = module
            module = None
        elif module is None:
            raise NetlistError(f"statement outside a module: {' '.join(statement[:8])}")
        elif head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            width = ""
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                width = "".join(rest[:close + 1])
                rest = rest[close + 1:]
            for name in [word for word in rest if word != ","]:
                key = (head, name)
                if key in module["declarations"]:
                    raise NetlistError(f"{head} {name} declared twice in {module['name']}")
                module["declarations"][key] = width
        elif head == "assign":
            module["assigns"].append(" ".join(statement[1:]))
        else:
            cell = head
            rest = statement[1:]
            if rest and rest[0] == "#":
                raise NetlistError(f"parameters on instance of {cell} are not read")
            if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
                raise NetlistError(f"statement not read: {' '.join(statement[:8])}")
            name = rest[0]
            if name in module["instances"]:
                raise NetlistError(f"instance {name} twice in {module['name']}")
            module["instances"][name] = (cell, split_connections(rest[2:-1]))
    if module is not None:
        raise NetlistError(f"module {module['name']} has no endmodule")
    if not modules:
        raise NetlistError("no module")
    return modules


def compare(reference, netlist):
    lines = []
    differences = []
    for name in sorted(set(reference) | set(netlist)):
        if name not in netlist or name not in reference:
            differences.append(f"module {name} only in the {'reference' if name in reference else 'netlist'}")
            continue
        old = reference[name]
        new = netlist[name]
        if old["header"] != new["header"]:
            differences.append(f"module {name}: port lists differ")

        same_declarations = 0
        for key in sorted(set(old["declarations"]) | set(new["declarations"])):
            if old["declarations"].get(key) == new["declarations"].get(key):
                same_declarations += 1
            elif key not in new["declarations"]:
                differences.append(f"{name}: {key[0]} {key[1]} only in the reference")
            elif key not in old["declarations"]:
                differences.append(f"{name}: {key[0]} {key[1]} only in the netlist")
            else:
                differences.append(f"{name}: {key[0]} {key[1]} is {old['declarations'][key]} "
                                   f"in the reference, {new['declarations'][key]} in the netlist")

        if old["assigns"] != new["assigns"]:
            differences.append(f"{name}: assigns differ ({len(old['assigns'])} against {len(new['assigns'])})")

        same_instances = 0
        for instance in sorted(set(old["instances"]) | set(new["instances"])):
            if instance not in new["instances"]:
                differences.append(f"{name}: instance {instance} ({old['instances'][instance][0]}) only in the reference")
                continue
            if instance not in old["instances"]:
                differences.append(f"{name}: instance {instance} ({new['instances'][instance][0]}) only in the netlist")
                continue
            old_cell, old_pins = old["instances"][instance]
            new_cell, new_pins = new["instances"][instance]
            if old_cell != new_cell:
                differences.append(f"{name}: instance {instance} is {old_cell} in the reference, {new_cell} in the netlist")
            elif old_pins != new_pins:
                pin = min(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
                differences.append(f"{name}: instance {instance} differs on pin {pin}: "
                                   f"{old_pins.get(pin, '-')} against {new_pins.get(pin, '-')}")
            else:
                same_instances += 1

        lines.append(f"module {name}: {same_instances} of {len(old['instances'])} instances, "
                     f"{same_declarations} of {len(old['declarations'])} ports and nets and "
                     f"{len(old['assigns'])} assigns equal")
    return lines, differences


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        reference = read_netlist(sys.argv[1])
        netlist = read_netlist(sys.argv[2])
    except (OSError, NetlistError, ValueError) as error:
        print(f"compare_netlists: FAILED, {error}")
        return 1

    lines, differences = compare(reference, netlist)
    print(f"reference {sys.argv[1]}")
    print(f"netlist   {sys.argv[2]}")
    for line in lines:
        print(line)
    for difference in differences[:SHOWN]:
        print(difference)
    if len(differences) > SHOWN:
        print(f"and {len(differences) - SHOWN} more differences")
    if differences:
        print(f"compare_netlists: FAILED, {len(differences)} differences")
        return 1
    print("compare_netlists: equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
