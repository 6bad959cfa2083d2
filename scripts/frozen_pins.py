#!/usr/bin/env python3
"""Frozen pin placement from a floorplan DEF, in database units."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: frozen_pins.py FLOORPLAN.def OUTPUT.tcl")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        print("frozen-pins: FAIL no PINS section in " + source)
        return 1
    count = int(section.group(1))
    statements = " ".join(section.group(2).split()).split(" ;")
    lines = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                         r" \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$", statement)
        if not match:
            print("frozen-pins: FAIL unparsed pin: " + statement[:120])
            return 1
        name, layer, x1, y1, x2, y2, x, y = match.groups()
        x, y = int(x), int(y)
        box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
        lines.append("frozen_pin {%s} %s %d %d %d %d" % ((name.replace("\\", ""), layer) + box))
    if len(lines) != count:
        print("frozen-pins: FAIL PINS says %d, read %d" % (count, len(lines)))
        return 1
    with open(target, "w") as handle:
        handle.write("# Generated from the base revision's floorplan DEF by 'make frozen-pins' (scripts/frozen_pins.py):\n")
        handle.write("# the frozen pin placement, each pin's layer and box in database units. Do not edit by hand.\n")
        handle.write("\n".join(lines) + "\n")
    print("frozen-pins: %d pins into %s" % (len(lines), target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
