#!/usr/bin/env python3
# Gardiner-RSF spare cell spread

import argparse
import re
import sys

import numpy

KINDS = ["flop", "nand", "nor", "aoi", "oai", "inv", "buf", "xor", "tiehi", "tielo"]
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+?)\d*$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"spares: FAIL ({message})")
    sys.exit(1)


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_components(path):
    units = None
    components = []
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    entry = " ".join(text)
                    text = []
                    found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                    if not found:
                        fail(f"unplaced or unread component: {entry[:80]}")
                    name, master, _, x, y, orient = found.groups()
                    components.append((name, master, int(x), int(y), orient))
    if units is None:
        fail(f"no DEF units in {path}")
    if not components:
        fail(f"no components in {path}")
    return units, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--channel-reach", type=float, required=True)
    parser.add_argument("--channel-limit", type=float, default=10.0)
    parser.add_argument("--mouth-side", type=float, default=1.0)
    parser.add_argument("--mouth-depth", type=float, default=4.0)
    parser.add_argument("--halo", nargs=2, type=float, default=[0.54, 1.08], metavar=("X", "Y"))
    parser.add_argument("--drop", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--used", help="file whose lines begin with the names of spares already taken")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    used = set()
    if arguments.used:
        with open(arguments.used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    # Read the cell sizes and the placed components
    print(f"spares: reading {arguments.def_file}")
    sizes, classes = read_lefs(arguments.lef)
    units, components = read_components(arguments.def_file)

    srams = []
    spares = {kind: [] for kind in KINDS}
    spare_boxes = []
    spare_area = {kind: 0.0 for kind in KINDS}
    clusters = set()
    logic = []
    logic_area = 0.0
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        x0 = x / units
        y0 = y / units
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x0 + width / 2, y0 + height / 2)
        if classes.get(master) == "BLOCK":
            srams.append((x0, y0, x0 + width, y0 + height))
            continue
        if PHYSICAL.match(master):
            continue
        found = SPARE_NAME.match(name)
        if found:
            if name in used:
                continue
            if arguments.drop:
                x1, y1, x2, y2 = arguments.drop
                if x1 <= centre[0] <= x2 and y1 <= centre[1] <= y2:
                    continue
            kind = found.group(2)
            if kind not in spares:
                fail(f"spare {name} is of no kind of the mix")
            spares[kind].append(centre)
            spare_boxes.append((x0, y0, x0 + width, y0 + height))
            spare_area[kind] += width * height
            clusters.add(int(found.group(1)))
            continue
        logic.append((name, centre))
        logic_area += width * height
    if not srams:
        fail("no SRAMs in the layout")
    if not logic:
        fail("no logic cells in the layout")
    missing = [kind for kind in KINDS if not spares[kind]]
    if missing:
        fail(f"no spare of kind {', '.join(missing)}")

    # Find the channels: gaps narrower than the limit between two SRAMs of one tier
    channels = []
    for a in srams:
        for b in srams:
            gap = b[0] - a[2]
            if 0.01 < gap < arguments.channel_limit and a[1] < b[3] and b[1] < a[3]:
                channels.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
    # Join the channels of SRAMs stacked two high, whose keep-outs meet between them
    channels = sorted(set(channels))
    joined = []
    for channel in sorted(channels, key=lambda box: (box[0], box[2], box[1])):
        last = joined[-1] if joined else None
        if last and abs(last[0] - channel[0]) < 1e-3 and abs(last[2] - channel[2]) < 1e-3 and channel[1] - last[3] < 2.5:
            joined[-1] = (last[0], last[1], last[2], max(last[3], channel[3]))
        else:
            joined.append(channel)
    channels = joined
    print(f"spares: {len(srams)} SRAMs, {len(channels)} channels, {len(logic)} logic cells, {len(used)} spares taken")
    for channel in channels:
        print("spares: channel %.2f %.2f %.2f %.2f" % channel)

    # Check that no spare cell reaches into a channel or its mouth, both measured from the SRAMs' keep-outs
    inside = 0
    for box in spare_boxes:
        for x1, y1, x2, y2 in channels:
            low_x = x1 + arguments.halo[0] - arguments.mouth_side
            high_x = x2 - arguments.halo[0] + arguments.mouth_side
            low_y = y1 - arguments.halo[1] - arguments.mouth_depth
            high_y = y2 + arguments.halo[1] + arguments.mouth_depth
            if box[0] < high_x - 1e-6 and box[2] > low_x + 1e-6 and box[1] < high_y - 1e-6 and box[3] > low_y + 1e-6:
                inside += 1
                break
    print(f"spares: {inside} spare cells in the SRAM channels or their mouths")

    # Measure each logic cell's distance to the nearest spare of each kind
    points = numpy.array([centre for _, centre in logic])
    in_channel = numpy.zeros(len(logic), dtype=bool)
    for x1, y1, x2, y2 in channels:
        in_channel |= (points[:, 0] >= x1) & (points[:, 0] <= x2) & (points[:, 1] >= y1) & (points[:, 1] <= y2)
    worst = numpy.zeros(len(logic))
    worst_kind = numpy.full(len(logic), "", dtype=object)
    for kind in KINDS:
        targets = numpy.array(spares[kind])
        nearest = numpy.empty(len(logic))
        for start in range(0, len(logic), 4096):
            chunk = points[start:start + 4096]
            distance = numpy.abs(chunk[:, None, 0] - targets[None, :, 0]) + numpy.abs(chunk[:, None, 1] - targets[None, :, 1])
            nearest[start:start + 4096] = distance.min(axis=1)
        farther = nearest > worst
        worst[farther] = nearest[farther]
        worst_kind[farther] = kind

    # Judge the two classes of cells against their reach
    total_area = logic_area + sum(spare_area.values())
    print(f"spares: {len(clusters)} clusters, {sum(len(spares[kind]) for kind in KINDS)} cells, "
          f"{sum(spare_area.values()):.1f} um2, {100 * sum(spare_area.values()) / total_area:.2f}% of the standard-cell area")
    for kind in KINDS:
        print(f"spares: kind {kind}: {len(spares[kind])} cells, {spare_area[kind]:.1f} um2")
    failures = []
    lines = []
    for label, mask, reach in (("outside the channels", ~in_channel, arguments.reach),
                               ("in the channels", in_channel, arguments.channel_reach)):
        count = int(mask.sum())
        if not count:
            failures.append(f"no logic cells {label}")
            continue
        index = numpy.flatnonzero(mask)
        far = index[worst[index] > reach]
        top = index[numpy.argmax(worst[index])]
        line = (f"{count} cells {label}: farthest {worst[top]:.1f} um to a {worst_kind[top]} spare "
                f"({logic[top][0]} at {logic[top][1][0]:.1f}, {logic[top][1][1]:.1f}), "
                f"mean of the worst kind {worst[index].mean():.1f} um, {len(far)} over the reach of {reach:g} um")
        print(f"spares: {line}")
        lines.append(line)
        if len(far):
            failures.append(f"{len(far)} cells {label} farther than {reach:g} um from a spare of some kind")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            for line in lines:
                handle.write(line + "\n")
            for i in numpy.argsort(-worst)[:50]:
                name, centre = logic[i]
                place = "channel" if in_channel[i] else "outside"
                handle.write(f"{name} {centre[0]:.2f} {centre[1]:.2f} {place} {worst_kind[i]} {worst[i]:.2f}\n")
    if inside:
        failures.append(f"{inside} spare cells in the SRAM channels or their mouths")
    if failures:
        fail("; ".join(failures))
    print("spares: PASS")


if __name__ == "__main__":
    main()
