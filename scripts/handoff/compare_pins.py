"""Compares the outline and the pins of two LEF views of one macro.

usage: compare_pins.py LEF_A LEF_B

Each signal pin is compared by direction, layer and shapes, each supply pin
by its shapes, and the macro by its size and origin. Exits 1 on any
difference, on a pin that only one view has and on a view that has no macro.
"""

import re
import sys


def read_view(path):
    with open(path) as source:
        text = source.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_pins: no MACRO in {path}")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"compare_pins: no SIZE in {path}")
    outline = (size.groups(), origin.groups() if origin else ("0", "0"))
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"RECT\s+(.*?)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.group(1).split())))
        if not shapes:
            sys.exit(f"compare_pins: pin {pin} of {path} has no shape")
        pins[pin] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        sys.exit(f"compare_pins: no pin in {path}")
    return name, outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    name_a, outline_a, pins_a = read_view(sys.argv[1])
    name_b, outline_b, pins_b = read_view(sys.argv[2])
    faults = []
    if name_a != name_b:
        faults.append(f"macro {name_a} against {name_b}")
    if outline_a != outline_b:
        faults.append(f"outline {outline_a} against {outline_b}")
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_a or pin not in pins_b:
            faults.append(f"pin {pin} only in {'the second' if pin not in pins_a else 'the first'} view")
        elif pins_a[pin] != pins_b[pin]:
            faults.append(f"pin {pin} differs")
    for fault in faults[:20]:
        print(fault)
    verdict = "differ" if faults else "equal"
    print(f"{name_a}: {len(pins_a)} and {len(pins_b)} pins, outline {outline_a[0][0]} by {outline_a[0][1]}: "
          f"{verdict}{f' ({len(faults)} differences)' if faults else ''}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
