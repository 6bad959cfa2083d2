# Gate-level netlist reader and bit-parallel simulator

import gzip
import glob
import os
import re

import numpy as np


def read_liberty_functions(paths):
    """Map each cell to its pins, outputs and output functions."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_body = body[pin_start:pin_start + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(text):
    """Turn a Liberty function into a Python expression over a pin dictionary."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


def platform_liberty(platform_dir, corner="TT"):
    """Liberty files of every Vt flavor of the platform at one corner."""
    paths = sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", f"*_{corner}_nldm_*.lib*")))
    return [path for path in paths if "FAKE" not in path and "SRAM" not in path]


class Netlist:
    """A flat structural netlist: instances with pin-to-net maps."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index("module"):]
        header_end = body.index(");")
        self.ports = {}
        for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                if width:
                    high, low = (int(x) for x in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.instances = {}
        pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
        for cell, name, pins in pattern.findall(body[header_end:]):
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", pins):
                if net:
                    connections[pin] = net.lstrip("\\")
            self.instances[name.lstrip("\\").strip()] = (cell, connections)

    def drivers_and_loads(self, cells):
        """Index each net's driving pin and its loads."""
        drivers = {}
        loads = {}
        for name, (cell, connections) in self.instances.items():
            pins = cells.get(cell, {})
            for pin, net in connections.items():
                direction = pins.get(pin, ("", None))[0]
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        return drivers, loads


class Simulator:
    """Evaluate the combinational cells between sources, WORDS x 64 patterns at a time."""

    def __init__(self, netlist, cells, words):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.values = {}
        self.compiled = {}
        self.order = []
        self.sources = []
        self.drivers, self.loads = netlist.drivers_and_loads(cells)
        self._levelize()

    def is_sequential(self, cell):
        return cell.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "fakeram"))

    def _levelize(self):
        waiting = {}
        ready = []
        for name, (cell, connections) in self.netlist.instances.items():
            pins = self.cells.get(cell)
            if pins is None or self.is_sequential(cell):
                self.sources.append(name)
                continue
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output" and pin in connections]
            if not outputs:
                continue
            inputs = [connections[pin] for pin, (direction, _) in pins.items()
                      if direction == "input" and pin in connections]
            count = sum(1 for net in inputs if net in self.drivers and not self._source_net(net))
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell, connections = self.netlist.instances[name]
            for pin, (direction, _) in self.cells[cell].items():
                if direction != "output" or pin not in connections:
                    continue
                for load, _ in self.loads.get(connections[pin], []):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        self.order = order
        self.unordered = [name for name, count in waiting.items() if count > 0]

    def _source_net(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return True
        cell = self.netlist.instances[driver[0]][0]
        return self.is_sequential(cell) or cell not in self.cells

    def set(self, net, value):
        self.values[net] = value

    def run(self, order=None):
        zeros = np.zeros(self.words, dtype=np.uint64)
        for name in order if order is not None else self.order:
            cell, connections = self.netlist.instances[name]
            pins = self.cells[cell]
            inputs = {pin: self.values.get(connections.get(pin), zeros) for pin, (direction, _) in pins.items()
                      if direction == "input"}
            for pin, (direction, function) in pins.items():
                if direction != "output" or pin not in connections:
                    continue
                if function is None:
                    continue
                key = (cell, pin)
                if function.strip() in ("0", "1"):
                    result = zeros if function.strip() == "0" else ~zeros
                else:
                    if key not in self.compiled:
                        self.compiled[key] = compile_function(function)
                    result = eval(self.compiled[key], {}, {"v": inputs})
                self.values[connections[pin]] = result

    def fanin_order(self, nets):
        """Combinational cells in the fan-in cones of the given nets, in evaluation order."""
        needed = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if driver is None or driver[0] in needed:
                continue
            cell, connections = self.netlist.instances[driver[0]]
            if self.is_sequential(cell) or cell not in self.cells:
                continue
            needed.add(driver[0])
            for pin, (direction, _) in self.cells[cell].items():
                if direction == "input" and pin in connections:
                    stack.append(connections[pin])
        return [name for name in self.order if name in needed]
