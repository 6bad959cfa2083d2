#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into a plain wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py NETLIST.v PORT OUT.v")
    source, port, target = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of {source}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")
    open(target, "w").write(text)
    print(f"drop_port: {port} is a wire in {target}")


if __name__ == "__main__":
    main()
