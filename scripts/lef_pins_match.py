#!/usr/bin/env python3
"""Compare the outline and pin shapes of one macro in two LEF files.

The top is floorplanned and placed with the bank abstract written at the
bank's power grid stage; the final abstract must have the same size and the
same pin shapes, or the top's wiring would miss the bank's pins. Exits 1 on
any difference, and 2 if a file holds no such macro or cannot be read.
"""
import re
import sys


def read_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef_pins_match: cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        print(f"lef_pins_match: {path} holds no macro {name}")
        sys.exit(2)
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        print(f"lef_pins_match: macro {name} in {path} has no SIZE")
        sys.exit(2)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[:1] == ["DIRECTION"]:
                shapes.append(("direction", words[1]))
        pins[pin.group(1)] = sorted(shapes, key=str)
    if not pins:
        print(f"lef_pins_match: macro {name} in {path} has no pins")
        sys.exit(2)
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_pins_match.py MACRO PLACED.lef FINAL.lef")
    name, placed_path, final_path = sys.argv[1:]
    placed_size, placed = read_macro(placed_path, name)
    final_size, final = read_macro(final_path, name)
    faults = []
    if placed_size != final_size:
        faults.append(f"size {placed_size} against {final_size}")
    for pin in sorted(set(placed) | set(final)):
        if pin not in final:
            faults.append(f"pin {pin} is missing from the final abstract")
        elif pin not in placed:
            faults.append(f"pin {pin} is missing from the placed abstract")
        elif placed[pin] != final[pin]:
            faults.append(f"pin {pin} differs: {placed[pin]} against {final[pin]}")
    for fault in faults[:20]:
        print(f"lef_pins_match: {fault}")
    if faults:
        print(f"lef_pins_match: FAIL, {len(faults)} differences between {placed_path} and {final_path}")
        sys.exit(1)
    print(f"lef_pins_match: PASS, {name} has the same size and {len(final)} pins in both abstracts")


if __name__ == "__main__":
    main()
