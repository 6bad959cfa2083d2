#!/usr/bin/env python3
# Gardiner-RSF wiring of a metal-only change against its start

import argparse
import re
import sys


def sections(path):
    """Entries of the NETS section by name, and the SPECIALNETS section as text."""
    with open(path) as handle:
        text = handle.read()
    nets = re.search(r"^NETS \d+ ;\s*$(.*?)^END NETS\s*$", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;\s*$(.*?)^END SPECIALNETS\s*$", text, re.M | re.S)
    if not nets or not special:
        print(f"held-wiring: FAIL ({path} has no NETS or SPECIALNETS section)")
        sys.exit(1)
    entries = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", nets.group(1), re.M | re.S):
        entries[entry.split()[1]] = " ".join(entry.split())
    return entries, " ".join(special.group(1).split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("layout")
    parser.add_argument("changed", help="nets that the change may rewire, one a line")
    parser.add_argument("--renamed", help="instances that the change renamed: old and new name a line")
    options = parser.parse_args()

    with open(options.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    print(f"held-wiring: reading {options.start} and {options.layout}")
    start, start_special = sections(options.start)
    layout, layout_special = sections(options.layout)

    # Take the start's pins of renamed instances by their new names
    renames = []
    if options.renamed:
        with open(options.renamed) as handle:
            renames = [line.split() for line in handle if line.strip()]
    for old, new in renames:
        for name, entry in start.items():
            if f"( {old} " in entry:
                start[name] = entry.replace(f"( {old} ", f"( {new} ")
    if renames:
        print(f"held-wiring: {len(renames)} instances renamed")

    # Compare every net that the change keeps
    moved = [name for name in start if name not in changed and layout.get(name) != start[name]]
    removed = [name for name in start if name not in layout]
    added = sorted(set(layout) - set(start))
    undeclared = [name for name in added if name not in changed]
    clocks = [name for name in start if " + USE CLOCK" in start[name]]
    moved_clocks = [name for name in clocks if name in moved or name in changed]
    rewired = [name for name in changed if name in start and layout.get(name) != start[name]]
    print(f"held-wiring: {len(start)} nets in the start, {len(changed)} changed ({len(rewired)} of the start's, "
          f"{len(added)} new), {len(clocks)} clock nets")
    failures = []
    if moved:
        failures.append(f"{len(moved)} held nets have other wiring, such as {moved[:3]}")
    if removed:
        failures.append(f"{len(removed)} nets of the start are gone, such as {removed[:3]}")
    if undeclared:
        failures.append(f"{len(undeclared)} new nets are not in the change's list, such as {undeclared[:3]}")
    if moved_clocks:
        failures.append(f"{len(moved_clocks)} clock nets changed, such as {moved_clocks[:3]}")
    if layout_special != start_special:
        failures.append("the special wiring differs")
    if failures:
        for failure in failures:
            print(f"held-wiring: FAIL ({failure})")
        sys.exit(1)
    print(f"held-wiring: PASS (every net outside the change, the {len(clocks)} clock nets among them, and the "
          f"power grid keep the start's wiring)")


if __name__ == "__main__":
    main()
