#!/usr/bin/env python3
# Map CTRL.RESTORE_DIS onto the final's routed netlist

"""Find the cut nets of the restore-disable change in layout A0's netlist, build
the patch from spare cell kinds, and check the patched netlist against the
netlist synthesized from the changed RTL at every register and clock-gate enable
by random simulation. Writes the patch (JSON) for the ECO stage and a table."""

import argparse
import json
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

NUM_BANKS = 8
NUM_WAYS = 8
ENTRY_CODE_W = 59
ENTRY_STATE_LSB = 43
REPL_POISON_BIT = 11
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def log(message):
    print(f"eco-map: {message}", flush=True)


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


class Stimulus:
    """Random register states, biased where the change's terms would otherwise never rise."""

    def __init__(self, words, seed):
        self.words = words
        self.rng = np.random.default_rng(seed)
        self.state = {}

    def bits(self, probability):
        raw = self.rng.random((self.words, 64)) < probability
        return np.packbits(raw, axis=1, bitorder="little").view(np.uint64).reshape(self.words)

    def pack(self, flags):
        return np.packbits(flags.reshape(self.words, 64), axis=1, bitorder="little").view(np.uint64).reshape(self.words)

    def draw(self, names):
        samples = self.words * 64
        for name in names:
            self.state[name] = self.bits(0.5)
        # Registers of the register block: addresses mostly 0, so CTRL is picked
        for bit in range(12):
            self.state[f"u_regs.read_address[{bit}]"] = self.bits(0.12)
            self.state[f"u_regs.write_address[{bit}]"] = self.bits(0.12)
        for bank in range(NUM_BANKS):
            prefix = f"gen_bank[{bank}].u_bank."
            opcodes = self.rng.choice([1, 2, 3, 4, 8, 0, 5], size=samples, p=[.3, .3, .15, .1, .05, .05, .05])
            for bit in range(4):
                self.state[f"{prefix}decision_opcode[{bit}]"] = self.pack((opcodes >> bit) & 1 == 1)
            self.state[f"{prefix}stage2_free"] = self.bits(0.15)
            for way in range(NUM_WAYS):
                self.state[f"{prefix}corrected_uncorrectable[{way}]"] = self.bits(0.03)
            self.state[f"{prefix}repl_corrected_uncorrectable"] = self.bits(0.03)
            self.state[f"{prefix}repl_corrected_data[{REPL_POISON_BIT}]"] = self.bits(0.05)
            hot = self.rng.integers(0, 8, size=samples)
            for slot in range(4):
                self.state[f"{prefix}buffer_hit[{slot}]"] = self.pack(hot == slot)
            all_busy = self.rng.random(samples) < 0.4
            for slot in range(4):
                self.state[f"{prefix}u_buffer.busy[{slot}]"] = self.pack(all_busy | (self.rng.random(samples) < 0.5))
            for way in range(NUM_WAYS):
                free = self.rng.random(samples) < 0.12
                code = np.where(free, 0, self.rng.integers(1, 4, size=samples))
                base = way * ENTRY_CODE_W + ENTRY_STATE_LSB
                self.state[f"{prefix}corrected_codeword[{base}]"] = self.pack(code & 1 == 1)
                self.state[f"{prefix}corrected_codeword[{base + 1}]"] = self.pack(code & 2 == 2)
            self.state[f"{prefix}restore_dis_q"] = self.bits(0.5)
        self.state["u_core_regs.restore_dis"] = self.bits(0.5)


def load_simulator(path, cells, words):
    started = time.time()
    netlist = netsim.Netlist(path)
    simulator = netsim.Simulator(netlist, cells, words)
    log(f"{path}: {len(netlist.instances)} instances, {len(simulator.order)} ordered, "
        f"{len(simulator.unordered)} in loops, {time.time() - started:.0f} s")
    if simulator.unordered:
        raise SystemExit(f"eco-map: FAIL {path} has combinational cells that could not be ordered")
    return netlist, simulator


def registers(netlist):
    """Register name to (instance, cell) for every flip-flop."""
    found = {}
    for name, (cell, _) in netlist.instances.items():
        if cell.startswith(("SDF", "DFF")) and not name.startswith("spare_"):
            found[register_name(name)] = name
    return found


def apply_state(simulator, netlist, flops, state, extra=None, words=None):
    for base, instance in flops.items():
        cell, connections = netlist.instances[instance]
        value = state[base]
        if "QN" in connections:
            simulator.set(connections["QN"], ~value)
        if "Q" in connections:
            simulator.set(connections["Q"], value)
    for net, value in (extra or {}).items():
        simulator.set(net, value)


def next_state(simulator, netlist, instance, zeros):
    cell, connections = netlist.instances[instance]
    value = lambda pin: simulator.values.get(connections.get(pin), zeros)
    if cell.startswith("SDF"):
        enable = value("SE")
        return (enable & value("SI")) | (~enable & value("D"))
    return value("D")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="netlist of layout A0")
    parser.add_argument("target", help="netlist synthesized from the changed RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--words", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-patch", action="store_true", help="leave bank 0's cut out, which the check must reject")
    options = parser.parse_args()

    cells = netsim.read_liberty_functions(netsim.platform_liberty(options.platform))
    words = options.words
    start, start_sim = load_simulator(options.start, cells, words)
    target, target_sim = load_simulator(options.target, cells, words)
    start_flops = registers(start)
    target_flops = registers(target)
    zeros = np.zeros(words, dtype=np.uint64)

    # Draw one state for every register of either netlist
    stimulus = Stimulus(words, options.seed)
    stimulus.draw(sorted(set(start_flops) | set(target_flops)))
    state = stimulus.state
    inputs = {port: stimulus.bits(0.5) for port, kind in start.ports.items() if kind == "input"}
    for port in inputs:
        if port.startswith("scan_en"):
            inputs[port] = zeros.copy()
    macro_outputs = {}
    for name, (cell, connections) in start.instances.items():
        if cell.startswith("fakeram"):
            for pin in connections:
                if pin.startswith("rd_out"):
                    macro_outputs[(name, pin)] = stimulus.bits(0.5)

    def drive(simulator, netlist, flops):
        apply_state(simulator, netlist, flops, state)
        for port, value in inputs.items():
            simulator.set(port, value)
        for (name, pin), value in macro_outputs.items():
            if name in netlist.instances and pin in netlist.instances[name][1]:
                simulator.set(netlist.instances[name][1][pin], value)

    drive(start_sim, start, start_flops)
    start_sim.run()

    # Reference terms from the register states
    def reg(name):
        return state[name]

    def signature_index(simulator):
        index = {}
        for net, value in simulator.values.items():
            index.setdefault(value.tobytes(), []).append(net)
        return index

    index = signature_index(start_sim)

    def within(net, allowed):
        """Whether every register and port in the net's input cone matches the allowed names."""
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name, _ = start_sim.drivers.get(current, (None, None))
            if name is None:
                if not re.match(allowed, current):
                    return False
                continue
            cell, connections = start.instances[name]
            if start_sim.is_sequential(cell) or cell not in cells:
                if not re.match(allowed, register_name(name)):
                    return False
                continue
            stack.extend(n for p, n in connections.items() if cells[cell][p][0] == "input")
        return True

    def find(value, allowed=None):
        """Nets of A0 with these values, and with only the allowed registers in their input cones, where given.
        The cone check keeps out nets whose rare other terms the random states never raised."""
        nets = index.get(value.tobytes(), [])
        if allowed is None:
            return nets
        return [net for net in nets if within(net, allowed)]

    patch = Patch()
    table = []
    drivers, loads = start_sim.drivers, start_sim.loads

    def driver_of(net):
        return drivers.get(net, (None, None))

    def quietest(nets):
        return sorted(nets, key=lambda net: (len(loads.get(net, [])), net))[0]

    # Central register: D = ~rst & (load ? write_data[3] : restore_dis)
    rst = ~reg("u_core_reset_sync.stage[1]")
    axi_rst = ~reg("u_axi_reset_sync.stage[1]")
    word_zero = ONES
    for bit in range(2, 12):
        word_zero = word_zero & ~reg(f"u_regs.write_address[{bit}]")
    write_fire = (reg("u_regs.write_toggle") ^ reg("u_core_regs.toggle_seen")) & ~axi_rst
    load = write_fire & word_zero & reg("u_regs.write_strobe[0]")
    found = {"load": find(load, r"^(u_regs\.(write_toggle|write_address\[\d+\]|write_strobe\[0\])|u_core_regs\.toggle_seen"
                                r"|u_axi_reset_sync\.stage\[1\])$"),
             "rst": find(rst, r"^u_core_reset_sync\.stage\[1\]$"),
             "write_data[3]": find(reg("u_regs.write_data[3]"), r"^u_regs\.write_data\[3\]$")}
    for key, nets in found.items():
        if not nets:
            raise SystemExit(f"eco-map: FAIL no net of A0 carries {key}")
    def latest(nets):
        """The copy at the end of the longest chain of buffers, where the start's hold cells end."""
        def depth(net):
            count = 0
            while True:
                name, _ = driver_of(net)
                if name is None:
                    return count
                cell, connections = start.instances[name]
                if not cell.startswith(("BUF", "HB")) or connections.get("A") not in nets:
                    return count
                count += 1
                net = connections["A"]
        return sorted(nets, key=lambda net: (-depth(net), len(loads.get(net, [])), net))[0]

    # The crossing from the AXI clock holds its hold cells, so the new register takes the latest copies
    load_net = latest(found["load"])
    rst_net = quietest(found["rst"])
    data_net = latest(found["write_data[3]"])
    patch.flop("central", "u_core_regs.restore_dis", "@central_next", [load_net, data_net])
    patch.cell("NOR2", {"A": load_net, "B": "@central_qn"}, "@central_keep", [load_net], "register block: keep")
    patch.cell("AOI21", {"A1": load_net, "A2": data_net, "B": "@central_keep"}, "@central_select_low", [load_net],
               "register block: load or keep, inverted")
    patch.cell("NOR2", {"A": rst_net, "B": "@central_select_low"}, "@central_next", [rst_net], "register block: reset")
    patch.cell("INV", {"A": "@central_qn"}, "@restore_dis", ["@central"], "register block: bit to the banks")
    table.append(["register block", "u_core_regs.restore_dis", f"load {load_net}, reset {rst_net}, data {data_net}",
                  "flop, NOR2 x2, AOI21, INV"])

    # Read-back: CTRL bit 3 into axi_rdata[3], selected by read_address[11:2] == 0
    def address_zero(high, low):
        term = ONES
        for bit in range(low, high + 1):
            term = term & ~reg(f"u_regs.read_address[{bit}]")
        return term

    select_cells = []
    select_low = None
    read_address = r"^u_regs\.read_address\[\d+\]$"
    if find(~address_zero(11, 2), read_address):
        select_low = quietest(find(~address_zero(11, 2), read_address))
    else:
        for split in range(3, 11):
            upper, lower = find(address_zero(11, split), read_address), find(address_zero(split - 1, 2), read_address)
            if upper and lower:
                select_cells.append(("NAND2", {"A": quietest(upper), "B": quietest(lower)}))
                break
            upper_only = upper and split - 1 == 2 and find(~reg("u_regs.read_address[2]"), read_address)
            if upper_only:
                select_cells.append(("NAND2", {"A": quietest(upper), "B": quietest(find(~reg("u_regs.read_address[2]"), read_address))}))
                break
            if upper and split - 1 == 3 and find(reg("u_regs.read_address[2]"), read_address) and find(reg("u_regs.read_address[3]"), read_address):
                select_cells.append(("NOR2", {"A": quietest(find(reg("u_regs.read_address[2]"), read_address)),
                                              "B": quietest(find(reg("u_regs.read_address[3]"), read_address))}))
                select_cells.append(("NAND2", {"A": quietest(upper), "B": "@readback_address_low"}))
                break
    if select_low is None and not select_cells:
        raise SystemExit("eco-map: FAIL no net of A0 decodes the CTRL read address")
    rdata = start_flops["u_regs.axi_rdata[3]"]
    cone = []
    frontier = [start.instances[rdata][1]["D"]]
    seen = set()
    while frontier and len(cone) < 40:
        net = frontier.pop(0)
        if net in seen:
            continue
        seen.add(net)
        name, _ = driver_of(net)
        if name is None:
            continue
        cell, connections = start.instances[name]
        if start_sim.is_sequential(cell):
            continue
        cone.append(net)
        for pin, (direction, _) in cells[cell].items():
            if direction == "input" and pin in connections:
                frontier.append(connections[pin])

    # Banks: the room term, a set not full or a free slot, loses a buffer hit while the bit is set
    for bank in range(NUM_BANKS):
        prefix = f"gen_bank[{bank}].u_bank."
        buffered = zeros.copy()
        for slot in range(4):
            buffered = buffered | reg(f"{prefix}buffer_hit[{slot}]")
        all_busy = ONES
        for slot in range(4):
            all_busy = all_busy & reg(f"{prefix}u_buffer.busy[{slot}]")
        set_full = ONES
        for way in range(NUM_WAYS):
            base = way * ENTRY_CODE_W + ENTRY_STATE_LSB
            set_full = set_full & (reg(f"{prefix}corrected_codeword[{base}]") | reg(f"{prefix}corrected_codeword[{base + 1}]"))
        room = ~set_full | ~all_busy

        # A buffer hit then meets a full set with every slot busy, the row that goes to home with
        # no-allocate and changes nothing, which gates restore and no_allocate alike. The term comes
        # early from registers, so the gates land where the layout has slack, unlike the route bit at
        # the end of the decision's longest paths.
        bank_net = f"@bank{bank}"
        buffered_low = find(~buffered, rf"^{re.escape(prefix)}buffer_hit\[\d\]$")
        if not buffered_low:
            raise SystemExit(f"eco-map: FAIL bank {bank}: no net carries the inverted buffer hit")
        kind_of = {}
        room_registers = rf"^{re.escape(prefix)}(u_buffer\.busy\[\d\]|corrected_codeword\[\d+\])$"
        for net in find(~room, room_registers):
            kind_of[net] = ("raise", "no_room")
        for net in find(room, room_registers):
            kind_of[net] = ("lower", "room")
        roots = []
        for net in sorted(kind_of):
            driver, _ = driver_of(net)
            if driver is None:
                continue
            cell, connections = start.instances[driver]
            if start_sim.is_sequential(cell):
                continue
            fanin = [connections[p] for p, (d, _) in cells[cell].items() if d == "input" and p in connections]
            if not any(n in kind_of for n in fanin):
                roots.append(net)
        if not roots:
            raise SystemExit(f"eco-map: FAIL bank {bank}: no net of A0 carries the set-full or free-slot terms")
        patch.flop(f"bank{bank}", f"{prefix}restore_dis_q", "@restore_dis", roots)
        patch.cell("NOR2", {"A": quietest(buffered_low), "B": f"{bank_net}_qn"}, f"{bank_net}_hit_dis", roots,
                   f"bank {bank}: buffer hit while restores are disabled")
        for index_root, root in enumerate(roots):
            direction, term = kind_of[root]
            gated = f"{bank_net}_{term}"
            if direction == "raise":
                patch.cell("NOR2", {"A": root, "B": f"{bank_net}_hit_dis"}, f"{gated}_low", [root],
                           f"bank {bank}: {term} or buffer hit, inverted")
                patch.cell("INV", {"A": f"{gated}_low"}, gated, [root], f"bank {bank}: {term} or buffer hit")
            else:
                patch.cell("INV", {"A": root}, f"{gated}_old_low", [root], f"bank {bank}: {term}, inverted")
                patch.cell("NOR2", {"A": f"{gated}_old_low", "B": f"{bank_net}_hit_dis"}, gated, [root],
                           f"bank {bank}: {term} without buffer hit")
            for load_name, load_pin in loads.get(root, []):
                patch.move(load_name, load_pin, gated, f"bank {bank}: {term}")
        # Other cut points that were judged: the restore roots, and route bit 0 where the queue takes it
        opcode = [reg(f"{prefix}decision_opcode[{bit}]") for bit in range(4)]
        is_read = zeros.copy()
        for value in (1, 2):
            term = ONES
            for bit in range(4):
                term = term & (opcode[bit] if (value >> bit) & 1 else ~opcode[bit])
            is_read = is_read | term
        poisoned = reg(f"{prefix}repl_corrected_data[{REPL_POISON_BIT}]") | reg(f"{prefix}repl_corrected_uncorrectable")
        for way in range(NUM_WAYS):
            poisoned = poisoned | reg(f"{prefix}corrected_uncorrectable[{way}]")
        restore = ~reg(f"{prefix}stage2_free") & is_read & ~poisoned & buffered & room
        restore_nets = set(find(restore)) | set(find(~restore))
        restore_roots = []
        for net in sorted(restore_nets):
            cell, connections = start.instances[driver_of(net)[0]]
            if not any(connections[p] in restore_nets for p, (d, _) in cells[cell].items() if d == "input" and p in connections):
                restore_roots.append(net)
        route_net = start.instances[start_flops[f"{prefix}u_output_queue.info[{3 * 8}]"]][1]["D"]
        while True:
            cell, connections = start.instances[driver_of(route_net)[0]]
            if not cell.startswith(("INV", "BUF", "HB")):
                break
            route_net = connections["A"]
            if len(loads.get(route_net, [])) > 1:
                break
        patch.banks.append({"bank": bank, "roots": {root: kind_of[root][1] for root in roots},
                            "restore_roots": restore_roots, "route_bit": route_net})
        table.append([f"bank {bank}", "restore_dis_q; restore, no_allocate",
                      ", ".join(f"{kind_of[root][1]} {root} ({start.instances[driver_of(root)[0]][0].split('_ASAP7')[0]}, "
                                f"{len(loads.get(root, []))} loads)" for root in roots),
                      "flop, " + ", ".join(sorted(cell["kind"] for cell in patch.cells
                                                  if cell["output"].startswith(bank_net + "_")))])

    # The spare flops take the names of the registers that they hold, by which equivalence pairs them
    for flop in patch.flops:
        if flop["register"] not in target_flops:
            raise SystemExit(f"eco-map: FAIL no register {flop['register']} in the changed RTL's netlist")
        flop["instance"] = target_flops[flop["register"]]

    # Target next states
    drive(target_sim, target, target_flops)
    target_sim.run()
    expected = {base: next_state(target_sim, target, instance, zeros) for base, instance in target_flops.items()}
    enables = {name: target_sim.values.get(connections.get("ENA"), zeros)
               for name, (cell, connections) in target.instances.items() if cell.startswith("ICG")}

    # Read-back cut: the first net of the read data's cone whose OR with the CTRL term is right
    chosen = None
    for net in cone:
        trial = patch.copy()
        name, _ = driver_of(net)
        cell, connections = start.instances[name]
        low = connections["A"] if cell.startswith("INV") else None
        if low is None:
            trial.cell("INV", {"A": net}, "@readback_old_low", [net], "read-back: data, inverted")
            low = "@readback_old_low"
        if select_low is None:
            for index_cell, (kind, inputs) in enumerate(select_cells):
                output = "@readback_select_low" if index_cell == len(select_cells) - 1 else "@readback_address_low"
                trial.cell(kind, inputs, output, [net], "read-back: CTRL selected" + (", inverted" if output.endswith("select_low") else ""))
        trial.cell("OAI21", {"A1": select_low or "@readback_select_low", "A2": "@central_qn", "B": low}, "@readback", [net],
                   "read-back: CTRL bit 3")
        for load_name, load_pin in loads.get(net, []):
            trial.move(load_name, load_pin, "@readback", "read-back: CTRL bit 3")
        if not compare(trial, start, cells, words, zeros, drive_patched(drive, state), start_flops, expected, enables,
                       only={"u_regs.axi_rdata[3]"}):
            chosen = trial
            table.append(["register block", "CTRL read-back", f"{net} of u_regs.axi_rdata[3]",
                          ", ".join(sorted(cell["kind"] for cell in trial.cells if cell["role"].startswith("read-back")))])
            break
    if chosen is None:
        raise SystemExit("eco-map: FAIL no net of the read data's cone takes the CTRL bit")
    patch = chosen

    if options.break_patch:
        patch.moves = [move for move in patch.moves if not move["role"].startswith("bank 0: ")]
        log("bad case: bank 0's cut is left out")

    failures = compare(patch, start, cells, words, zeros, drive_patched(drive, state), start_flops, expected, enables)
    patch.write(options.patch, table)
    with open(options.table, "w") as handle:
        handle.write("# Generated by scripts/eco_map.py: cut nets of A0 for the restore-disable change\n")
        handle.write("# unit | registers | cut nets | logic\n")
        for row in table:
            handle.write(" | ".join(row) + "\n")
        kinds = {}
        for cell in patch.cells:
            kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
        handle.write("gates: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
                     + f"; flops: {len(patch.flops)}; pins moved: {len(patch.moves)}\n")
    log(f"patch: {len(patch.cells)} gates, {len(patch.flops)} flops, {len(patch.moves)} pins moved, into {options.patch}")
    if failures:
        for line in failures[:20]:
            log(f"mismatch {line}")
        log(f"FAIL {len(failures)} registers or clock-gate enables differ from the changed RTL's netlist")
        raise SystemExit(1)
    log(f"PASS {len(expected)} registers and {len(enables)} clock-gate enables match the changed RTL's netlist "
        f"over {words * 64} patterns")


class Patch:
    """Spare flops, spare gates and moved pins, with new nets written as @name."""

    def __init__(self):
        self.flops = []
        self.cells = []
        self.moves = []
        self.banks = []

    def copy(self):
        other = Patch()
        other.flops = [dict(item) for item in self.flops]
        other.cells = [dict(item) for item in self.cells]
        other.moves = [dict(item) for item in self.moves]
        other.banks = [dict(item) for item in self.banks]
        return other

    def flop(self, role, register, data, near):
        self.flops.append({"role": role, "register": register, "D": data, "QN": f"@{role}_qn", "near": near})

    def cell(self, kind, inputs, output, near, role):
        self.cells.append({"name": f"eco_{len(self.cells):02d}", "kind": kind, "inputs": inputs, "output": output,
                           "near": near, "role": role})

    def move(self, instance, pin, net, role):
        self.moves.append({"instance": instance, "pin": pin, "net": net, "role": role})

    def write(self, path, table):
        content = {"generator": "scripts/eco_map.py", "flops": self.flops, "cells": self.cells,
                   "moves": self.moves, "banks": self.banks, "table": table}
        with open(path, "w") as handle:
            json.dump(content, handle, indent=1)
        # The same as a Tcl dictionary for the layout stage
        with open(os.path.splitext(path)[0] + ".tcl", "w") as handle:
            handle.write("# Generated by scripts/eco_map.py: the restore-disable patch for the layout stage\n")
            handle.write("set patch " + tcl_value({key: content[key] for key in ("flops", "cells", "moves", "banks")}) + "\n")


def tcl_value(value):
    """Write a dictionary, list or string as a Tcl value."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if text and re.fullmatch(r"[A-Za-z0-9_@.:\-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit(f"eco-map: FAIL a name with braces cannot go into the Tcl patch: {text}")
    return "{" + text + "}"


def drive_patched(drive, state):
    def run(simulator, netlist, flops, patch):
        drive(simulator, netlist, flops)
        for flop in patch.flops:
            simulator.set(net_name(flop["QN"]), ~state[flop["register"]])
    return run


def net_name(net):
    return "eco_" + net[1:] if net.startswith("@") else net


GATES = {"NAND2": "NAND2x2_ASAP7_75t_L", "NOR2": "NOR2x2_ASAP7_75t_L", "AOI21": "AOI21x1_ASAP7_75t_L",
         "OAI21": "OAI21x1_ASAP7_75t_L", "INV": "INVx2_ASAP7_75t_L", "BUF": "BUFx4_ASAP7_75t_L",
         "XOR2": "XOR2x2_ASAP7_75t_L"}
GATE_OUTPUT = {"NAND2": "Y", "NOR2": "Y", "AOI21": "Y", "OAI21": "Y", "INV": "Y", "BUF": "Y", "XOR2": "Y"}


def compare(patch, start, cells, words, zeros, drive, start_flops, expected, enables, only=None):
    """Simulate A0 with the patch and list the registers whose next state differs from the target's."""
    netlist = netsim.Netlist.__new__(netsim.Netlist)
    netlist.ports = start.ports
    netlist.instances = {name: (cell, dict(connections)) for name, (cell, connections) in start.instances.items()}
    for move in patch.moves:
        netlist.instances[move["instance"]][1][move["pin"]] = net_name(move["net"])
    for cell in patch.cells:
        pins = {pin: net_name(net) for pin, net in cell["inputs"].items()}
        pins[GATE_OUTPUT[cell["kind"]]] = net_name(cell["output"])
        netlist.instances[cell["name"]] = (GATES[cell["kind"]], pins)
    for flop in patch.flops:
        netlist.instances[f"eco_flop_{flop['role']}"] = ("DFFHQNx1_ASAP7_75t_L",
                                                          {"D": net_name(flop["D"]), "QN": net_name(flop["QN"])})
    simulator = netsim.Simulator(netlist, cells, words)
    if simulator.unordered:
        return [f"the patch makes a combinational loop through {simulator.unordered[:5]}"]
    drive(simulator, netlist, start_flops, patch)
    simulator.run()
    failures = []
    by_register = {flop["register"]: flop for flop in patch.flops}
    for base, value in expected.items():
        if only and base not in only:
            continue
        if base in start_flops:
            got = next_state(simulator, netlist, start_flops[base], zeros)
        elif base in by_register:
            got = simulator.values.get(net_name(by_register[base]["D"]), zeros)
        else:
            failures.append(f"{base}: no register of this name in the patched netlist")
            continue
        if not np.array_equal(got, value):
            failures.append(f"{base}: differs in {int(np.unpackbits((got ^ value).view(np.uint8)).sum())} patterns")
    if only is None:
        for name, value in enables.items():
            connections = netlist.instances.get(name, (None, {}))[1]
            if not np.array_equal(simulator.values.get(connections.get("ENA"), zeros), value):
                failures.append(f"clock gate {name}: enable differs")
    return failures


if __name__ == "__main__":
    main()
