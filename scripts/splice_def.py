#!/usr/bin/env python3
# Splice the routed changed nets into the patched DEF

import argparse
import re
import sys


def net_entries(text):
    """Entries of the NETS section by net name, with the section's bounds."""
    start = re.search(r"^NETS (\d+) ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise SystemExit("splice: FAIL no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry.strip("\n")
        order.append(name)
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.patched) as handle:
        patched = handle.read()
    with open(options.routed) as handle:
        routed = handle.read()
    with open(options.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    start, end, entries, order = net_entries(patched)
    _, _, routed_entries, _ = net_entries(routed)
    missing = [name for name in changed if name not in routed_entries or name not in entries]
    if missing:
        print(f"splice: FAIL {len(missing)} changed nets are not regular nets of both DEFs: {missing[:5]}")
        sys.exit(1)
    unrouted = [name for name in changed if "ROUTED" not in routed_entries[name] and len(routed_entries[name].split("(")) > 2]
    for name in changed:
        entries[name] = routed_entries[name]
    body = "\n".join(entries[name] for name in order)
    text = patched[:start.start()] + f"NETS {len(order)} ;\n" + body + "\n" + patched[end.start():]
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"splice: {len(changed)} changed nets spliced from {options.routed} into {options.output}, "
          f"{len(order) - len(changed)} nets as they were")
    if unrouted:
        print(f"splice: FAIL {len(unrouted)} changed nets with pins have no wiring: {unrouted[:5]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
