#!/usr/bin/env python3
# A1 logic ECO plan

import argparse
import gzip
import json
import os
import re
import subprocess

import numpy as np

SPARE_TYPES = ["NAND2xp5", "NOR2xp33", "INVx1", "AO22x1", "XOR2xp5"]
PATTERNS = 8192
ACTIVITY = 0.004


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
    # addresses and codes
    constants = np.array(sorted({value << shift for value in range(16) for shift in (0, 2)}), dtype=np.int64)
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


# Write a Liberty file of the spare types and one buffer, under the header
# of the kit's SIMPLE file. ABC reads every Liberty file on its own and
# drops one that keeps fewer than three cell classes, so the INVBUF and AO
# files vanished when -dont_use barred their other cells. Its &nf mapper
# then crashed (signal 11, "ABC failed with status B") for want of an
# inverter and a buffer.
def spare_liberty(lib_files, flavour, path):
    vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour]
    buffer = f"BUFx2_ASAP7_75t_{flavour}"
    wanted = set(spare_names(flavour)) | {buffer}
    header = None
    groups = {}
    for source in sorted(lib_files, key=lambda name: "_SIMPLE_" not in name):
        if not re.search(rf"_(SIMPLE|INVBUF|AO)_{vt}_SS", source):
            continue
        with gzip.open(source, "rt") if source.endswith(".gz") else open(source) as handle:
            text = handle.read()
        cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        if header is None:
            header = re.sub(r"library\s*\(\s*\"?\w+\"?\s*\)", "library (a1_spare)", text[:cells[0].start()], count=1)
        for match in cells:
            if match.group(1) in wanted and match.group(1) not in groups:
                groups[match.group(1)] = text[match.start():braced(text, match.end() - 1) + 1]
    missing = sorted(wanted - set(groups))
    if missing:
        raise SystemExit(f"a1_logic: no Liberty group for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write(header + "".join(groups[name] for name in sorted(groups)) + "\n}\n")
    return buffer


# Map the new logic onto the spare types
def map_logic(work, arguments, roots, cuts, logic, a1, library, spare_cells, lib_files):
    inputs = sorted(cuts, key=str)
    input_name = {bit: f"i{index}" for index, bit in enumerate(inputs)}

    def reference(bit):
        if bit in logic:
            return f"n{bit}"
        cut = cuts[bit]
        if cut[0] == "const":
            return "1'b1" if cut[1] == "1" else "1'b0"
        if (cut[0] == "net" and cut[2]) or (cut[0] == "flop" and not cut[2]):
            return f"~{input_name[bit]}"
        return input_name[bit]

    lines = ["// Generated by scripts/a1_logic.py: new logic of the A1 ECO", "module a1_logic ("]
    lines.append(",\n".join([f"  input i{index}" for index in range(len(inputs))]
                            + [f"  output o{index}" for index in range(len(roots))]))
    lines.append(");")
    for bit in logic:
        lines.append(f"  wire n{bit};")
    for bit, name in logic.items():
        cell = a1.cells[name]
        pins = {pin: reference(bits[0]) for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}
        lines.append(f"  assign n{bit} = {verilog_function(library[cell['type']][1]['Y'], pins)};")
    for index, (register, bit) in enumerate(roots):
        lines.append(f"  assign o{index} = {reference(bit)};")
    lines.append("endmodule")
    with open(os.path.join(work, "a1_logic.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the spare cells' Liberty file beside the plan. It is rebuilt on
    # every run from the kit files.
    spare_lib = os.path.join(work, "a1_spare.lib")
    buffer = spare_liberty(lib_files, arguments.flavour, spare_lib)
    script = os.path.join(work, "a1_map.ys")
    flow = "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put"
    with open(script, "w") as handle:
        handle.write("# Generated by scripts/a1_logic.py\n"
                     f"read_verilog {work}/a1_logic.v\n"
                     "synth -top a1_logic -flatten -noabc\n"
                     f"abc -script {flow} -liberty {spare_lib} -D {os.environ.get('A1_MAP_DELAY', '833')}\n"
                     "opt_clean -purge\n"
                     f"tee -o {work}/a1_map.stat stat\n"
                     f"write_json {work}/a1_mapped.json\n"
                     f"write_verilog -noattr {work}/a1_mapped.v\n")
    if subprocess.run([arguments.yosys, "-q", "-l", os.path.join(work, "a1_map.log"), "-s", script]).returncode:
        raise SystemExit("a1_logic: mapping failed")
    with open(os.path.join(work, "a1_mapped.json")) as handle:
        mapped = json.load(handle)["modules"]["a1_logic"]
    alias = {}
    for name, cell in list(mapped["cells"].items()):
        if cell["type"] == buffer:
            alias[cell["connections"]["Y"][0]] = cell["connections"]["A"][0]
            del mapped["cells"][name]

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for cell in mapped["cells"].values():
        for port in cell["connections"]:
            if port != "Y":
                cell["connections"][port] = [resolve(bit) for bit in cell["connections"][port]]
    for info in mapped["ports"].values():
        info["bits"] = [resolve(bit) for bit in info["bits"]]
    cells_mapped = {}
    for name, cell in mapped["cells"].items():
        if cell["type"] not in spare_cells:
            raise SystemExit(f"a1_logic: mapped cell {cell['type']} is not a spare type")
        cells_mapped[name] = cell
    port_bits = {port: info["bits"][0] for port, info in mapped["ports"].items()}
    return mapped, cells_mapped, port_bits, inputs, input_name


# Evaluate the mapped logic on the A0 nets that it reads and name the
# changed registers whose D input then differs from A1
def check_mapped(cells_mapped, port_bits, inputs, input_name, cuts, roots, a0_value, a1_value, spare_library, mask):
    value = {"0": 0, "1": mask}
    for bit in inputs:
        cut = cuts[bit]
        if cut[0] == "net":
            source = a0_value[cut[3]]
        elif cut[0] == "flop":
            source = a1_value[bit] ^ (0 if cut[2] else mask)
        else:
            source = mask if cut[1] == "1" else 0
        value[port_bits[input_name[bit]]] = source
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
    return [register for index, (register, bit) in enumerate(roots)
            if value[port_bits[f"o{index}"]] != a1_value[bit]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--flavour", default="R")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()
    work = arguments.dir
    mask = (1 << PATTERNS) - 1
    rng = np.random.default_rng(1)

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
    for register in a0_only:
        say(f"  A0 alone: {register}")
    for register in new_registers:
        say(f"  new in A1: {register}")
    if a0_only:
        raise SystemExit("a1_logic: A0 registers missing from the A1 netlist")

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
    say(f"{len(groups_of)} state and input bits, {PATTERNS} patterns")
    state = stimulus(groups_of, rng)

    # Simulate both netlists on the same state
    compiled = {kind: {port: python_function(text) for port, text in library[kind][1].items()}
                for kind in used if not library[kind][0]}
    a0_value = a0.simulate(compiled, state, variable_index, register_variable, mask)
    a1_value = a1.simulate(compiled, state, variable_index, register_variable, mask)

    # Index the A0 nets by value, each under its polarity with bit 0 clear
    def normal(value):
        return (value ^ mask, 1) if value & 1 else (value, 0)

    def active(value):
        count = bin(value).count("1")
        return ACTIVITY * PATTERNS < count < (1 - ACTIVITY) * PATTERNS

    a0_index = {}
    for bit, value in a0_value.items():
        if not isinstance(bit, str) and bit in a0.driver_pin:
            key, polarity = normal(value)
            a0_index.setdefault(key, []).append((bit, polarity))

    # Compare the next state of every register
    def d_bit(netlist, register):
        return netlist.cells[netlist.registers[register]]["connections"]["D"][0]

    changed = [register for register in both
               if a0_value[d_bit(a0, register)] != a1_value[d_bit(a1, register)]]
    say(f"{len(changed)} registers change their next state")
    for register in changed:
        say(f"  changed: {register}")
    if not changed and not new_registers:
        raise SystemExit("a1_logic: the patch changes no register")

    spare_cells = spare_names(arguments.flavour)
    spare_library = read_liberty(lib_files, set(spare_cells))

    # A second stimulus of its own checks every cut again
    state = stimulus(groups_of, np.random.default_rng(2))
    a0_check = a0.simulate(compiled, state, variable_index, register_variable, mask)
    a1_check = a1.simulate(compiled, state, variable_index, register_variable, mask)
    unchanged = [register for register in both if register not in changed
                 and a0_check[d_bit(a0, register)] != a1_check[d_bit(a1, register)]]
    if unchanged:
        raise SystemExit(f"a1_logic: a second stimulus finds more changed registers: {', '.join(unchanged[:8])}")

    # The cone of every changed D input, with each cell's place in order
    roots = [(register, d_bit(a1, register)) for register in changed]
    roots += [(f"new:{register}", d_bit(a1, register)) for register in new_registers]
    region = set()
    stack = [bit for register, bit in roots]
    while stack:
        bit = stack.pop()
        if bit in a1.driver and a1.driver[bit] not in region:
            region.add(a1.driver[bit])
            stack.extend(a1.comb[a1.driver[bit]][0])
    rank = {name: index for index, name in enumerate(a1.order()) if name in region}
    fanout = {}
    for name in region:
        for bit in a1.comb[name][0]:
            fanout.setdefault(bit, []).append(name)
    say(f"the changed cones hold {len(region)} gates")

    # Find the patterns in which a net of the cone reaches a changed D input
    root_bits = {bit for register, bit in roots}

    def care(bit):
        flipped = {bit: a1_value[bit] ^ mask}
        cells = set()
        stack = [bit]
        while stack:
            for name in fanout.get(stack.pop(), []):
                if name not in cells:
                    cells.add(name)
                    stack.extend(a1.comb[name][1])
        for name in sorted(cells, key=rank.get):
            cell = a1.cells[name]
            pins, code = compiled[cell["type"]]["Y"]
            scope = {"MASK": mask}
            for pin in pins:
                source = cell["connections"][pin][0]
                scope[pin] = flipped.get(source, a1_value[source])
            flipped[cell["connections"]["Y"][0]] = eval(code, {}, scope) & mask
        seen = 0
        for root in root_bits:
            if root in flipped:
                seen |= flipped[root] ^ a1_value[root]
        return seen

    # A0 nets as rows of words, for matching under a care set
    a0_bits = [bit for bit in a0_value if not isinstance(bit, str) and bit in a0.driver_pin]
    words = PATTERNS // 64

    def as_words(value):
        return np.frombuffer(value.to_bytes(PATTERNS // 8, "little"), dtype=np.uint64)

    a0_matrix = np.stack([as_words(a0_value[bit]) for bit in a0_bits])

    new_outputs = {}
    for register in new_registers:
        connections = a1.cells[a1.registers[register]]["connections"]
        for port in ("Q", "QN"):
            if port in connections and not isinstance(connections[port][0], str):
                new_outputs[connections[port][0]] = (register, port == "QN")

    # A net is cut where an A0 net carries it, or carries it in every
    # pattern in which it matters. A net that seldom toggles in the
    # stimulus is not trusted as an exact match and is built anew.
    def find_cut(bit, use_care):
        if isinstance(bit, str):
            return ("const", bit)
        if bit in new_outputs:
            return ("flop",) + new_outputs[bit]
        value = a1_value[bit]
        key, polarity = normal(value)
        if key in a0_index and (active(value) or bit not in a1.driver):
            choices = sorted(a0_index[key], key=lambda item: (item[1] != polarity, a0.driver_pin[item[0]][0] == "port"))
            for a0_bit, a0_polarity in choices:
                flip = a0_polarity ^ polarity
                if a0_check[a0_bit] ^ (mask if flip else 0) == a1_check[bit]:
                    return ("net", a0.driver_pin[a0_bit], flip, a0_bit)
        if bit not in a1.driver:
            raise SystemExit(f"a1_logic: no A0 net carries A1 source {a1.outputs.get(bit, bit)}")
        if not use_care:
            return None
        mattering = care(bit)
        ones = bin(value & mattering).count("1")
        zeros = bin(~value & mattering & mask).count("1")
        if min(ones, zeros) < 64:
            return None
        care_words = as_words(mattering)
        target = as_words(value)
        for flip in (0, 1):
            wanted = target ^ np.uint64(0xFFFFFFFFFFFFFFFF) if flip else target
            rows = np.nonzero(~((a0_matrix ^ wanted) & care_words).any(axis=1))[0]
            if len(rows):
                a0_bit = a0_bits[rows[0]]
                return ("net", a0.driver_pin[a0_bit], flip, a0_bit)
        return None

    no_care = set()
    for attempt in range(8):
        cuts = {}
        logic = {}
        stack = [bit for register, bit in roots]
        while stack:
            bit = stack.pop()
            if bit in cuts or bit in logic:
                continue
            cut = find_cut(bit, bit not in no_care and bit not in root_bits)
            if cut is not None:
                cuts[bit] = cut
                continue
            name = a1.driver[bit]
            logic[bit] = name
            stack.extend(a1.comb[name][0])
        cells = sorted(set(logic.values()))
        kinds = {}
        for name in cells:
            kinds[a1.cells[name]["type"]] = kinds.get(a1.cells[name]["type"], 0) + 1
        say(f"new logic: {len(cells)} gates over {len(cuts)} A0 nets and new flops "
            f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))})")
        mapped, cells_mapped, port_bits, inputs, input_name = map_logic(work, arguments, roots, cuts, logic, a1,
                                                                         library, spare_cells, lib_files)

        # Check the mapped logic on the A0 nets that it reads, in both stimuli
        failed = set()
        for a0_values, a1_values in ((a0_value, a1_value), (a0_check, a1_check)):
            failed |= set(check_mapped(cells_mapped, port_bits, inputs, input_name, cuts, roots, a0_values,
                                       a1_values, spare_library, mask))
        if not failed:
            break
        say(f"  {len(failed)} D inputs differ, so the cuts under care sets in their cones are withdrawn")
        for register in failed:
            stack = [dict(roots)[register]]
            while stack:
                bit = stack.pop()
                if bit in cuts and len(cuts[bit]) > 3:
                    no_care.add(bit)
                elif bit in logic:
                    stack.extend(a1.comb[logic[bit]][0])
    else:
        raise SystemExit("a1_logic: the mapped logic does not match A1")
    say("mapped logic on the A0 nets matches every changed D input in both stimuli")
    driven = {cell["connections"]["Y"][0]: name for name, cell in cells_mapped.items()}

    # Write the plan for the layout stage. A net is named by its driver pin.
    port_of_bit = {bit: port for port, bit in port_bits.items() if port.startswith("i")}

    def net_reference(bit):
        if isinstance(bit, str):
            return f"const {bit}"
        if bit in driven:
            return f"new a1_net_{bit}"
        cut = cuts[inputs[int(port_of_bit[bit][1:])]]
        if cut[0] == "net":
            instance, pin = cut[1]
            return f"port {pin}" if instance == "port" else f"pin {{{instance}}} {pin}"
        if cut[0] == "flop":
            return f"flop {{{cut[1]}}}"
        return f"const {cut[1]}"

    counts = {}
    plan = ["# Generated by scripts/a1_logic.py: A1 logic ECO plan",
            "# gate NAME TYPE PIN NET ..., flop REGISTER D NET, connect INSTANCE PIN NET, where a NET is",
            "# 'new NAME', 'pin INSTANCE PIN' (the net that pin drives), 'port NAME', 'flop REGISTER'",
            "# (the QN of the spare flop taken for it) or 'const 0|1'"]
    for index, (name, cell) in enumerate(sorted(cells_mapped.items())):
        kind = cell["type"].split("_ASAP7")[0]
        counts[kind] = counts.get(kind, 0) + 1
        pins = " ".join(f"{port} {{{net_reference(bits[0])}}}" for port, bits in sorted(cell["connections"].items()))
        plan.append(f"gate a1_gate_{index} {kind} {pins}")
    for index, (register, bit) in enumerate(roots):
        target = net_reference(port_bits[f"o{index}"])
        if register.startswith("new:"):
            plan.append(f"flop {{{register[4:]}}} D {{{target}}}")
        else:
            plan.append(f"connect {{{a0.registers[register]}}} D {{{target}}}")
    with open(os.path.join(work, "a1_plan.txt"), "w") as handle:
        handle.write("\n".join(plan) + "\n")
    say("spare cells needed: " + ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in SPARE_TYPES)
        + f", {len(new_registers)} SDFHx1")
    say(f"wrote {os.path.join(work, 'a1_plan.txt')}")


if __name__ == "__main__":
    main()
