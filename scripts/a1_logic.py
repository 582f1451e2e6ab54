#!/usr/bin/env python3
# A1 logic ECO plan

import argparse
import gzip
import heapq
import json
import os
import re
import subprocess
import time

import numpy as np

SPARE_TYPES = ["NAND2xp5", "NOR2xp33", "INVx1", "AO22x1", "XOR2xp5"]
PATTERNS = 8192
ACTIVITY = 0.004
TERM_GATES = 24
DEPTH = 12
ROUNDS = 6
MINIMUM_CARE = 64
NET_TRIALS = 300
NET_BUDGET = 600
NET_LOADS = 48
NEIGHBOURS = 31
NET_DEPTH = 30
MAP_ROUNDS = 16
MINIMUM_BREAK = 4
SEARCHES = 8


def say(text):
    print(f"a1_logic: {text}", flush=True)


def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("a1_logic: unbalanced Liberty group")


# Read the output functions of the cells in use. A cell with state, or an
# output without a function, is a source of the logic.
def read_liberty(files, wanted):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1: braced(text, match.end() - 1)]
            sequential = re.search(r"\b(ff|latch|statetable|ff_bank)\s*\(", body) is not None \
                or "clock_gating_integrated_cell" in body
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                group = body[pin.end(): braced(body, pin.end() - 1)]
                found = re.search(r"function\s*:\s*\"([^\"]*)\"", group)
                if found and re.search(r"direction\s*:\s*output", group):
                    functions[pin.group(1)] = found.group(1)
            cells[name] = (sequential, functions)
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, compile(expression, "<liberty>", "eval")


def verilog_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "1'b1", expression)
    expression = re.sub(r"\b0\b", "1'b0", expression)
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins.get(match.group(1), match.group(1)), expression)


GATES = {
    "$_NOT_": ("A", "~A"), "$_BUF_": ("A", "A"), "$_AND_": ("A B", "A & B"), "$_OR_": ("A B", "A | B"),
    "$_XOR_": ("A B", "A ^ B"), "$_XNOR_": ("A B", "~(A ^ B)"), "$_NAND_": ("A B", "~(A & B)"),
    "$_NOR_": ("A B", "~(A | B)"), "$_ANDNOT_": ("A B", "A & ~B"), "$_ORNOT_": ("A B", "A | ~B"),
    "$_MUX_": ("A B S", "(A & ~S) | (B & S)"),
}


def register_name(cell_name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", cell_name)


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


class Netlist:
    def __init__(self, path, top, library):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}
        self.module_netnames = module["netnames"]
        self.ports = module["ports"]
        self.registers = {}
        self.outputs = {}
        self.comb = {}
        self.driver = {}
        self.driver_pin = {}
        labels = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str) and not name.startswith("$"):
                    full = name if len(net["bits"]) == 1 else f"{name}[{net.get('offset', 0) + index}]"
                    labels.setdefault(bit, []).append(full)
        for name, cell in self.cells.items():
            if cell["type"].startswith("$_") and "DFF" in cell["type"]:
                for label in labels.get(cell["connections"]["Q"][0], []):
                    self.registers.setdefault(label, name)
                continue
            sequential, functions = library[cell["type"]]
            outputs = [port for port, direction in cell["port_directions"].items()
                       if direction == "output" and port in cell["connections"]]
            for port in outputs:
                bits = cell["connections"][port]
                for index, bit in enumerate(bits):
                    if not isinstance(bit, str):
                        self.driver_pin[bit] = (name, port if len(bits) == 1 else f"{port}[{index}]")
            if not sequential and all(port in functions for port in outputs):
                inputs = [bit for port, direction in cell["port_directions"].items() if direction == "input"
                          for bit in cell["connections"].get(port, [])]
                self.comb[name] = (inputs, [cell["connections"][port][0] for port in outputs])
                for port in outputs:
                    self.driver[cell["connections"][port][0]] = name
            elif cell["type"].startswith(("SDF", "DFF")) and "D" in cell["connections"]:
                self.registers[register_name(name)] = name
            else:
                for port in outputs:
                    for index, bit in enumerate(cell["connections"][port]):
                        self.outputs[bit] = f"{name}/{port}[{index}]"
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    key = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                    self.outputs[bit] = f"port:{key}"
                    self.driver_pin.setdefault(bit, ("port", key))

    def order(self):
        pending = {}
        users = {}
        for name, (inputs, outputs) in self.comb.items():
            waiting = {self.driver[bit] for bit in inputs if bit in self.driver}
            pending[name] = len(waiting)
            for driver in waiting:
                users.setdefault(driver, []).append(name)
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.comb):
            raise SystemExit("a1_logic: combinational loop in a netlist")
        return order

    def simulate(self, compiled, state, variable_index, register_variable, mask):
        value = {"0": 0, "1": mask, "x": 0, "z": 0}
        for bit, key in self.outputs.items():
            value[bit] = state[variable_index[key]]
        for register, cell_name in self.registers.items():
            connections = self.cells[cell_name]["connections"]
            current = state[register_variable[register]]
            for port, level in (("Q", current), ("QN", ~current & mask)):
                if port in connections and not isinstance(connections[port][0], str):
                    value[connections[port][0]] = level
        for name in self.order():
            cell = self.cells[name]
            for port, (pins, code) in compiled[cell["type"]].items():
                if port not in cell["connections"]:
                    continue
                scope = {"MASK": mask}
                for pin in pins:
                    bits = cell["connections"].get(pin)
                    scope[pin] = value[bits[0]] if bits else 0
                value[cell["connections"][port][0]] = eval(code, {}, scope) & mask
        return value


# Stimulus. Half the patterns are random bits. In the other half every
# field of a register group takes one of a few shared values or their
# neighbours, or a small constant, so that compares between groups and
# decoders are excited often.
def stimulus(groups_of, rng):
    groups = {}
    for index, (base, position) in enumerate(groups_of):
        groups.setdefault(base, []).append((position, index))
    values = np.zeros((len(groups_of), PATTERNS), dtype=np.uint8)
    half = PATTERNS // 2
    rest = PATTERNS - half
    values[:, :half] = rng.integers(0, 2, size=(len(groups_of), half), dtype=np.uint8)
    bases = rng.integers(0, 1 << 16, size=(3, rest), dtype=np.int64)
    bases[:, : rest // 2] &= 0x7FFF
    pool = np.concatenate([bases + step for step in (-1, 0, 1, 2)]) & 0xFFFF
    # Small values and their word addresses, for decoders of register
    # addresses and codes, and the ends of the 15-bit window, where an
    # increment carries into bit 15
    ends = {0x7FFE, 0x7FFF, 0x8000, 0xFFFF}
    constants = np.array(sorted({value << shift for value in range(16) for shift in (0, 2)} | ends), dtype=np.int64)
    for base, members in groups.items():
        width = max(position for position, index in members) + 1
        if base.endswith(("_list", "list_in", "list_out")) and (width - 16) % 31 == 0:
            fields = [(0, 16)] + [field for slot in range((width - 16) // 31)
                                  for field in ((16 + 31 * slot, 1), (17 + 31 * slot, 15), (32 + 31 * slot, 15))]
        else:
            fields = [(start, min(16, width - start)) for start in range(0, width, 16)]
        lookup = dict(members)
        for start, size in fields:
            if size == 1:
                chosen = rng.integers(0, 2, size=rest, dtype=np.int64)
            else:
                chosen = pool[rng.integers(0, pool.shape[0], size=rest), np.arange(rest)]
                draw = rng.random(rest)
                chosen = np.where(draw < 0.1, rng.integers(0, 1 << 16, size=rest), chosen)
                chosen = np.where(draw > 0.75, constants[rng.integers(0, len(constants), size=rest)], chosen)
            for offset in range(size):
                if start + offset in lookup:
                    values[lookup[start + offset], half:] = (chosen >> offset) & 1
    packed = np.packbits(values, axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


def spare_names(flavour):
    return [f"{kind}_ASAP7_75t_{flavour}" for kind in SPARE_TYPES]




# Map the new logic onto the spare types. The logic is A1 gates over cut
# nets, and each root is one of its nets, inverted or not.
def map_logic(work, arguments, roots, cuts, logic, a1, library, free):
    inputs = sorted(cuts, key=str)
    input_name = {key: f"i{index}" for index, key in enumerate(inputs)}
    wire_name = {key: f"n{index}" for index, key in enumerate(sorted(logic, key=str))}

    def reference(key):
        if key in logic:
            return wire_name[key]
        cut = cuts[key]
        if cut[0] == "const":
            return "1'b1" if cut[1] == "1" else "1'b0"
        if (cut[0] == "net" and cut[2]) or (cut[0] == "flop" and not cut[2]):
            return f"~{input_name[key]}"
        return input_name[key]

    lines = ["// Generated by scripts/a1_logic.py: new logic of the A1 ECO", "module a1_logic ("]
    lines.append(",\n".join([f"  input i{index}" for index in range(len(inputs))]
                            + [f"  output o{index}" for index in range(len(roots))]))
    lines.append(");")
    for key in logic:
        lines.append(f"  wire {wire_name[key]};")
    for key, name in logic.items():
        cell = a1.cells[name]
        pins = {pin: reference(bits[0]) for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}
        lines.append(f"  assign {wire_name[key]} = {verilog_function(library[cell['type']][1]['Y'], pins)};")
    for index, (key, inverted) in enumerate(roots):
        lines.append(f"  assign o{index} = {'~' if inverted else ''}{reference(key)};")
    lines.append("endmodule")
    with open(os.path.join(work, "a1_logic.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Map onto the spare types, and onto the other functions that a spare
    # gives with its inputs joined or tied low (an OR2 or AND2 from an AO22,
    # an inverter from a NAND2 or NOR2). The weight of a type that runs out
    # is raised until every type fits in its free spares.
    weights = {kind: 1.0 for kind in SPARE_TYPES}
    best = None
    for attempt in range(MAP_ROUNDS):
        cells_mapped, mapped = map_once(work, arguments, weights)
        counts = {kind: 0 for kind in SPARE_TYPES}
        for cell in cells_mapped.values():
            counts[cell["type"].split("_ASAP7")[0]] += 1
        over = [kind for kind in SPARE_TYPES if counts[kind] > free[kind]]
        say(f"  mapping {attempt + 1}: " + ", ".join(f"{counts[kind]} {kind}" for kind in SPARE_TYPES)
            + (f", over in {', '.join(over)}" if over else ", every type fits"))
        excess = sum(max(0, counts[kind] - free[kind]) for kind in SPARE_TYPES)
        if best is None or excess < best[0] or (excess == best[0] and len(cells_mapped) < len(best[1])):
            best = (excess, cells_mapped, mapped)
        if not over:
            break
        for kind in SPARE_TYPES:
            weights[kind] *= min(1.4, max(0.8, (counts[kind] / free[kind]) ** 0.5))
    excess, cells_mapped, mapped = best
    port_bits = {port: info["bits"][0] for port, info in mapped["ports"].items()}
    return cells_mapped, port_bits, inputs, input_name


# One ABC mapping of the new logic onto a genlib of the spare functions,
# translated back to spare cells
def map_once(work, arguments, weights):
    unit = "PIN * {} 1 999 1 0 1 0"
    gates = [("NAND2xp5", "NAND2xp5", "Y=!(A*B);", "INV"), ("NOR2xp33", "NOR2xp33", "Y=!(A+B);", "INV"),
             ("INVx1", "INVx1", "Y=!A;", "INV"), ("AO22x1", "AO22x1", "Y=A1*A2+B1*B2;", "NONINV"),
             ("XOR2xp5", "XOR2xp5", "Y=A*!B+!A*B;", "UNKNOWN"), ("INV_NAND", "NAND2xp5", "Y=!A;", "INV"),
             ("INV_NOR", "NOR2xp33", "Y=!A;", "INV"), ("AND2_AO", "AO22x1", "Y=A*B;", "NONINV"),
             ("OR2_AO", "AO22x1", "Y=A+B;", "NONINV")]
    lines = ["GATE ZERO 0 Y=CONST0;", f"GATE ONE {weights['INVx1']:.3f} Y=CONST1;",
             "GATE BUF 1000 Y=A; " + unit.format("NONINV")]
    for name, kind, function, phase in gates:
        lines.append(f"GATE {name} {weights[kind]:.3f} {function} {unit.format(phase)}")
    genlib = os.path.join(work, "a1_spare.genlib")
    with open(genlib, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    script = os.path.join(work, "a1_map.ys")
    flow = "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;strash;&get,-n;&dch,-f;&nf,-R,1000;&put"
    with open(script, "w") as handle:
        handle.write("# Generated by scripts/a1_logic.py\n"
                     f"read_verilog {work}/a1_logic.v\n"
                     "synth -top a1_logic -flatten -noabc\n"
                     f"abc -script {flow} -genlib {genlib}\n"
                     "opt_clean -purge\n"
                     f"tee -q -o {work}/a1_map.stat stat\n"
                     f"write_json {work}/a1_mapped.json\n")
    if subprocess.run([arguments.yosys, "-q", "-l", os.path.join(work, "a1_map.log"), "-s", script]).returncode:
        raise SystemExit("a1_logic: mapping failed")
    with open(os.path.join(work, "a1_mapped.json")) as handle:
        mapped = json.load(handle)["modules"]["a1_logic"]

    # Take out buffers and constants, then give every gate its spare cell
    alias = {}
    for name, cell in list(mapped["cells"].items()):
        if cell["type"] == "BUF":
            alias[cell["connections"]["Y"][0]] = cell["connections"]["A"][0]
            del mapped["cells"][name]
        elif cell["type"] == "ZERO":
            alias[cell["connections"]["Y"][0]] = "0"
            del mapped["cells"][name]

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    suffix = f"_ASAP7_75t_{arguments.flavour}"
    cells_mapped = {}
    for name, cell in mapped["cells"].items():
        pins = {port: resolve(bits[0]) for port, bits in cell["connections"].items() if port != "Y"}
        kind = cell["type"]
        if kind == "INV_NAND":
            kind, pins = "NAND2xp5", {"A": pins["A"], "B": pins["A"]}
        elif kind == "INV_NOR":
            kind, pins = "NOR2xp33", {"A": pins["A"], "B": pins["A"]}
        elif kind == "AND2_AO":
            kind, pins = "AO22x1", {"A1": pins["A"], "A2": pins["B"], "B1": "0", "B2": "0"}
        elif kind == "OR2_AO":
            kind, pins = "AO22x1", {"A1": pins["A"], "A2": pins["A"], "B1": pins["B"], "B2": pins["B"]}
        elif kind == "ONE":
            kind, pins = "INVx1", {"A": "0"}
        elif kind not in SPARE_TYPES:
            raise SystemExit(f"a1_logic: mapped cell {kind} is not a spare function")
        connections = {port: [bit] for port, bit in pins.items()}
        connections["Y"] = cell["connections"]["Y"]
        cells_mapped[name] = {"type": kind + suffix, "connections": connections}
    for info in mapped["ports"].values():
        info["bits"] = [resolve(bit) for bit in info["bits"]]

    # A constant 1 comes from a spare inverter on a tie
    high = [bits for cell in cells_mapped.values() for bits in cell["connections"].values() if bits[0] == "1"]
    high += [info["bits"] for info in mapped["ports"].values() if info["direction"] == "output" and info["bits"][0] == "1"]
    if high:
        one = 1 + max([bit for cell in cells_mapped.values() for bits in cell["connections"].values()
                       for bit in bits if not isinstance(bit, str)]
                      + [bit for info in mapped["ports"].values() for bit in info["bits"] if not isinstance(bit, str)])
        cells_mapped["one"] = {"type": "INVx1" + suffix, "connections": {"A": ["0"], "Y": [one]}}
        for bits in high:
            bits[0] = one
    return cells_mapped, mapped


# Evaluate the mapped logic on the levels of the nets that it reads
def evaluate_mapped(cells_mapped, port_bits, inputs, input_name, levels, spare_library, mask):
    value = {"0": 0, "1": mask}
    for key in inputs:
        value[port_bits[input_name[key]]] = levels[key]
    remaining = dict(cells_mapped)
    while remaining:
        progress = False
        for name, cell in list(remaining.items()):
            pins, code = python_function(spare_library[cell["type"]][1]["Y"])
            if all(cell["connections"][pin][0] in value for pin in pins):
                scope = {"MASK": mask, **{pin: value[cell["connections"][pin][0]] for pin in pins}}
                value[cell["connections"]["Y"][0]] = eval(code, {}, scope) & mask
                del remaining[name]
                progress = True
        if not progress:
            raise SystemExit("a1_logic: the mapped logic has a loop")
    return value


# Longest path through the mapped cells, in gates
def chain_length(cells_mapped):
    driver = {cell["connections"]["Y"][0]: name for name, cell in cells_mapped.items()}
    depth = {}

    def visit(name):
        if name not in depth:
            cell = cells_mapped[name]
            depth[name] = 1 + max([visit(driver[bits[0]]) for port, bits in cell["connections"].items()
                                   if port != "Y" and bits[0] in driver] or [0])
        return depth[name]

    return max([visit(name) for name in cells_mapped] or [0])


# Rewiring of the A0 pins. A pin is forced to the level of its new source,
# and the change is carried forward through the A0 gates to the points,
# which are the register, macro and clock gate inputs and the output ports.
class Rewiring:
    def __init__(self, netlist, compiled, value, points, target, mask):
        self.netlist = netlist
        self.compiled = compiled
        self.value = value
        self.points = points
        self.target = target
        self.mask = mask
        self.forced = {}
        self.binding = 0
        self.rank = {name: index for index, name in enumerate(netlist.order())}
        self.loads = {}
        for name, cell in netlist.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    for index, bit in enumerate(cell["connections"].get(pin, [])):
                        if not isinstance(bit, str):
                            self.loads.setdefault(bit, []).append((name, pin, index))
        for port, info in netlist.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    if not isinstance(bit, str):
                        self.loads.setdefault(bit, []).append(("port", port, index))
        self.point_value = {key: self.read_point(key) for key in points}

    def read_point(self, key):
        name, pin, index = key
        if (name, pin) in self.forced:
            return self.forced[(name, pin)]
        if name == "port":
            bit = self.netlist.ports[pin]["bits"][index]
        else:
            bit = self.netlist.cells[name]["connections"][pin][index]
        return self.value[bit] if not isinstance(bit, str) else (self.mask if bit == "1" else 0)

    def wrong(self):
        return {key: level ^ self.target[key] for key, level in self.point_value.items() if level != self.target[key]}

    # Levels that change when the given pins take the given levels
    def propagate(self, changes):
        new = {}
        reached = {}
        heap = []
        queued = set()
        for (name, pin), level in changes.items():
            if name in self.netlist.comb:
                if name not in queued:
                    heapq.heappush(heap, (self.rank[name], name))
                    queued.add(name)
            elif (name, pin, 0) in self.points:
                reached[(name, pin, 0)] = level
        while heap:
            name = heapq.heappop(heap)[1]
            cell = self.netlist.cells[name]
            connections = cell["connections"]
            for port, (pins, code) in self.compiled[cell["type"]].items():
                if port not in connections:
                    continue
                scope = {"MASK": self.mask}
                for pin in pins:
                    if (name, pin) in changes:
                        scope[pin] = changes[(name, pin)]
                    elif (name, pin) in self.forced:
                        scope[pin] = self.forced[(name, pin)]
                    elif pin in connections:
                        bit = connections[pin][0]
                        if isinstance(bit, str):
                            scope[pin] = self.mask if bit == "1" else 0
                        else:
                            scope[pin] = new[bit] if bit in new else self.value[bit]
                    else:
                        scope[pin] = 0
                level = eval(code, {}, scope) & self.mask
                bit = connections[port][0]
                if level == (new[bit] if bit in new else self.value[bit]):
                    continue
                new[bit] = level
                for load, pin, index in self.loads.get(bit, []):
                    if (load, pin) in self.forced or (load, pin) in changes:
                        continue
                    if load in self.netlist.comb:
                        if load not in queued:
                            queued.add(load)
                            heapq.heappush(heap, (self.rank[load], load))
                    elif (load, pin, index) in self.points:
                        reached[(load, pin, index)] = level
        return new, reached

    # Wrong pattern bits that a change puts right, and the points that it
    # makes wrong where they were right. A point made wrong in a pattern of
    # a counterexample, or in only a few patterns, is reported as None: the
    # first bind, and the second mark a corner case that only a large
    # rebuild puts right again.
    def score(self, reached):
        gain = 0
        broken = []
        for key, after in reached.items():
            before = self.point_value[key] ^ self.target[key]
            error = after ^ self.target[key]
            gain += before.bit_count() - error.bit_count()
            if error & ~before & self.binding or 0 < (error & ~before).bit_count() < MINIMUM_BREAK:
                broken.append(None)
            elif error & ~before:
                broken.append(key)
        return gain, broken

    # Required level of a pin: the patterns in which one level alone gives
    # the A1 level at every point that the pin reaches
    def requirement(self, name, pin):
        low_new, low = self.propagate({(name, pin): 0})
        high_new, high = self.propagate({(name, pin): self.mask})
        need_low = 0
        need_high = 0
        gain = 0
        for key in set(low) | set(high):
            target = self.target[key]
            current = self.point_value[key]
            error_low = low.get(key, current) ^ target
            error_high = high.get(key, current) ^ target
            need_high |= error_low & ~error_high
            need_low |= error_high & ~error_low
            gain += ((current ^ target) & ~(error_low & error_high)).bit_count()
        if need_low & need_high:
            return None
        return need_high, need_low | need_high, gain

    def apply(self, changes):
        new, reached = self.propagate(changes)
        self.value.update(new)
        self.forced.update(changes)
        self.point_value.update(reached)
        for (name, pin), level in changes.items():
            if (name, pin, 0) in self.points:
                self.point_value[(name, pin, 0)] = level

    # Nets downstream of a cell, through the A0 gates
    def downstream(self, names):
        seen = set()
        stack = [name for name in names if name in self.netlist.comb]
        cells = set(stack)
        while stack:
            for bit in self.netlist.comb[stack.pop()][1]:
                if bit in seen:
                    continue
                seen.add(bit)
                for load, pin, index in self.loads.get(bit, []):
                    if load in self.netlist.comb and load not in cells:
                        cells.add(load)
                        stack.append(load)
        return seen

    # Nets in front of the given points, up to a depth, with the wrong
    # patterns of the points that each reaches
    def fan_in(self, wrong, depth):
        reach = {}
        for key, patterns in wrong.items():
            name, pin, index = key
            if name == "port":
                bit = self.netlist.ports[pin]["bits"][index]
            else:
                bit = self.netlist.cells[name]["connections"][pin][index]
            frontier = [(bit, 0)]
            seen = set()
            while frontier:
                bit, level = frontier.pop()
                if isinstance(bit, str) or bit in seen:
                    continue
                seen.add(bit)
                reach[bit] = reach.get(bit, 0) | patterns
                if level < depth and bit in self.netlist.driver:
                    driver = self.netlist.driver[bit]
                    connections = self.netlist.cells[driver]["connections"]
                    for pin in self.netlist.cells[driver]["port_directions"]:
                        if self.netlist.cells[driver]["port_directions"][pin] == "input" \
                                and (driver, pin) not in self.forced and pin in connections:
                            frontier.append((connections[pin][0], level + 1))
        return reach


def d_bit(netlist, register):
    return netlist.cells[netlist.registers[register]]["connections"]["D"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--flavour", default="R")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--patch")
    arguments = parser.parse_args()
    work = arguments.dir
    mask = (1 << PATTERNS) - 1

    # Read the cell functions and both netlists
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    lib_files = sorted(os.path.join(lib_dir, name) for name in os.listdir(lib_dir)
                       if "_SS_" in name and "SRAM" not in name and "DFFHQN" not in name or name.startswith("fakeram"))
    lib_files += [path for path in os.environ.get("A1_ABSTRACTS", "").split() if path]
    with open(os.path.join(work, "a0_routed.json")) as handle:
        used = {cell["type"] for cell in json.load(handle)["modules"][arguments.level]["cells"].values()}
    with open(os.path.join(work, "a1_generic.json")) as handle:
        used_a1 = {cell["type"] for cell in json.load(handle)["modules"][arguments.level]["cells"].values()}
    library = read_liberty(lib_files, used | used_a1)
    for kind, (pins, function) in GATES.items():
        library[kind] = (False, {"Y": function})
    for kind in used_a1:
        if kind.startswith("$_") and "DFF" in kind:
            library[kind] = (True, {})
    library["$scopeinfo"] = (True, {})
    used |= used_a1
    missing = sorted(used - set(library))
    if missing:
        raise SystemExit(f"a1_logic: no Liberty model of {', '.join(missing)}")
    a0 = Netlist(os.path.join(work, "a0_routed.json"), arguments.level, library)
    a1 = Netlist(os.path.join(work, "a1_generic.json"), arguments.level, library)
    say(f"A0 routed netlist {len(a0.cells)} cells, A1 gate netlist {len(a1.cells)} cells")

    # Pair the registers by name. Spare flops stand in A0 alone, and a flop
    # of the gate netlist may carry several names.
    spare_flops = sorted(register for register in a0.registers if re.match(r"^spare_\d+_flop$", register))
    a0_only = sorted(set(a0.registers) - set(a1.registers) - set(spare_flops))
    a1_cells = {}
    for label, cell_name in a1.registers.items():
        a1_cells.setdefault(cell_name, []).append(label)
    new_registers = sorted(min(labels, key=lambda label: (label.count("."), len(label)))
                           for cell_name, labels in a1_cells.items() if not set(labels) & set(a0.registers))
    both = sorted(set(a0.registers) & set(a1.registers))
    say(f"{len(both)} registers in both, {len(a0_only)} in A0 alone, "
        f"{len(new_registers)} new in A1, {len(spare_flops)} spare flops")
    for register in new_registers:
        say(f"  new in A1: {register}")
    if a0_only:
        raise SystemExit(f"a1_logic: A0 registers missing from the A1 netlist: {', '.join(a0_only[:8])}")

    # Give every register, macro output and input port one variable
    variable_index = {}
    groups_of = []
    register_variable = {}
    for cell_name, labels in sorted(a1_cells.items()):
        label = next((label for label in sorted(labels) if label in a0.registers), min(labels))
        for each in labels:
            register_variable[each] = len(groups_of)
        groups_of.append(bit_key(label))
    for register in sorted(set(a0.registers) - set(register_variable)):
        register_variable[register] = len(groups_of)
        groups_of.append(bit_key(register))
    for netlist in (a0, a1):
        for bit, key in netlist.outputs.items():
            if key not in variable_index:
                variable_index[key] = len(groups_of)
                base = key.split("[")[0] if key.startswith("port:") else key.rsplit("[", 1)[0]
                groups_of.append((base, int(key.rsplit("[", 1)[1][:-1]) if key.endswith("]") else 0))
    a0_keys = set(a0.outputs.values())
    lonely = sorted(key for key in set(a1.outputs.values()) if key not in a0_keys)
    if lonely:
        raise SystemExit(f"a1_logic: A1 sources without an A0 counterpart: {', '.join(lonely[:10])}")
    compiled = {kind: {port: python_function(text) for port, text in library[kind][1].items()}
                for kind in used if not library[kind][0]}

    # Points that A1 must match: the D input of every register, the inputs
    # of macros and clock gates, and the output ports. The A1 netlist has
    # no scan chain and ties scan_out, so those ports are left out.
    points = {}
    labels = {}
    for register in both:
        key = (a0.registers[register], "D", 0)
        points[key] = d_bit(a1, register)
        labels[key] = f"reg {register}"
    register_cells = set(a0.registers.values())
    for name, cell in a0.cells.items():
        if name in a0.comb or name in register_cells or name not in a1.cells:
            continue
        other = a1.cells[name]["connections"]
        for pin, direction in cell["port_directions"].items():
            if direction == "input" and pin in other:
                for index in range(min(len(cell["connections"].get(pin, [])), len(other[pin]))):
                    points[(name, pin, index)] = other[pin][index]
                    labels[(name, pin, index)] = f"pin {name}/{pin}[{index}]"
    for port, info in a0.ports.items():
        if info["direction"] == "output" and port in a1.ports:
            for index in range(len(info["bits"])):
                bit = a1.ports[port]["bits"][index]
                if isinstance(bit, str) and not isinstance(info["bits"][index], str):
                    continue
                points[("port", port, index)] = bit
                labels[("port", port, index)] = f"port {port}[{index}]"
    say(f"{len(groups_of)} state and input bits, {len(points)} points, {PATTERNS} patterns")

    spare_cells = spare_names(arguments.flavour)
    spare_library = read_liberty(lib_files, set(spare_cells))
    new_outputs = {}
    for register in new_registers:
        connections = a1.cells[a1.registers[register]]["connections"]
        for port in ("Q", "QN"):
            if port in connections and not isinstance(connections[port][0], str):
                new_outputs[connections[port][0]] = (register, port == "QN")
    ties = sorted(instance for instance, pin in a0.driver_pin.values() if re.match(r"^spare_\d+_tie$", instance))

    # Count the free spares: every input other than the scan pins is tied
    free = {kind: 0 for kind in SPARE_TYPES + ["SDFHx1"]}
    for name, cell in a0.cells.items():
        if not re.match(r"^spare_\d+_", name):
            continue
        kind = cell["type"].split("_ASAP7")[0]
        inputs = [bits[0] for pin, bits in cell["connections"].items()
                  if cell["port_directions"][pin] == "input" and pin not in ("CLK", "SE", "SI")]
        if kind in free and all(isinstance(bit, str) or a0.cells.get(a0.driver_pin.get(bit, ("", ""))[0], {})
                                .get("type", "").startswith("TIE") for bit in inputs):
            free[kind] += 1
    say("free spares: " + ", ".join(f"{count} {kind}" for kind, count in free.items()))
    if arguments.patch:
        plan_patch(arguments, work, a0, a1, library, compiled, groups_of, variable_index, register_variable,
                   points, labels, new_registers, spare_library, ties, free, mask)
        return

    # Patterns from failed checks, carried into the next search
    extra_patterns = []
    for attempt in range(SEARCHES):
        result = plan_once(arguments, work, a0, a1, library, compiled, groups_of, variable_index,
                           register_variable, points, labels, new_registers, new_outputs, spare_library,
                           ties, free, extra_patterns, mask)
        if result is None:
            return
        say(f"  {len(result)} counterexample patterns join the search stimulus, search again")
        extra_patterns += result
    raise SystemExit(f"a1_logic: the plan still fails its checks after {SEARCHES} searches")


# Put given patterns in place of the last ones of a stimulus
def with_patterns(state, patterns):
    if not patterns:
        return state
    state = list(state)
    for position, pattern in enumerate(patterns[-PATTERNS // 4:]):
        index = PATTERNS - 1 - position
        for variable, level in enumerate(pattern):
            state[variable] = (state[variable] & ~(1 << index)) | (level << index)
    return state


def pattern_at(state, index):
    return [(level >> index) & 1 for level in state]


def plan_once(arguments, work, a0, a1, library, compiled, groups_of, variable_index,
              register_variable, points, labels, new_registers, new_outputs, spare_library, ties, free,
              extra_patterns, mask):
    # Simulate both netlists on the search stimulus and on a check
    # stimulus of their own
    state = with_patterns(stimulus(groups_of, np.random.default_rng(1)), extra_patterns)
    check_state = stimulus(groups_of, np.random.default_rng(2))
    a0_value = a0.simulate(compiled, state, variable_index, register_variable, mask)
    a1_value = a1.simulate(compiled, state, variable_index, register_variable, mask)
    a0_check = a0.simulate(compiled, check_state, variable_index, register_variable, mask)
    a1_check = a1.simulate(compiled, check_state, variable_index, register_variable, mask)

    def point_level(values, bit):
        return values[bit] if not isinstance(bit, str) else (mask if bit == "1" else 0)

    target = {key: point_level(a1_value, bit) for key, bit in points.items()}
    search = Rewiring(a0, compiled, dict(a0_value), points, target, mask)
    check = Rewiring(a0, compiled, dict(a0_check), points,
                     {key: point_level(a1_check, bit) for key, bit in points.items()}, mask)
    if extra_patterns:
        search.binding = mask ^ ((1 << (PATTERNS - min(len(extra_patterns), PATTERNS // 4))) - 1)
    wrong = search.wrong()
    say(f"{len(wrong)} points differ from A1")
    for key in sorted(wrong, key=str):
        say(f"  differs: {labels[key]}")

    # An A0 net stands for an A1 net where it carries it in both stimuli.
    # A net that seldom toggles is not trusted as an exact match.
    def normal(value):
        return (value ^ mask, 1) if value & 1 else (value, 0)

    def active(value):
        count = value.bit_count()
        return ACTIVITY * PATTERNS < count < (1 - ACTIVITY) * PATTERNS

    usable = {bit for bit in a0_value if not isinstance(bit, str) and bit in a0.driver_pin
              and not re.match(r"^spare_\d+_", a0.driver_pin[bit][0])}
    a0_index = {}
    for bit in usable:
        key, polarity = normal(a0_value[bit])
        a0_index.setdefault(key, []).append((bit, polarity))
    tainted = set()
    cuts = {}
    logic = {}
    tie_net = next((bit for bit, (instance, pin) in a0.driver_pin.items() if instance == ties[0]), None) \
        if ties else None

    def find_cut(bit):
        if isinstance(bit, str):
            return ("const", bit)
        if bit in new_outputs:
            return ("flop",) + new_outputs[bit]
        value = a1_value[bit]
        key, polarity = normal(value)
        if key in a0_index and (active(value) or bit not in a1.driver):
            choices = sorted(a0_index[key], key=lambda item: (item[1] != polarity, a0.driver_pin[item[0]][0] == "port",
                                                              str(item[0])))
            for a0_bit, a0_polarity in choices:
                if a0_bit in tainted:
                    continue
                flip = a0_polarity ^ polarity
                if a0_check[a0_bit] ^ (mask if flip else 0) == a1_check[bit]:
                    return ("net", a0.driver_pin[a0_bit], flip, a0_bit)
        if bit not in a1.driver:
            raise SystemExit(f"a1_logic: no A0 net carries A1 source {a1.outputs.get(bit, bit)}")
        return None

    # Gates and cuts that an A1 net needs beyond the logic already planned
    def cone_of(bit, limit=None):
        gates = {}
        reads = {}
        stack = [bit]
        while stack:
            each = stack.pop()
            if each in logic or each in gates or each in reads:
                continue
            cut = cuts.get(each) or find_cut(each)
            if cut is not None:
                reads[each] = cut
                continue
            name = a1.driver[each]
            gates[each] = name
            if limit is not None and len(gates) > limit:
                return None
            stack.extend(a1.comb[name][0])
        return gates, reads

    def a0_inputs(reads):
        return {cut[3] for cut in reads.values() if cut[0] == "net"}

    # Every planned source: an A1 net and its polarity, or an A0 net
    sources = {}

    # Take a move when it loops through no planned logic and the check
    # stimulus agrees: there it may make wrong only the points that it
    # makes wrong in the search stimulus, and it must not lose
    def take(changes, source_of, gates, reads):
        used = {source[1] for source in list(sources.values()) + list(source_of.values()) if source[0] == "a0"}
        used |= a0_inputs(reads) | {cut[3] for cut in cuts.values() if cut[0] == "net"}
        downstream = search.downstream({name for name, pin in changes})
        if downstream & used:
            return False
        new, reached = search.propagate(changes)
        gain, broken = search.score(reached)
        checked = {}
        for pin, (kind, bit, flip) in source_of.items():
            level = check.value[bit] if kind == "a0" else a1_check[bit]
            checked[pin] = level ^ (mask if flip else 0)
        new, reached = check.propagate(checked)
        check_gain, check_broken = check.score(reached)
        if check_gain < 0 or set(check_broken) - set(broken):
            return False
        check.apply(checked)
        search.apply(changes)
        tainted.update(downstream)
        logic.update(gates)
        cuts.update(reads)
        sources.update(source_of)
        return True

    # Cheap A1 nets that no A0 net carries: the new terms
    region = set()
    stack = [bit for key, bit in points.items() if key in wrong and not isinstance(bit, str)]
    stack += [d_bit(a1, register) for register in new_registers]
    while stack:
        bit = stack.pop()
        if bit in a1.driver and bit not in region:
            region.add(bit)
            stack.extend(a1.comb[a1.driver[bit]][0])
    named = set()
    for name, net in a1.module_netnames.items():
        if not name.startswith("$"):
            named.update(bit for bit in net["bits"] if not isinstance(bit, str))
    terms = {}
    for bit in sorted(region & named):
        if find_cut(bit) is None:
            found = cone_of(bit, limit=TERM_GATES)
            if found is not None:
                terms[bit] = len(found[0])
    say(f"the changed cones hold {len(region)} A1 nets, {len(terms)} named new terms of at most {TERM_GATES} gates")

    # Cut nets that a term reads, through the logic already planned
    def term_reads(bit):
        found = []
        seen = set()
        stack = [bit]
        while stack:
            each = stack.pop()
            if each in seen:
                continue
            seen.add(each)
            cut = cuts.get(each) or (None if each in logic else find_cut(each))
            if cut is not None:
                found.append(cut)
            elif len(seen) > 4 * TERM_GATES:
                return None
            else:
                stack.extend(a1.comb[logic.get(each) or a1.driver[each]][0])
        return found

    def term_level(term):
        return 0 if term == "tie" else a1_value[term]

    def term_cost(bit, inverted):
        if bit == "tie":
            return 1 if inverted else 0
        found = cone_of(bit, limit=TERM_GATES)
        return None if found is None else len(found[0]) + (1 if inverted else 0)

    # Loads of a net and of its buffers and inverters, each with the
    # polarity of the net that it reads, where they lie in front of the
    # wrong points
    def family_loads(bit, reach, wrong):
        pins = {}
        polarity = 0
        while bit in a0.driver and a0.driver[bit] in repeaters:
            driver = a0.driver[bit]
            polarity ^= repeaters[driver]
            bit = a0.comb[driver][0][0]
        stack = [(bit, polarity)]
        seen = set()
        while stack:
            each, flip = stack.pop()
            if each in seen:
                continue
            seen.add(each)
            for name, pin, index in search.loads.get(each, []):
                if name == "port" or (name, pin) in search.forced:
                    continue
                if name in a0.comb and name in repeaters and len(a0.comb[name][1]) == 1:
                    stack.append((a0.comb[name][1][0], flip ^ repeaters[name]))
                    continue
                if name in a0.comb and any(out in reach for out in a0.comb[name][1]) or (name, pin, 0) in wrong:
                    pins[(name, pin)] = mask if flip else 0
        return pins

    repeaters = {}
    for name in a0.comb:
        functions = library[a0.cells[name]["type"]][1]
        if len(functions) == 1:
            text = next(iter(functions.values())).replace(" ", "")
            if re.fullmatch(r"\(?[A-Z]\w*\)?", text):
                repeaters[name] = 0
            elif re.fullmatch(r"!\(?[A-Z]\w*\)?", text):
                repeaters[name] = 1

    # Net moves. The loads of an A0 net in front of the wrong points take a
    # new term in its place, and those whose change does harm go back.
    # Terms that must change together, such as the select and the
    # classification of the merge, are taken one net at a time this way.
    # A pair whose loads cannot be settled is not tried again.
    rejected = set()
    rounds = 0
    while True:
        wrong = search.wrong()
        if not wrong:
            break
        reach = search.fan_in(wrong, NET_DEPTH)

        # The nets that a new term reads are tried first, each with that
        # term and with a tie in its place. Then come the other nets in
        # front of the wrong points, the nets whose change lies mostly on
        # wrong patterns first.
        pairs = []
        seen = set()
        for term in sorted(terms, key=lambda bit: (terms[bit], bit)):
            found = term_reads(term)
            if found is None:
                continue
            for cut in found:
                if cut[0] != "net" or cut[3] not in reach:
                    continue
                for candidate in (term, "tie"):
                    for inverted in (0, 1):
                        if (cut[3], candidate, inverted) not in seen:
                            seen.add((cut[3], candidate, inverted))
                            pairs.append((cut[3], candidate, inverted))
        ranked = []
        for bit, patterns in reach.items():
            if bit not in search.loads:
                continue
            value = search.value[bit]
            for term in list(terms) + ["tie"] * bool(tie_net):
                for inverted in (0, 1):
                    if (bit, term, inverted) in seen:
                        continue
                    difference = value ^ term_level(term) ^ (mask if inverted else 0)
                    inside = (difference & patterns).bit_count()
                    if inside == 0:
                        continue
                    outside = (difference & ~patterns).bit_count()
                    ranked.append((outside - 2 * inside, str(bit), str(term), bit, term, inverted))
        ranked.sort()
        pairs = [pair for pair in pairs if pair[1] != "tie" or tie_net is not None]
        pairs = pairs[:NET_TRIALS] + [item[3:] for item in ranked[:NET_TRIALS // 4]]

        # Rate every pair with all its loads moved, then settle the loads of
        # the most promising few
        trials = []
        for bit, term, inverted in pairs:
            pins = family_loads(bit, reach, wrong)
            if not pins or len(pins) > NET_LOADS:
                continue
            level = term_level(term) ^ (mask if inverted else 0)
            new, reached = search.propagate({pin: level ^ flip for pin, flip in pins.items()})
            right = sum((search.point_value[key] ^ after).bit_count() for key, after in reached.items())
            gain, broken = search.score(reached)
            trials.append((-(gain if gain > 0 else right // 8), str(bit), str(term), bit, term, inverted, pins))
        trials = [item[:1] + item[3:] for item in sorted(trials, key=lambda item: item[:3])]
        best = None
        budget = NET_BUDGET
        for right, bit, term, inverted, pins in trials:
            if right >= 0 or budget <= 0:
                break
            if (bit, term, inverted) in rejected:
                continue
            budget -= len(pins)
            level = term_level(term) ^ (mask if inverted else 0)
            kept = dict(pins)
            new, reached = search.propagate({pin: level ^ flip for pin, flip in kept.items()})
            gain, broken = search.score(reached)
            for pin in sorted(pins):
                if len(kept) == 1:
                    break
                trial = {each: flip for each, flip in kept.items() if each != pin}
                new, reached = search.propagate({each: level ^ flip for each, flip in trial.items()})
                trial_gain, trial_broken = search.score(reached)
                if trial_gain > gain or (trial_gain == gain and len(trial_broken) < len(broken)):
                    kept, gain, broken = trial, trial_gain, trial_broken
            if gain <= 0 or any(key is None or not labels[key].startswith("reg ") for key in broken):
                rejected.add((bit, term, inverted))
                continue
            costs = [term_cost(term, inverted ^ bool(flip)) for flip in set(kept.values())]
            if None in costs:
                continue
            cost = sum(costs)
            rating = gain / (cost + 1)
            if best is None or rating > best[0]:
                best = (rating, gain, bit, term, inverted, kept, cost)
        if best is None:
            break
        rating, gain, bit, term, inverted, kept, cost = best
        gates, reads = cone_of(term) if term != "tie" else ({}, {})
        level = term_level(term) ^ (mask if inverted else 0)
        kind, source = ("a0", tie_net) if term == "tie" else ("a1", term)
        if not take({pin: level ^ flip for pin, flip in kept.items()},
                    {pin: (kind, source, inverted ^ bool(flip)) for pin, flip in kept.items()}, gates, reads):
            rejected.add((bit, term, inverted))
            continue
        rounds += 1
        say(f"  net move {rounds}: {len(kept)} loads of {a0.driver_pin[bit][0]}/{a0.driver_pin[bit][1]} "
            f"take {'~' if inverted else ''}{'a tie' if term == 'tie' else 'A1 net ' + a1_label(a1, term)}, {cost} new gates, "
            f"{gain} pattern bits put right")

    # Pin moves. A pin whose required level an A0 net or a new term carries
    # is wired to it. A register with no cheaper fix takes its own A1 next
    # state.
    a0_bits = sorted(usable, key=str)

    def as_words(value):
        return np.frombuffer(value.to_bytes(PATTERNS // 8, "little"), dtype=np.uint64)

    a0_matrix = np.stack([as_words(a0_value[bit]) for bit in a0_bits])
    term_bits = sorted(terms)
    term_matrix = np.stack([as_words(a1_value[bit]) for bit in term_bits]) if term_bits else None

    def matches(matrix, want, care):
        columns = np.nonzero(care)[0]
        sub = matrix[:, columns]
        care = care[columns]
        found = []
        for flip in (0, 1):
            wanted = want[columns] ^ np.uint64(0xFFFFFFFFFFFFFFFF) if flip else want[columns]
            found += [(row, flip) for row in np.nonzero(~((sub ^ wanted) & care).any(axis=1))[0]]
        return found

    def pin_option(name, pin):
        found = search.requirement(name, pin)
        if found is None or found[2] == 0:
            return None
        need, care, gain = found
        options = []
        if min((need & care).bit_count(), (~need & care).bit_count()) >= MINIMUM_CARE:
            care_words = as_words(care)
            want = as_words(need & care)
            for row, flip in matches(a0_matrix, want, care_words)[:20]:
                bit = a0_bits[row]
                if bit not in tainted and a0.driver.get(bit) != name:
                    options.append((flip, ("a0", bit, flip), {}, {}))
            if term_matrix is not None:
                for row, flip in matches(term_matrix, want, care_words)[:20]:
                    cost = term_cost(term_bits[row], flip)
                    if cost is not None:
                        gates, reads = cone_of(term_bits[row])
                        options.append((cost, ("a1", term_bits[row], flip), gates, reads))
        if ties and care and not need & care:
            options.append((0, ("a0", tie_net, 0), {}, {}))
        elif ties and care and not ~need & care & mask:
            options.append((1, ("a0", tie_net, 1), {}, {}))
        own = points.get((name, pin, 0))
        if own is not None and not isinstance(own, str) and (a1_value[own] ^ need) & care == 0:
            gates, reads = cone_of(own)
            options.append((len(gates), ("a1", own, 0), gates, reads))
        if not options:
            return None
        cost, source, gates, reads = min(options, key=lambda option: option[0])
        return gain / (cost + 1), gain, cost, source, gates, reads

    moves = 0
    for round_index in range(ROUNDS):
        wrong = search.wrong()
        if not wrong:
            break
        reach = search.fan_in(wrong, DEPTH)
        pins = set()
        for bit in reach:
            for name, pin, index in search.loads.get(bit, []):
                if name != "port" and ((name, pin, 0) in wrong or
                                       name in a0.comb and (name, pin) not in search.forced):
                    pins.add((name, pin))
        queue = []
        for name, pin in sorted(pins):
            found = pin_option(name, pin)
            if found is not None:
                heapq.heappush(queue, (-found[0], name, pin))
        say(f"round {round_index + 1}: {len(wrong)} points differ, {len(pins)} pins tried, {len(queue)} can help")
        while queue:
            rating, name, pin = heapq.heappop(queue)
            found = pin_option(name, pin)
            if found is None:
                continue
            if queue and found[0] < -queue[0][0]:
                heapq.heappush(queue, (-found[0], name, pin))
                continue
            rating, gain, cost, source, gates, reads = found
            kind, bit, flip = source
            level = (a0_value[bit] if kind == "a0" else a1_value[bit]) ^ (mask if flip else 0)
            new, reached = search.propagate({(name, pin): level})
            gain, broken = search.score(reached)
            if gain <= 0 or broken:
                continue
            if not take({(name, pin): level}, {(name, pin): source}, gates, reads):
                continue
            moves += 1
            what = f"A0 net {a0.driver_pin[bit][0]}/{a0.driver_pin[bit][1]}" if kind == "a0" \
                else f"A1 net {a1_label(a1, bit)}"
            say(f"  pin move {moves}: {name}/{pin} takes {'~' if flip else ''}{what}, {cost} new gates, "
                f"{gain} pattern bits put right")
    wrong = search.wrong()
    if wrong:
        for key in sorted(wrong, key=str)[:10]:
            say(f"  still differs: {labels[key]}")
        raise SystemExit(f"a1_logic: {len(wrong)} points still differ from A1 after the search")
    say(f"every point matches A1 on the search stimulus, {len(sources)} pins rewired, {len(logic)} A1 gates")

    # Rebuild every cut that a rewired pin reaches, since its level is no
    # longer the one that was matched
    tainted = search.downstream({name for name, pin in search.forced})
    stale = [key for key, cut in cuts.items() if cut[0] == "net" and cut[3] in tainted]
    for key in stale:
        del cuts[key]
    for key in stale:
        if key not in logic and key not in cuts:
            gates, reads = cone_of(key)
            logic.update(gates)
            cuts.update(reads)
    if stale:
        say(f"{len(stale)} cuts lie behind rewired pins and are built anew")

    # Map the new terms onto the spare types
    for source in sources.values():
        if source[0] == "a0" and source[2]:
            cuts[("a0", source[1])] = ("const", "0") if source[1] == tie_net \
                else ("net", a0.driver_pin[source[1]], 0, source[1])
    mapped_roots = []
    for pin, source in sorted(sources.items()):
        if source[0] == "a1":
            mapped_roots.append((source[1], source[2]))
        elif source[2]:
            mapped_roots.append((("a0", source[1]), 1))
    for register in new_registers:
        gates, reads = cone_of(d_bit(a1, register))
        logic.update(gates)
        cuts.update(reads)
        mapped_roots.append((d_bit(a1, register), 0))
    mapped_roots = sorted(set(mapped_roots), key=str)
    for key, inverted in mapped_roots:
        if isinstance(key, int) and key not in logic and key not in cuts:
            found = find_cut(key)
            if found is not None:
                cuts[key] = found
            else:
                gates, reads = cone_of(key)
                logic.update(gates)
                cuts.update(reads)
    cells_mapped, port_bits, inputs, input_name = map_logic(work, arguments, mapped_roots, cuts, logic, a1,
                                                            library, free)
    root_index = {root: index for index, root in enumerate(mapped_roots)}
    counts = {}
    for cell in cells_mapped.values():
        kind = cell["type"].split("_ASAP7")[0]
        counts[kind] = counts.get(kind, 0) + 1
    say("mapped: " + ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in SPARE_TYPES)
        + f", {len(new_registers)} SDFHx1, longest new chain {chain_length(cells_mapped)} gates")
    counts["SDFHx1"] = len(new_registers)
    stop_unless_fit(counts, free)

    # Check the rewired netlist with the mapped logic on both stimuli
    def rewired_points(a0_values, a1_values):
        levels = {}
        for key, cut in cuts.items():
            if cut[0] == "net":
                levels[key] = a0_values[cut[3]]
            elif cut[0] == "flop":
                levels[key] = a1_values[key] ^ (0 if cut[2] else mask)
            else:
                levels[key] = mask if cut[1] == "1" else 0
        value = evaluate_mapped(cells_mapped, port_bits, inputs, input_name, levels, spare_library, mask)
        check = Rewiring(a0, compiled, dict(a0_values), points,
                         {key: point_level(a1_values, bit) for key, bit in points.items()}, mask)
        changes = {}
        for pin, source in sources.items():
            if source[0] == "a0" and not source[2]:
                changes[pin] = a0_values[source[1]]
            else:
                root = (source[1], source[2]) if source[0] == "a1" else (("a0", source[1]), 1)
                changes[pin] = value[port_bits[f"o{root_index[root]}"]]
        check.apply(changes)
        failed = check.wrong()
        for register in new_registers:
            root = (d_bit(a1, register), 0)
            difference = value[port_bits[f"o{root_index[root]}"]] ^ a1_values[d_bit(a1, register)]
            if difference:
                failed[("new", register, 0)] = difference
        return failed

    failures = []
    for name, a0_values, a1_values, state_values in (("search", a0_value, a1_value, state),
                                                     ("check", a0_check, a1_check, check_state)):
        failed = rewired_points(a0_values, a1_values)
        say(f"{name} stimulus: {len(failed)} points differ from A1 after the rewiring")
        for key in sorted(failed, key=str)[:8]:
            say(f"  differs: {labels.get(key, key)}")
        for patterns in list(failed.values())[:16]:
            for count in range(4):
                if not patterns:
                    break
                index = (patterns & -patterns).bit_length() - 1
                failures.append(pattern_at(state_values, index))
                patterns &= patterns - 1
    if failures:
        return failures

    # Write the plan for the layout stage. A net is named by its driver pin.
    port_of_bit = {bit: port for port, bit in port_bits.items() if port.startswith("i")}

    def net_reference(bit):
        if isinstance(bit, str):
            if bit == "1":
                raise SystemExit("a1_logic: the plan needs a constant 1, which no spare tie gives")
            return "const 0"
        if bit in driven:
            return f"new a1_net_{bit}"
        cut = cuts[inputs[int(port_of_bit[bit][1:])]]
        if cut[0] == "net":
            instance, pin = cut[1]
            return f"port {pin}" if instance == "port" else f"pin {{{instance}}} {pin}"
        if cut[0] == "flop":
            return f"flop {{{cut[1]}}}"
        if cut[1] == "1":
            raise SystemExit("a1_logic: the plan needs a constant 1, which no spare tie gives")
        return "const 0"

    driven = {cell["connections"]["Y"][0]: name for name, cell in cells_mapped.items()}
    gate_names = {name: f"a1_gate_{index}" for index, name in enumerate(sorted(cells_mapped))}
    plan = ["# Generated by scripts/a1_logic.py: A1 logic ECO plan",
            "# gate NAME TYPE PIN NET ..., flop REGISTER D NET, connect INSTANCE PIN NET, where a NET is",
            "# 'new NAME', 'pin INSTANCE PIN' (the net that pin drives), 'port NAME', 'flop REGISTER'",
            "# (the QN of the spare flop taken for it) or 'const 0' (a spare tie nearby)"]
    for name, cell in sorted(cells_mapped.items(), key=lambda item: gate_names[item[0]]):
        kind = cell["type"].split("_ASAP7")[0]
        pins = " ".join(f"{port} {{{net_reference(bits[0])}}}" for port, bits in sorted(cell["connections"].items()))
        plan.append(f"gate {gate_names[name]} {kind} {pins}")
    for register in new_registers:
        plan.append(f"flop {{{register}}} D {{{net_reference(port_bits[f'o{root_index[(d_bit(a1, register), 0)]}'])}}}")
    for (name, pin), source in sorted(sources.items()):
        if source[0] == "a0" and not source[2]:
            instance, port = a0.driver_pin[source[1]]
            target_net = f"port {port}" if instance == "port" else f"pin {{{instance}}} {port}"
            if source[1] == tie_net:
                target_net = "const 0"
        else:
            root = (source[1], source[2]) if source[0] == "a1" else (("a0", source[1]), 1)
            target_net = net_reference(port_bits[f"o{root_index[root]}"])
        plan.append(f"connect {{{name}}} {pin} {{{target_net}}}")
    with open(os.path.join(work, "a1_plan.txt"), "w") as handle:
        handle.write("\n".join(plan) + "\n")
    say(f"wrote {os.path.join(work, 'a1_plan.txt')}")

    # Prove the rewired netlist equivalent to A1 between the registers
    return prove(arguments, work, a0, a1, library, points, labels, new_registers, cells_mapped, port_bits, inputs,
                 input_name, cuts, sources, root_index, spare_library, variable_index, register_variable, groups_of)


def a1_label(a1, bit):
    for name, net in a1.module_netnames.items():
        if bit in net["bits"] and not name.startswith("$"):
            return name if len(net["bits"]) == 1 else f"{name}[{net['bits'].index(bit)}]"
    return str(bit)


# Assignments of a netlist's gates, with its nets named by a prefix. The
# sources give the expressions of macro outputs, input ports and register
# outputs, and the overrides those of rewired pins.
def gate_lines(netlist, library, prefix, sources, register_source, overrides):
    lines = []

    def net(bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        return f"{prefix}{bit}"

    for bit, key in netlist.outputs.items():
        lines.append(f"  assign {net(bit)} = {sources[key]};")
    for register, cell_name in netlist.registers.items():
        if register not in register_source:
            continue
        connections = netlist.cells[cell_name]["connections"]
        for port, inverted in (("Q", False), ("QN", True)):
            if port in connections and not isinstance(connections[port][0], str):
                lines.append(f"  assign {net(connections[port][0])} = {'~' if inverted else ''}{register_source[register]};")
    for name in netlist.order():
        cell = netlist.cells[name]
        functions = library[cell["type"]][1]
        pins = {pin: overrides.get((name, pin), net(bits[0])) for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}
        for port, function in functions.items():
            if port in cell["connections"]:
                lines.append(f"  assign {net(cell['connections'][port][0])} = {verilog_function(function, pins)};")
    return lines, net


def module_text(name, inputs, outputs, lines, pattern):
    wires = sorted(set(re.findall(pattern, "\n".join(lines))))
    text = [f"module {name} (", ",\n".join([f"  input {port}" for port in inputs] + [f"  output {port}" for port in outputs]),
            ");"]
    text += [f"  wire {wire};" for wire in wires]
    return "\n".join(text + lines + ["endmodule", ""])


def prove(arguments, work, a0, a1, library, points, labels, new_registers, cells_mapped, port_bits, inputs,
          input_name, cuts, sources, root_index, spare_library, variable_index, register_variable, groups_of):
    def plain(text):
        return re.sub(r"\W", "_", text)

    # Name each register by one label of its A1 flop
    a1_cells = {}
    for label, cell_name in a1.registers.items():
        a1_cells.setdefault(cell_name, []).append(label)
    canonical = {}
    for cell_name, names in a1_cells.items():
        chosen = "q_" + plain(min(names))
        for each in names:
            canonical[each] = chosen
    source_names = {key: "s_" + plain(key) for key in set(a0.outputs.values()) | set(a1.outputs.values())}
    input_ports = sorted(set(source_names.values()) | set(canonical.values())
                         | {"q_" + plain(register) for register in a0.registers if register not in canonical})
    output_names = {key: "d_" + plain(labels[key]) for key in points}
    outputs = sorted(output_names.values()) + [f"d_new_{plain(register)}" for register in new_registers]

    # A1 gate netlist
    lines, net = gate_lines(a1, library, "g", source_names, canonical, {})
    for key, bit in points.items():
        lines.append(f"  assign {output_names[key]} = {net(bit)};")
    for register in new_registers:
        lines.append(f"  assign d_new_{plain(register)} = {net(a1.cells[a1.registers[register]]['connections']['D'][0])};")
    gold = module_text("gold", input_ports, outputs, lines, r"\bg\d+\b")

    # Rewired A0 netlist with the mapped spare cells
    register_source = {register: canonical.get(register, "q_" + plain(register)) for register in a0.registers}
    overrides = {}
    mapped_lines = []

    def mapped_net(bit):
        return f"m{bit}" if not isinstance(bit, str) else ("1'b1" if bit == "1" else "1'b0")

    for key in inputs:
        cut = cuts[key]
        if cut[0] == "net":
            value = f"a{cut[3]}"
        elif cut[0] == "flop":
            value = f"~{canonical[cut[1]]}"
        else:
            value = "1'b1" if cut[1] == "1" else "1'b0"
        mapped_lines.append(f"  assign {mapped_net(port_bits[input_name[key]])} = {value};")
    for name, cell in cells_mapped.items():
        pins = {pin: mapped_net(bits[0]) for pin, bits in cell["connections"].items() if pin != "Y"}
        function = spare_library[cell["type"]][1]["Y"]
        mapped_lines.append(f"  assign {mapped_net(cell['connections']['Y'][0])} = {verilog_function(function, pins)};")
    for pin, source in sources.items():
        if source[0] == "a0" and not source[2]:
            overrides[pin] = f"a{source[1]}"
        else:
            root = (source[1], source[2]) if source[0] == "a1" else (("a0", source[1]), 1)
            overrides[pin] = mapped_net(port_bits[f"o{root_index[root]}"])
    lines, net = gate_lines(a0, library, "a", source_names, register_source, overrides)
    lines += mapped_lines
    for key in points:
        name, pin, index = key
        if (name, pin) in overrides:
            value = overrides[(name, pin)]
        elif name == "port":
            value = net(a0.ports[pin]["bits"][index])
        else:
            value = net(a0.cells[name]["connections"][pin][index])
        lines.append(f"  assign {output_names[key]} = {value};")
    for register in new_registers:
        root = (a1.cells[a1.registers[register]]["connections"]["D"][0], 0)
        lines.append(f"  assign d_new_{plain(register)} = {mapped_net(port_bits[f'o{root_index[root]}'])};")
    gate = module_text("gate", input_ports, outputs, lines, r"\b[am]\d+\b")

    folder = os.path.join(work, "proof")
    os.makedirs(folder, exist_ok=True)
    for name, text in (("gold.v", gold), ("gate.v", gate)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("// Generated by scripts/a1_logic.py\n" + text)

    # Build the miter with yosys and prove it with ABC. An undecided proof
    # fails like a counterexample.
    say(f"proof: {len(outputs)} outputs over {len(input_ports)} inputs, miter in {folder}")
    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as handle:
        handle.write("# Generated by scripts/a1_logic.py\n"
                     f"read_verilog {folder}/gold.v {folder}/gate.v\n"
                     "proc\n"
                     "miter -equiv -flatten gold gate miter\n"
                     "hierarchy -top miter\n"
                     "delete t:$scopeinfo\n"
                     "techmap\n"
                     "opt_clean\n"
                     "aigmap\n"
                     f"write_aiger -map {folder}/miter.map {folder}/miter.aig\n")
    if subprocess.run([arguments.yosys, "-q", "-l", os.path.join(folder, "miter.log"), "-s", script],
                      capture_output=True).returncode:
        raise SystemExit("a1_logic: the miter could not be built")
    cex = os.path.join(folder, "cex.txt")
    if os.path.exists(cex):
        os.remove(cex)
    # ABC runs in the proof folder, because iprove leaves cecmiter.aig in
    # its working directory.
    command = f"read_aiger {folder}/miter.aig; strash; print_stats; iprove -v; write_cex -n {cex}"
    run = subprocess.run([arguments.abc, "-c", command], capture_output=True, text=True, cwd=folder)
    with open(os.path.join(folder, "abc.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    text = run.stdout
    for line in text.splitlines():
        if "SATISFIABLE" in line or "UNSATISFIABLE" in line or "UNDECIDED" in line or "i/o =" in line:
            say(f"  abc: {line.strip()}")
    if "UNSATISFIABLE" in text and "SATISFIABLE (" not in text.replace("UNSATISFIABLE", ""):
        say("proof: PASS, the rewired A0 netlist equals the A1 gate netlist at every register, macro and port")
        return None
    if not os.path.exists(cex):
        raise SystemExit("a1_logic: PROOF UNDECIDED, which fails the plan")

    # Read the counterexample back as a pattern of the stimulus
    names = {}
    outputs = {}
    with open(os.path.join(folder, "miter.map")) as handle:
        for line in handle:
            kind, index, bit, name = line.split()
            if kind == "input":
                name = name.lstrip("\\")
                names[int(index)] = name[3:] if name.startswith("in_") else name
            elif kind == "output":
                outputs[int(index)] = name
    with open(cex) as handle:
        lines = handle.read().splitlines()
    say("proof: FAIL, a counterexample was found")
    variable_of = {"s_" + plain(key): index for key, index in variable_index.items()}
    variable_of.update({"q_" + plain(label): index for label, index in register_variable.items()})
    for label, index in register_variable.items():
        if label in canonical:
            variable_of[canonical[label]] = index
    pattern = [0] * len(groups_of)
    for line in lines:
        match = re.match(r"^pi(\d+)@0=([01])$", line)
        if match and int(match.group(1)) in names and names[int(match.group(1))] in variable_of:
            pattern[variable_of[names[int(match.group(1))]]] = int(match.group(2))

    # Send the counterexample and neighbours of it, each with a few bits
    # flipped, so that the next search cannot meet it by chance alone
    rng = np.random.default_rng(len(pattern))
    patterns = [pattern]
    for index in range(NEIGHBOURS):
        flips = rng.random(len(pattern)) < 0.01
        patterns.append([level ^ int(flip) for level, flip in zip(pattern, flips)])
    return patterns


# Stop when a plan needs more spares of a type than the level holds free
def stop_unless_fit(counts, free):
    over = [f"{kind} ({counts.get(kind, 0)} needed, {free.get(kind, 0)} free)" for kind in SPARE_TYPES + ["SDFHx1"]
            if counts.get(kind, 0) > free.get(kind, 0)]
    if over:
        raise SystemExit("a1_logic: PLAN DOES NOT FIT the free spares of " + ", ".join(over))
    say("every spare type fits: " + ", ".join(f"{counts.get(kind, 0)} of {free.get(kind, 0)} {kind}"
                                             for kind in SPARE_TYPES + ["SDFHx1"]))


PATCH_PINS = {"NAND2xp5": ("A", "B"), "NOR2xp33": ("A", "B"), "INVx1": ("A",),
              "AO22x1": ("A1", "A2", "B1", "B2"), "XOR2xp5": ("A", "B")}
SIGNAL_TOKEN = re.compile(r"[A-Za-z_][\w.$]*(?:\[\d+\])?")


# Plan from a patch description. The description names A1 nets, which are
# found on A0 nets by their levels in two stimuli, builds the new terms
# from spare gates, and says which A0 loads take them. Every step is checked
# on both stimuli, and the whole plan is proved at the end.
def plan_patch(arguments, work, a0, a1, library, compiled, groups_of, variable_index, register_variable,
               points, labels, new_registers, spare_library, ties, free, mask):
    states = [stimulus(groups_of, np.random.default_rng(1)), stimulus(groups_of, np.random.default_rng(2))]
    a1_values = [a1.simulate(compiled, state, variable_index, register_variable, mask) for state in states]
    a0_values = [a0.simulate(compiled, state, variable_index, register_variable, mask) for state in states]

    def point_level(values, bit):
        return values[bit] if not isinstance(bit, str) else (mask if bit == "1" else 0)

    sims = [Rewiring(a0, compiled, dict(values), points,
                     {key: point_level(a1_level, bit) for key, bit in points.items()}, mask)
            for values, a1_level in zip(a0_values, a1_values)]
    search, check = sims
    wrong = search.wrong()
    say(f"patch {arguments.patch}: {len(wrong)} points differ from A1 before it")
    tie_net = next((bit for bit, (instance, pin) in a0.driver_pin.items() if instance == ties[0]), None) \
        if ties else None

    a1_bits = {}
    for name, net in a1.module_netnames.items():
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            a1_bits[name if len(net["bits"]) == 1 else f"{name}[{offset + index}]"] = bit
            if len(net["bits"]) == 1:
                a1_bits[f"{name}[{offset}]"] = bit
    flop_q = {}
    for register in new_registers:
        connections = a1.cells[a1.registers[register]]["connections"]
        flop_q[register] = connections["Q"][0] if "Q" in connections else None

    signals = {}
    gates = {}
    order = []
    sources = {}
    flops = {}
    version = [0]
    index_cache = {}

    def fail(text):
        raise SystemExit(f"a1_logic: {arguments.patch}: {text}")

    def strength(bit):
        instance = a0.driver_pin[bit][0]
        found = re.search(r"x(\d+)", a0.cells[instance]["type"]) if instance in a0.cells else None
        return int(found.group(1)) if found else 0

    def normal(value):
        return (value ^ mask, 1) if value & 1 else (value, 0)

    # A0 nets by their level in the search stimulus, rebuilt after each
    # rewiring. Spare outputs and nets behind rewired pins are left out.
    def a0_index():
        if version[0] not in index_cache:
            index_cache.clear()
            tainted = search.downstream({name for name, pin in search.forced})
            found = {}
            for bit, level in search.value.items():
                if isinstance(bit, str) or bit not in a0.driver_pin or bit in tainted \
                        or re.match(r"^spare_\d+_", a0.driver_pin[bit][0]):
                    continue
                key, polarity = normal(level)
                found.setdefault(key, []).append((bit, polarity))
            index_cache[version[0]] = found
        return index_cache[version[0]]

    # Levels of a named value in both stimuli: a signal of the description,
    # the Q of a new register, or an A1 net
    def levels(name):
        if name in signals:
            return signals[name]
        if name in flop_q and flop_q[name] is not None:
            return tuple(values[flop_q[name]] for values in a1_values)
        if name in a1_bits and not isinstance(a1_bits[name], str) and a1_bits[name] in a1_values[0]:
            return tuple(values[a1_bits[name]] for values in a1_values)
        fail(f"no A1 net {name}")

    def expression(text):
        names = []

        def slot(match):
            names.append(match.group(0))
            return f"v[{len(names) - 1}]"

        code = SIGNAL_TOKEN.sub(slot, text)
        result = []
        for stimulus_index in range(2):
            v = [levels(name)[stimulus_index] for name in names]
            result.append(eval(code, {}, {"v": v}) & mask)
        return tuple(result)

    def gate_levels(kind, pins):
        names, code = python_function(spare_library[f"{kind}_ASAP7_75t_{arguments.flavour}"][1]["Y"])
        return tuple(eval(code, {}, {"MASK": mask, **{pin: operand_levels(pins[pin])[stimulus_index]
                                                       for pin in names}}) & mask
                     for stimulus_index in range(2))

    def operand_levels(operand):
        if operand[0] == "const":
            return (0, 0)
        if operand[0] == "gate":
            return gates[operand[1]]["levels"]
        if operand[0] == "flop":
            return tuple(~level & mask for level in levels(operand[1]))
        return tuple(sim.value[operand[1]] for sim in sims)

    def add_gate(name, kind, pins):
        if name in gates:
            fail(f"gate {name} given twice")
        if kind not in PATCH_PINS or sorted(pins) != sorted(PATCH_PINS[kind]):
            fail(f"gate {name}: {kind} takes pins {' '.join(PATCH_PINS.get(kind, ()))}")
        gates[name] = {"kind": kind, "pins": pins, "levels": gate_levels(kind, pins)}
        order.append(name)
        return ("gate", name)

    # An A0 net that carries a value in both stimuli, else its inverse
    # through a spare inverter
    def find_net(want):
        key, polarity = normal(want[0])
        choices = [(bit, found ^ polarity) for bit, found in a0_index().get(key, [])
                   if check.value[bit] == want[1] ^ (mask if found ^ polarity else 0)]
        choices.sort(key=lambda item: (item[1], a0.driver_pin[item[0]][0] == "port", -strength(item[0]), item[0]))
        return choices

    def operand(text):
        if text == "0":
            return ("const",)
        inverted = text.startswith("~")
        name = text.lstrip("~")
        if name in gates:
            if not inverted:
                return ("gate", name)
            return inverse(("gate", name), name)
        if name in flop_q:
            return ("flop", name) if inverted else inverse(("flop", name), name)
        want = levels(name)
        if inverted:
            want = tuple(level ^ mask for level in want)
        choices = find_net(want)
        if choices and choices[0][1] == 0:
            return ("a0", choices[0][0])
        if choices:
            return inverse(("a0", choices[0][0]), name.replace(".", "_").replace("[", "_").replace("]", ""))
        fail(f"no A0 net carries {text}")

    def inverse(source, label):
        if source[0] == "gate" and gates[source[1]]["kind"] == "INVx1":
            return gates[source[1]]["pins"]["A"]
        for name, gate in gates.items():
            if gate["kind"] == "INVx1" and gate["pins"]["A"] == source:
                return ("gate", name)
        name = "inv_" + re.sub(r"\W", "_", label)
        while name in gates:
            name += "_"
        return add_gate(name, "INVx1", {"A": source})

    def describe(operand_value):
        kind = operand_value[0]
        if kind == "a0":
            instance, pin = a0.driver_pin[operand_value[1]]
            return f"A0 net {instance}/{pin}"
        return {"gate": lambda: f"gate {operand_value[1]}", "flop": lambda: f"QN of {operand_value[1]}",
                "const": lambda: "a tie"}[kind]()

    def rewire(changes):
        for sim, stimulus_index in ((search, 0), (check, 1)):
            sim.apply({pin: operand_levels(source)[stimulus_index] for pin, source in changes.items()})
        sources.update(changes)
        version[0] += 1

    # Wrong pattern bits a change puts right in the search stimulus; None
    # when it breaks a point there or in the check stimulus
    def trial(changes):
        new, reached = search.propagate({pin: operand_levels(source)[0] for pin, source in changes.items()})
        gain, broken = search.score(reached)
        if broken:
            return None
        new, reached = check.propagate({pin: operand_levels(source)[1] for pin, source in changes.items()})
        check_gain, check_broken = check.score(reached)
        if check_broken or check_gain < 0:
            return None
        return gain

    repeaters = {}
    for name in a0.comb:
        functions = library[a0.cells[name]["type"]][1]
        if len(functions) == 1:
            text = next(iter(functions.values())).replace(" ", "")
            if re.fullmatch(r"\(?[A-Z]\w*\)?", text):
                repeaters[name] = 0
            elif re.fullmatch(r"!\(?[A-Z]\w*\)?", text):
                repeaters[name] = 1

    def toggled(pin):
        name, port = pin
        bits = a0.cells[name]["connections"].get(port)
        return search.value[bits[0]] ^ mask if bits and not isinstance(bits[0], str) else mask

    # Loads of the A0 nets that carry a value take a new source, in groups
    # of the pins that reach the same points, then one at a time
    def replace(name, positive, negative, every=False, buffered=False):
        want = levels(name.lstrip("~"))
        if name.startswith("~"):
            want = tuple(level ^ mask for level in want)
        key, polarity = normal(want[0])
        family = {}
        for bit, found in list(a0_index().get(key, [])):
            if check.value[bit] == want[1] ^ (mask if found ^ polarity else 0):
                family[bit] = found ^ polarity
        pins = {}
        for bit, flip in family.items():
            for load, pin, index in search.loads.get(bit, []):
                if load == "port" or (load, pin) in search.forced:
                    continue
                if load in repeaters and a0.comb[load][1][0] in family:
                    continue
                pins[(load, pin)] = flip
        say(f"{'move' if every else 'replace'} {name}: {len(family)} A0 nets, {len(pins)} loads")
        if every:
            changes = {pin: negative() if flip else positive for pin, flip in sorted(pins.items())}
            if not changes:
                fail(f"move {name}: no load found")
            rewire(changes)
            for pin, source in sorted(changes.items()):
                say(f"  {pin[0]}/{pin[1]} takes {describe(source)}")
            return
        before = set(sources)
        while True:
            open_pins = {pin: flip for pin, flip in pins.items() if pin not in search.forced}
            # A pin whose move is masked in these patterns still joins the
            # pins that reach the same points when it toggles.
            groups = {}
            for pin, flip in open_pins.items():
                new, reached = search.propagate({pin: search.read_point(pin + (0,)) ^ mask
                                                 if pin + (0,) in search.points else toggled(pin)})
                if reached:
                    groups.setdefault(frozenset(reached), []).append(pin)
            progress = False
            for group in sorted(groups.values(), key=lambda group: (-len(group), sorted(group))):
                tries = [group] + ([[pin] for pin in group] if len(group) > 1 else [])
                for pin_set in tries:
                    if any(pin in search.forced for pin in pin_set):
                        continue
                    changes = {pin: negative() if open_pins[pin] else positive for pin in pin_set}
                    gain = trial(changes)

                    # Show every trial when A1_DEBUG is set
                    if os.environ.get("A1_DEBUG"):
                        new, reached = search.propagate({pin: operand_levels(source)[0] for pin, source in changes.items()})
                        say(f"    try {sorted(changes)}: gain {gain}, {search.score(reached)[1]}, "
                            f"{[labels[key] for key in reached][:6]}")
                    if gain is None or gain <= 0:
                        continue
                    rewire(changes)
                    progress = True
                    for pin, source in sorted(changes.items()):
                        say(f"  {pin[0]}/{pin[1]} takes {describe(source)}")
                    say(f"    {gain} pattern bits put right")
                    break
            if not progress:
                break
        taken = {pin: source for pin, source in sources.items() if pin not in before}
        if not taken:
            fail(f"replace {name}: no load took the new source")
        if buffered:
            drive_through_buffers(family, taken)

    # Where most loads of an A0 buffer took the new source, the buffer's
    # input takes it in their place, and its other loads and the new gates
    # that read it go to the net in front of it. The levels stay as they
    # are, and the buffer keeps driving the long wires.
    def drive_through_buffers(family, taken):
        changed = True
        while changed:
            changed = False
            for inner, flip in sorted(family.items()):
                changed |= drive_through_buffer(family, taken, inner, flip)

    def drive_through_buffer(family, taken, inner, flip):
        buffer = a0.driver.get(inner)
        if buffer is None or repeaters.get(buffer) != 0:
            return False
        cell = a0.cells[buffer]
        input_pin = next(pin for pin, direction in cell["port_directions"].items() if direction == "input")
        outer = cell["connections"][input_pin][0]
        if family.get(outer) != flip or (buffer, input_pin) in search.forced:
            return False
        loads = search.loads.get(inner, [])
        if any(load == "port" or load in repeaters and a0.comb[load][1][0] in family
               and (load, pin) not in search.forced for load, pin, index in loads):
            return False
        moved = [(load, pin) for load, pin, index in loads if (load, pin) in taken]
        kept = [(load, pin) for load, pin, index in loads if (load, pin) not in search.forced]
        sources_moved = {taken[pin] for pin in moved}
        if len(moved) < 2 or 2 * len(moved) < len(moved) + len(kept) or len(sources_moved) != 1:
            return False
        source = sources_moved.pop()
        for sim, stimulus_index in ((search, 0), (check, 1)):
            for pin in moved:
                del sim.forced[pin]
            level = operand_levels(source)[stimulus_index]
            sim.forced[(buffer, input_pin)] = level
            sim.value[inner] = level
            for pin in kept:
                sim.forced[pin] = sim.value[outer]
        for pin in moved:
            del sources[pin]
        sources[(buffer, input_pin)] = source
        for pin in kept:
            sources[pin] = ("a0", outer)
        for gate in gates.values():
            for pin, each in gate["pins"].items():
                if each == ("a0", inner):
                    gate["pins"][pin] = ("a0", outer)
        version[0] += 1
        say(f"  {buffer}/{input_pin} takes {describe(source)} for {len(moved)} loads, "
            f"{len(kept)} other loads go to {describe(('a0', outer))}")
        return True

    def register_cell(register):
        if register not in a0.registers:
            fail(f"no A0 register {register}")
        return a0.registers[register]

    # Read the description
    with open(arguments.patch) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "signal" and len(words) >= 4 and words[2] == "=":
            if words[1] in a1_bits or words[1] in gates:
                fail(f"line {number}: {words[1]} names an A1 net or a gate already")
            signals[words[1]] = expression(" ".join(words[3:]))
        elif kind == "gate" and len(words) >= 5 and len(words) % 2 == 1:
            if words[1] in a1_bits:
                fail(f"line {number}: gate {words[1]} shares its name with an A1 net")
            add_gate(words[1], words[2], {pin: operand(text) for pin, text in zip(words[3::2], words[4::2])})
        elif kind in ("replace", "move") and len(words) in (3, 4, 5):
            buffered = words[-1] == "buffered"
            if buffered:
                words = words[:-1]
            positive = operand(words[2])
            negative_text = words[3] if len(words) == 4 else None
            cached = []

            def negative(text=negative_text, source=positive, cached=cached):
                if not cached:
                    cached.append(operand(text) if text else
                                  inverse(source, "const_one" if source[0] == "const" else source[-1]
                                          if source[0] == "gate" else words[2].lstrip("~")))
                return cached[0]

            if positive[0] == "const" and tie_net is None:
                fail(f"line {number}: no spare tie for {words[2]}")
            replace(words[1], positive, negative, kind == "move", buffered)
        elif kind == "connect" and len(words) == 4:
            cell = register_cell(words[1])
            source = operand(words[3])
            rewire({(cell, words[2]): source})
            say(f"connect {words[1]}/{words[2]} to {describe(source)}")
        elif kind == "flop" and len(words) == 4 and words[2] == "D":
            if words[1] not in new_registers:
                fail(f"line {number}: {words[1]} is no new register of A1")
            flops[words[1]] = operand(words[3])
        else:
            fail(f"line {number}: cannot read '{line.strip()}'")

    # Every gate must still see the levels that it was built on, and no
    # rewired pin may lie in front of the nets its source reads
    failures = []
    for name in order:
        gate = gates[name]
        if gate_levels(gate["kind"], gate["pins"]) != gate["levels"]:
            failures.append(f"the inputs of gate {name} changed after it was built")

    def cone_inputs(source, seen):
        if source[0] == "a0":
            seen.add(source[1])
        elif source[0] == "gate":
            for each in gates[source[1]]["pins"].values():
                cone_inputs(each, seen)
        return seen

    for (name, pin), source in sources.items():
        if search.downstream({name}) & cone_inputs(source, set()):
            failures.append(f"{name}/{pin} closes a loop through its new source")
    for register in new_registers:
        if register not in flops:
            failures.append(f"no flop line for the new register {register}")
            continue
        d_levels = operand_levels(flops[register])
        expected = tuple(values[d_bit(a1, register)] for values in a1_values)
        if d_levels != expected:
            failures.append(f"the D input of {register} differs from A1")
    for name, sim in (("search", search), ("check", check)):
        wrong = sim.wrong()
        for key in sorted(wrong, key=lambda key: labels[key])[:12]:
            say(f"  {name} stimulus, still differs: {labels[key]} in {wrong[key].bit_count()} patterns")
        if wrong:
            failures.append(f"{len(wrong)} points differ from A1 in the {name} stimulus")
    if failures:
        fail("; ".join(failures))
    say(f"every point matches A1 in both stimuli, {len(sources)} pins rewired, {len(gates)} gates")

    # Drop gates that nothing reads, then count the spares
    used = set()
    stack = [source for source in list(sources.values()) + list(flops.values())]
    while stack:
        source = stack.pop()
        if source[0] == "gate" and source[1] not in used:
            used.add(source[1])
            stack.extend(gates[source[1]]["pins"].values())
    for name in [name for name in order if name not in used]:
        say(f"gate {name} is read by nothing and is left out")
    order = [name for name in order if name in used]
    counts = {kind: 0 for kind in SPARE_TYPES}
    for name in order:
        counts[gates[name]["kind"]] += 1
    counts["SDFHx1"] = len(flops)
    driver = {("gate", name): name for name in order}

    def depth(source):
        if source[0] != "gate":
            return 0
        return 1 + max(depth(each) for each in gates[source[1]]["pins"].values())

    say("planned: " + ", ".join(f"{counts[kind]} {kind}" for kind in SPARE_TYPES + ["SDFHx1"])
        + f", longest new chain {max([depth(('gate', name)) for name in order] or [0])} gates")
    stop_unless_fit(counts, free)

    # Write the plan for the layout stage
    def reference(source):
        if source[0] == "gate":
            return f"new a1_net_{source[1]}"
        if source[0] == "flop":
            return f"flop {{{source[1]}}}"
        if source[0] == "const" or source[1] == tie_net:
            return "const 0"
        instance, pin = a0.driver_pin[source[1]]
        return f"port {pin}" if instance == "port" else f"pin {{{instance}}} {pin}"

    plan = [f"# Generated by scripts/a1_logic.py from {arguments.patch}: A1 logic ECO plan",
            "# gate NAME TYPE PIN NET ..., flop REGISTER D NET, connect INSTANCE PIN NET, where a NET is",
            "# 'new NAME', 'pin INSTANCE PIN' (the net that pin drives), 'port NAME', 'flop REGISTER'",
            "# (the QN of the spare flop taken for it) or 'const 0' (a spare tie nearby)"]
    for name in order:
        gate = gates[name]
        pins = " ".join(f"{pin} {{{reference(source)}}}" for pin, source in sorted(gate["pins"].items()))
        plan.append(f"gate a1_{name} {gate['kind']} {pins} Y {{{reference(('gate', name))}}}")
    for register, source in sorted(flops.items()):
        plan.append(f"flop {{{register}}} D {{{reference(source)}}}")
    for (name, pin), source in sorted(sources.items()):
        plan.append(f"connect {{{name}}} {pin} {{{reference(source)}}}")
    with open(os.path.join(work, "a1_plan.txt"), "w") as handle:
        handle.write("\n".join(plan) + "\n")
    say(f"wrote {os.path.join(work, 'a1_plan.txt')}")

    # Hand the plan to the proof in the form of a mapped plan
    suffix = f"_ASAP7_75t_{arguments.flavour}"
    inputs = []
    input_name = {}
    cuts = {}
    port_bits = {}
    bit_of = {}
    counter = [0]

    def fresh():
        counter[0] += 1
        return counter[0]

    def mapped_bit(source):
        if source[0] == "const":
            return "0"
        if source[0] == "gate":
            return bit_of[source]
        key = source
        if key not in bit_of:
            cuts[key] = ("net", a0.driver_pin[source[1]], 0, source[1]) if source[0] == "a0" \
                else ("flop", source[1], True)
            input_name[key] = f"i{len(inputs)}"
            inputs.append(key)
            bit_of[key] = fresh()
            port_bits[input_name[key]] = bit_of[key]
        return bit_of[key]

    for name in order:
        bit_of[("gate", name)] = fresh()
    cells_mapped = {}
    for name in order:
        gate = gates[name]
        connections = {pin: [mapped_bit(source)] for pin, source in gate["pins"].items()}
        connections["Y"] = [bit_of[("gate", name)]]
        cells_mapped[name] = {"type": gate["kind"] + suffix, "connections": connections}
    root_index = {}
    proof_sources = {}
    for (name, pin), source in sources.items():
        if source[0] == "a0":
            proof_sources[(name, pin)] = ("a0", source[1], 0)
        elif source[0] == "const":
            proof_sources[(name, pin)] = ("a0", tie_net, 0)
        else:
            root = (source, 0)
            if root not in root_index:
                root_index[root] = len(root_index)
                port_bits[f"o{root_index[root]}"] = mapped_bit(source)
            proof_sources[(name, pin)] = ("a1", source, 0)
    for register, source in flops.items():
        root = (d_bit(a1, register), 0)
        root_index[root] = len(root_index)
        port_bits[f"o{root_index[root]}"] = mapped_bit(source)

    # Prove the rewired netlist equivalent to A1 between the registers
    started = time.time()
    result = prove(arguments, work, a0, a1, library, points, labels, new_registers, cells_mapped, port_bits, inputs,
                   input_name, cuts, proof_sources, root_index, spare_library, variable_index, register_variable,
                   groups_of)
    say(f"proof took {time.time() - started:.0f} s")
    if result is not None:
        raise SystemExit("a1_logic: PROOF FAILED, the plan is not equivalent to A1")


if __name__ == "__main__":
    main()
