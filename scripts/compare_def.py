#!/usr/bin/env python3
"""Frozen outline check between two revisions' DEFs."""

import re
import sys

SRAM_MASTER = re.compile(r"^fakeram")


def statements(lines):
    """Yield the statements of a DEF section, each joined up to its semicolon."""
    text = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError("unterminated statement: " + " ".join(text)[:120])


def read_def(path):
    """Return the die area, the pins and the SRAM placements of a DEF."""
    die = None
    units = None
    pins = {}
    srams = {}
    pin_count = None
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", stripped))
                elif re.match(r"^PINS \d+ ;", stripped):
                    section = "PINS"
                    pin_count = int(stripped.split()[1])
                    body = []
                elif re.match(r"^COMPONENTS \d+ ;", stripped):
                    section = "COMPONENTS"
                    body = []
            elif stripped == "END " + section:
                if section == "PINS":
                    for statement in statements(body):
                        name, shape = parse_pin(statement)
                        if name in pins:
                            raise ValueError("pin listed twice: " + name)
                        pins[name] = shape
                else:
                    for statement in statements(body):
                        parse_component(statement, srams)
                section = None
            else:
                body.append(line)
    if die is None or units is None:
        raise ValueError(path + ": no DIEAREA or UNITS")
    if pin_count is None or pin_count != len(pins):
        raise ValueError("%s: PINS says %s, read %d" % (path, pin_count, len(pins)))
    return units, die, pins, srams


def parse_pin(statement):
    """Reduce a pin to its name and its ports: layers, rectangles, placement and orientation."""
    match = re.match(r"^- (\S+) (.*);$", statement)
    if not match:
        raise ValueError("unparsed pin: " + statement[:120])
    name, rest = match.groups()
    ports = []
    for port in re.split(r"\+ PORT", rest):
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        # The placement status is not compared: the frozen pins are FIXED in the other revision
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if shapes or places:
            ports.append((tuple(shapes), tuple(places)))
    if not ports:
        raise ValueError("pin without a shape: " + name)
    direction = re.search(r"\+ DIRECTION (\S+)", rest)
    return name, (direction.group(1) if direction else None, tuple(ports))


def parse_component(statement, srams):
    """Record an SRAM's master, placement and orientation."""
    match = re.match(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if not match:
        raise ValueError("unparsed component: " + statement[:120])
    name, master, status, x, y, orientation = match.groups()
    if SRAM_MASTER.match(master):
        srams[name] = (master, int(x), int(y), orientation)


def main():
    if len(sys.argv) != 3:
        print("usage: compare_def.py FROZEN.def OTHER.def")
        return 2
    frozen_path, other_path = sys.argv[1:]
    print("def-compare: reading %s and %s" % (frozen_path, other_path), flush=True)
    try:
        frozen = read_def(frozen_path)
        other = read_def(other_path)
    except (OSError, ValueError) as error:
        print("def-compare: FAIL cannot read: %s" % error)
        return 1
    faults = []

    # Units and outline
    if frozen[0] != other[0]:
        faults.append("units %d against %d" % (frozen[0], other[0]))
    if frozen[1] != other[1]:
        faults.append("die area %s against %s" % (frozen[1], other[1]))

    # Pins: names, direction, layers, shapes and positions
    frozen_pins, other_pins = frozen[2], other[2]
    for name in sorted(set(frozen_pins) - set(other_pins)):
        faults.append("pin %s missing" % name)
    for name in sorted(set(other_pins) - set(frozen_pins)):
        faults.append("pin %s added" % name)
    for name in sorted(set(frozen_pins) & set(other_pins)):
        if frozen_pins[name] != other_pins[name]:
            faults.append("pin %s differs: %s against %s" % (name, str(frozen_pins[name])[:160], str(other_pins[name])[:160]))

    # SRAMs: names, masters, locations and orientations
    frozen_srams, other_srams = frozen[3], other[3]
    if not frozen_srams:
        faults.append("no SRAM found in %s" % frozen_path)
    for name in sorted(set(frozen_srams) - set(other_srams)):
        faults.append("SRAM %s missing" % name)
    for name in sorted(set(other_srams) - set(frozen_srams)):
        faults.append("SRAM %s added" % name)
    for name in sorted(set(frozen_srams) & set(other_srams)):
        if frozen_srams[name] != other_srams[name]:
            faults.append("SRAM %s differs: %s against %s" % (name, frozen_srams[name], other_srams[name]))

    print("def-compare: die %s, %d pins, %d SRAMs compared" % (frozen[1], len(frozen_pins), len(frozen_srams)))
    for fault in faults[:40]:
        print("def-compare: " + fault)
    if faults:
        print("def-compare: FAIL %d differences" % len(faults))
        return 1
    print("def-compare: PASS outline, pins and SRAM placement identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
