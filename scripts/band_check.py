#!/usr/bin/env python3
"""Reserved M7 bands of a routed DEF"""

import re
import sys


# Read the DEF's units, die, M7 blockages, vias and signal routing
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit(f"band-check: FAIL ({path} has no UNITS or DIEAREA line)")
    sections = {}
    for name in ("BLOCKAGES", "VIAS", "NETS"):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        sections[name] = found.group(1) if found else None
    if sections["NETS"] is None:
        sys.exit(f"band-check: FAIL ({path} has no NETS section)")
    return int(units.group(1)), [int(value) for value in die.groups()], sections


# Find the M7 blockages, which are the reserved bands
def read_bands(blockages):
    bands = []
    for statement in (blockages or "").split(";"):
        if re.search(r"\bLAYER\s+M7\b", statement):
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                x1, y1, x2, y2 = map(int, rect.groups())
                bands.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return bands


# Name the vias whose metal reaches M7
def m7_vias(vias):
    names = {"VIA67", "VIA78"}
    for statement in (vias or "").split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head and (re.search(r"\bLAYERS\s+(\S+\s+)*?M7\b", statement) or re.search(r"\bRECT\s+M7\b", statement)):
            names.add(head.group(1))
    return names


# List the M7 metal of every signal net as boxes
def m7_shapes(nets, via_names, half_width):
    shapes = []
    for statement in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", path)
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) >= 2:
                        x = int(values[0]) if values[0] != "*" else points[-1][0]
                        y = int(values[1]) if values[1] != "*" else points[-1][1]
                        points.append((x, y))
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    values = [int(value) for value in tokens[index + 2:close]]
                    if layer == "M7" and len(values) == 4 and points:
                        x, y = points[-1]
                        shapes.append((net, x + values[0], y + values[1], x + values[2], y + values[3]))
                    index = close + 1
                elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "VIRTUAL"):
                    index += 1 if token == "TAPER" else 2
                elif re.match(r"^[A-Za-z_]", token):
                    if token in via_names and points:
                        x, y = points[-1]
                        shapes.append((net, x - half_width, y - half_width, x + half_width, y + half_width))
                    index += 1
                else:
                    index += 1
            if layer == "M7":
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    shapes.append((net, min(x1, x2) - half_width, min(y1, y2), max(x1, x2) + half_width, max(y1, y2)))
    return shapes


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: band_check.py ROUTED.def")
    path = sys.argv[1]
    print(f"band-check: reading {path}")
    dbu, die, sections = read_def(path)
    half_width = round(0.016 * dbu)
    bands = read_bands(sections["BLOCKAGES"])
    failures = 0

    # Each band must run from die edge to die edge
    short = [band for band in bands if band[1] > die[1] or band[3] < die[3]]
    if not bands or short:
        print(f"band-check: bands: FAIL ({len(bands)} M7 bands, {len(short)} of them short of a die edge)")
        failures += 1
    else:
        print(f"band-check: bands: pass ({len(bands)} M7 bands from die edge to die edge)")

    # No signal metal may lie on M7 inside a band's columns
    shapes = m7_shapes(sections["NETS"], m7_vias(sections["VIAS"]), half_width)
    inside = []
    for net, x1, y1, x2, y2 in shapes:
        for left, bottom, right, top in bands:
            if x2 > left and x1 < right:
                inside.append(f"{net} at ({x1 / dbu:.3f}, {y1 / dbu:.3f})")
                break
    if not shapes:
        print("band-check: signal M7: FAIL (no M7 signal metal found, so the routing was not read)")
        failures += 1
    elif inside:
        print(f"band-check: signal M7: FAIL ({len(inside)} of {len(shapes)} M7 shapes in a band's columns, such as {'; '.join(inside[:4])})")
        failures += 1
    else:
        print(f"band-check: signal M7: pass ({len(shapes)} M7 shapes, none in a band's columns)")

    print("band-check: FAIL" if failures else "band-check: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
