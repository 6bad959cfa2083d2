#!/usr/bin/env python3
# Power of a sign-off run by cell group

import csv
import json
import re
import sys
from pathlib import Path

GROUPS = [
    ("sram", "SRAMs, Liberty"),
    ("sram_added", "SRAMs, the specification's figure added by sign-off"),
    ("clock_buffers", "clock tree buffers"),
    ("other_buffers", "other buffers and inverters"),
    ("clock_gates", "clock gates"),
    ("registers", "registers"),
    ("logic", "other logic"),
]
CLOCK_BUFFER_NAMES = re.compile(r"^(clkbuf|clkload|sram_clock|aclk_delay)")


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "sram"
    if re.match(r"(BUF|INV|HB|CKINV)", cell):
        return "clock_buffers" if CLOCK_BUFFER_NAMES.match(instance) else "other_buffers"
    if cell.startswith("ICG"):
        return "clock_gates"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return None
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py SIGNOFF_OUTPUT_FOLDER")
    folder = Path(sys.argv[1])
    try:
        figures = json.loads((folder / "report.json").read_text())["figures"]
        figures["power_mw"], figures["macro_power_mw"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"power_groups: no power figures in {folder / 'report.json'}: {error}")
    totals = {key: 0.0 for key, _ in GROUPS}
    sram_clock_pin = 0.0
    cell_leakage = 0.0
    srams = 0

    # Sum each instance into its group
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"power_groups: {table} is missing")
    with open(table, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(rows, start=2):
            try:
                instance = row["instance"]
                cell = row["cell"]
                internal = float(row["internal_w"]) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
                total = float(row["total_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                sys.exit(f"power_groups: line {number} of instances.tsv cannot be read")
            group = group_of(instance, cell)
            if group is None:
                continue
            totals[group] += total
            if group == "sram":
                srams += 1
                sram_clock_pin += internal
            else:
                cell_leakage += leakage
    if srams == 0:
        sys.exit("power_groups: no SRAM in instances.tsv")

    # Take the added SRAM power from the run's own figures
    totals["sram_added"] = figures["macro_power_mw"] - totals["sram"]

    print(f"power_groups: {folder}, power_mw {figures['power_mw']:.1f}")
    for key, label in GROUPS:
        print(f"{totals[key]:8.2f} mW  {label}")
    print(f"{sram_clock_pin:8.2f} mW  of the SRAMs' Liberty power, internal (clock pin)")
    print(f"{cell_leakage:8.2f} mW  standard-cell leakage, within the groups above")
    print(f"{sum(totals.values()):8.2f} mW  sum of the groups")


if __name__ == "__main__":
    main()
