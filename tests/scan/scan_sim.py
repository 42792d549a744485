#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_sim.py : scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
REPO = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

LIBERTY_GROUPS = ["AO_{vt}_TT_nldm_211120", "INVBUF_{vt}_TT_nldm_220122", "OA_{vt}_TT_nldm_211120",
                  "SIMPLE_{vt}_TT_nldm_211120", "SEQ_{vt}_TT_nldm_220123"]
VTS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]

# Top-level ports and their values in shift
LEVELS = {
    "slice": {"module": "vbw_slice", "chains": 4,
              "clocks": ["clk"], "held": {"scan_en": 1, "rst_n": 1}},
    "top": {"module": "vbw_top", "chains": 36,
            "clocks": ["clk_core", "clk_fabric"],
            "held": {"scan_en": 1, "rst_core_n": 1, "rst_fabric_n": 1}},
}


class CheckError(Exception):
    pass


def log(text):
    print(text, flush=True)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def liberty_files():
    files = []
    for vt in VTS:
        for group in LIBERTY_GROUPS:
            stem = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt) + ".lib")
            for path in (stem, stem + ".gz"):
                if os.path.exists(path):
                    files.append(path)
                    break
            else:
                raise CheckError("missing Liberty file " + stem)
    return files


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = pin = group = None
    depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'(cell|pin|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = {"pins": {}, "ff": None, "latch": None}
                    cells[name] = cell
                    depth = 1
                    group = None
                elif cell is not None and kind == "pin" and depth == 1:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                    depth = 2
                    group = "pin"
                elif cell is not None and kind in ("ff", "latch") and depth == 1:
                    cell[kind] = {"vars": [v.strip() for v in name.split(",")]}
                    depth = 2
                    group = kind
                else:
                    if depth == 1:
                        group = None
                    depth += text.count("{") - text.count("}")
                continue
            if cell is None:
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if depth == 1 and text.endswith("{"):
                group = None
            if attribute and depth == 2:
                key, value = attribute.groups()
                if group == "pin" and key in ("direction", "function"):
                    pin[key] = value.strip()
                elif group in ("ff", "latch"):
                    cell[group][key] = value.strip()
            depth += text.count("{") - text.count("}")
            if depth <= 0:
                cell = None
                depth = 0
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def or_expr():
        node = and_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_expr())
        return node

    def and_expr():
        node = xor_expr()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_expr())
        return node

    def xor_expr():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise CheckError("bad Liberty function " + text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = or_expr()
    if peek() is not None:
        raise CheckError("bad Liberty function " + text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def load_cells():
    cells = {}
    for path in liberty_files():
        cells.update(read_liberty(path))
    for name, cell in cells.items():
        cell["inputs"] = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
        cell["outputs"] = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
        cell["trees"] = {p: parse_function(d["function"]) for p, d in cell["pins"].items()
                         if d["direction"] == "output" and d["function"]}
        if name.startswith("ICG"):
            cell["kind"] = "gate"
        elif cell["ff"]:
            cell["kind"] = "ff"
        elif cell["latch"]:
            cell["kind"] = "latch"
        else:
            cell["kind"] = "comb"
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:=]")


def clean(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.buses = {}
        self.insts = []
        self.assigns = {}

    def bus_bits(self, name):
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


def parse_expression(tokens, index, module):
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(tokens, index, module)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(width)))], index + 1
    name = clean(token)
    if index + 1 < len(tokens) and tokens[index + 1] == "[" and not token.startswith("\\"):
        if tokens[index + 3] != "]":
            raise CheckError("part select %s[...] in module %s" % (name, module.name))
        return ["%s[%s]" % (name, tokens[index + 2])], index + 4
    if name in module.buses:
        return module.bus_bits(name), index + 1
    return [name], index + 1


def read_netlist(path):
    if not os.path.exists(path):
        raise CheckError("missing netlist " + path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for body in text.split("endmodule"):
        if not body.strip():
            continue
        module = None
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                module = Module(clean(tokens[1]))
                modules[module.name] = module
                module.order = [clean(t) for t in tokens[2:] if t not in "(),"]
            elif head in ("input", "output", "inout", "wire"):
                rest = tokens[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = clean(token)
                    if width:
                        module.buses[name] = width
                    if head != "wire":
                        module.ports[name] = head
            elif head == "assign":
                split = tokens.index("=")
                left, _ = parse_expression(tokens[1:split], 0, module)
                right, _ = parse_expression(tokens[split + 1:], 0, module)
                for bit_left, bit_right in zip(left, right):
                    module.assigns[bit_left] = bit_right
            else:
                master, name = head, clean(tokens[1])
                connections = {}
                index = 3
                while index < len(tokens) and tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        bits = []
                    else:
                        bits, index = parse_expression(tokens, index, module)
                    connections[pin] = bits
                    index += 1
                    if index < len(tokens) and tokens[index] == ",":
                        index += 1
                module.insts.append((master, name, connections))
    return modules


# ----------------------------------------------------------------------------
# Design: hierarchy, drivers, constants
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, cells, top, held):
        self.modules = modules
        self.cells = cells
        self.held = held
        self.drivers = {}
        self.constant_memo = {}
        self.clock_memo = {}
        self.contexts = {"": (top, None, None)}
        self.scan_flops = []
        self.unknown_masters = set()
        self.expand("", top)

    def port_bits(self, module, port):
        return module.bus_bits(port) if port in module.buses else [port]

    def expand(self, path, module_name):
        module = self.modules[module_name]
        if module_name not in self.drivers:
            drivers = {}
            for bit, source in module.assigns.items():
                drivers[bit] = ("assign", source)
            for port, direction in module.ports.items():
                if direction == "input":
                    for bit in self.port_bits(module, port):
                        drivers[bit] = ("port", bit)
            for number, (master, name, connections) in enumerate(module.insts):
                if master in self.modules:
                    child = self.modules[master]
                    outputs = [p for p, d in child.ports.items() if d == "output"]
                elif master in self.cells:
                    outputs = self.cells[master]["outputs"]
                else:
                    self.unknown_masters.add(master)
                    continue
                for pin in outputs:
                    for position, bit in enumerate(connections.get(pin, [])):
                        drivers[bit] = ("inst", number, pin, position)
            self.drivers[module_name] = drivers
        for number, (master, name, connections) in enumerate(module.insts):
            if master in self.modules:
                child_path = path + name + "/"
                self.contexts[child_path] = (master, path, number)
                self.expand(child_path, master)
            elif master.startswith("SDF"):
                self.scan_flops.append((path, name))

    def module(self, path):
        return self.modules[self.contexts[path][0]]

    def instance(self, path, number):
        return self.module(path).insts[number]

    def driver(self, path, bit):
        return self.drivers[self.contexts[path][0]].get(bit)

    def child_bit(self, master, pin, position):
        return self.port_bits(self.modules[master], pin)[position]

    def parent_bit(self, path, bit):
        module_name, parent, number = self.contexts[path]
        child = self.modules[module_name]
        master, name, connections = self.modules[self.contexts[parent][0]].insts[number]
        port = bit.split("[")[0] if bit not in child.ports else bit
        bits = self.port_bits(child, port)
        connected = connections.get(port, [])
        if len(connected) != len(bits):
            raise CheckError("%s%s: port %s has %d of %d bits connected"
                             % (parent, name, port, len(connected), len(bits)))
        return parent, connected[bits.index(bit)]

    def source(self, path, bit):
        """The net's source after assigns, hierarchy and port crossings."""
        for _ in range(1000):
            if bit.startswith("1'b"):
                return ("const", int(bit[-1]))
            found = self.driver(path, bit)
            if found is None:
                return ("open", path, bit)
            if found[0] == "assign":
                bit = found[1]
            elif found[0] == "port":
                if path == "":
                    return ("port", bit)
                path, bit = self.parent_bit(path, bit)
            else:
                number, pin, position = found[1:]
                master, name, connections = self.instance(path, number)
                if master in self.modules:
                    path = path + name + "/"
                    bit = self.child_bit(master, pin, position)
                else:
                    return ("cell", path, number, pin)
        raise CheckError("assignment loop at %s%s" % (path, bit))

    def input_bit(self, path, number, pin):
        connected = self.instance(path, number)[2].get(pin, [])
        return connected[0] if connected else None

    def constant(self, path, bit):
        """Value of a net in shift mode, or None when it is not constant."""
        if bit is None:
            return None
        key = (path, bit)
        if key in self.constant_memo:
            return self.constant_memo[key]
        self.constant_memo[key] = None
        found = self.source(path, bit)
        value = None
        if found[0] == "const":
            value = found[1]
        elif found[0] == "port":
            value = self.held.get(found[1])
        elif found[0] == "cell":
            _, cell_path, number, pin = found
            cell = self.cells[self.instance(cell_path, number)[0]]
            if cell["kind"] == "comb" and pin in cell["trees"]:
                values = {}
                for name in cell["inputs"]:
                    values[name] = self.constant(cell_path, self.input_bit(cell_path, number, name))
                    if values[name] is None:
                        break
                else:
                    value = evaluate(cell["trees"][pin], values)
        self.constant_memo[key] = value
        return value

    def through(self, path, number, pin):
        """The one varying input of a combinational cell, and whether it inverts."""
        master = self.instance(path, number)[0]
        cell = self.cells[master]
        values, varying = {}, []
        for name in cell["inputs"]:
            values[name] = self.constant(path, self.input_bit(path, number, name))
            if values[name] is None:
                varying.append(name)
        if len(varying) != 1 or pin not in cell["trees"]:
            raise CheckError("%s%s (%s) has %d varying inputs in shift"
                             % (path, self.instance(path, number)[1], master, len(varying)))
        outputs = []
        for value in (0, 1):
            values[varying[0]] = value
            outputs.append(evaluate(cell["trees"][pin], values))
        if outputs[0] == outputs[1]:
            raise CheckError("%s%s (%s) is held at %d in shift"
                             % (path, self.instance(path, number)[1], master, outputs[0]))
        return varying[0], outputs == [1, 0]

    def clock(self, path, number, pin):
        """Root port of a clock pin and the number of inversions on the way."""
        bit = self.input_bit(path, number, pin)
        start = (path, bit)
        trail = []
        inverted = 0
        for _ in range(200):
            if (path, bit) in self.clock_memo:
                root, base = self.clock_memo[(path, bit)]
                break
            trail.append(((path, bit), inverted))
            found = self.source(path, bit)
            if found[0] == "port":
                root, base = found[1], 0
                break
            if found[0] != "cell":
                root, base = "none", 0
                break
            _, path, number, pin = found
            master = self.instance(path, number)[0]
            cell = self.cells[master]
            if cell["kind"] == "gate":
                enable = [self.constant(path, self.input_bit(path, number, name)) for name in ("ENA", "SE")]
                if 1 not in enable:
                    root, base = "gated:" + path + self.instance(path, number)[1], 0
                    break
                bit = self.input_bit(path, number, "CLK")
            elif cell["kind"] == "comb":
                name, inverts = self.through(path, number, pin)
                inverted += inverts
                bit = self.input_bit(path, number, name)
            else:
                root, base = "none", 0
                break
        else:
            raise CheckError("clock trace too deep from %s%s" % start)
        for key, before in trail:
            self.clock_memo[key] = (root, (base + inverted - before) % 2)
        return self.clock_memo[start] if start in self.clock_memo else (root, base % 2)


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def sequential_parity(cell, input_pin, output_pin, held):
    """Whether a scan flop or latch inverts from input_pin to output_pin."""
    group = cell["ff"] or cell["latch"]
    state, complement = group["vars"]
    result = []
    for value in (0, 1):
        if cell["ff"]:
            outcomes = set()
            for data in (0, 1):
                values = dict(held)
                values[input_pin] = value
                values["D"] = data if input_pin != "D" else value
                outcomes.add(evaluate(parse_function(group["next_state"]), values))
            if len(outcomes) != 1:
                raise CheckError("the scan flop depends on D with SE = 1")
            next_state = outcomes.pop()
        else:
            next_state = evaluate(parse_function(group["data_in"]), {input_pin: value})
        result.append(evaluate(cell["trees"][output_pin], {state: next_state, complement: 1 - next_state}))
    if result[0] == result[1]:
        raise CheckError("sequential cell output does not follow %s" % input_pin)
    return result == [1, 0]


def trace_chain(design, out_port):
    """Walk back from a scan output port to its scan input port."""
    elements = []
    inverted = 0
    path, bit = "", out_port
    found = design.source(path, bit)
    visited = set()
    while True:
        if found[0] == "port":
            return {"in": found[1], "elements": list(reversed(elements)), "inverted": inverted % 2}
        if found[0] == "const":
            raise CheckError("tied to %d" % found[1])
        if found[0] == "open":
            raise CheckError("open at net %s%s" % (found[1], found[2]))
        _, path, number, pin = found
        master, name, connections = design.instance(path, number)
        if (path, name) in visited:
            raise CheckError("loops at %s%s" % (path, name))
        visited.add((path, name))
        cell = design.cells[master]
        if cell["kind"] == "ff" and "SI" in cell["inputs"]:
            se = design.constant(path, design.input_bit(path, number, "SE"))
            if se != 1:
                raise CheckError("scan flop %s%s has SE %s in shift" % (path, name, se))
            inverts = sequential_parity(cell, "SI", pin, {"SE": 1})
            elements.append(("flop", path, name, number))
            next_pin = "SI"
        elif cell["kind"] == "latch":
            inverts = sequential_parity(cell, "D", pin, {})
            elements.append(("latch", path, name, number))
            next_pin = "D"
        elif cell["kind"] == "comb":
            next_pin, inverts = design.through(path, number, pin)
        else:
            raise CheckError("passes %s%s (%s), which has no scan input" % (path, name, master))
        inverted += inverts
        bit = design.input_bit(path, number, next_pin)
        if bit is None:
            raise CheckError("open at %s%s/%s" % (path, name, next_pin))
        found = design.source(path, bit)


def trace_design(design, level):
    chains = []
    failures = []
    on_chain = {}
    for index in range(level["chains"]):
        out_port = "scan_out[%d]" % index
        entry = {"index": index, "out": out_port, "error": None}
        try:
            chain = trace_chain(design, out_port)
            entry.update(chain)
            flops = [e for e in chain["elements"] if e[0] == "flop"]
            latches = [e for e in chain["elements"] if e[0] == "latch"]
            entry["length"] = len(flops)
            entry["through"] = ",".join(sorted({e[1].rstrip("/") or "own" for e in flops}))
            entry["latches"] = len(latches)
            roots = set()
            for kind, path, name, number in flops:
                roots.add(design.clock(path, number, "CLK"))
                on_chain.setdefault((path, name), []).append(index)
            entry["clock"] = ",".join(sorted("%s%s" % (r, " inverted" if i else "") for r, i in roots))
            if chain["in"] != "scan_in[%d]" % index:
                raise CheckError("starts at %s" % chain["in"])
            if len(roots) != 1:
                raise CheckError("mixes clocks %s" % entry["clock"])
            root = next(iter(roots))
            if not root[0].startswith("clk"):
                raise CheckError("has flops clocked from %s" % root[0])
            if chain["elements"] and chain["elements"][0][0] == "latch":
                raise CheckError("starts with a latch")
            for kind, path, name, number in latches:
                if design.clock(path, number, "CLK") != root:
                    raise CheckError("lockup %s%s is not clocked like the flops" % (path, name))
        except CheckError as error:
            entry["error"] = str(error)
            failures.append("scan_out[%d]: %s" % (index, error))
        chains.append(entry)
    missing = [key for key in design.scan_flops if key not in on_chain]
    shared = [key for key, value in on_chain.items() if len(value) > 1]
    if missing:
        failures.append("%d scan flops on no chain, first %s%s" % (len(missing), *missing[0]))
    if shared:
        failures.append("%d scan flops on two chains, first %s%s" % (len(shared), *shared[0]))
    return chains, failures, len(design.scan_flops)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_models(design, out_dir):
    """Cell models from the kit's Liberty, plus clock gates and macros."""
    models = []
    used = set()
    for module in design.modules.values():
        used.update(master for master, _, _ in module.insts)
    cell_file = os.path.join(out_dir, "cells.v")
    script = " ".join("read_liberty -ignore_miss_func -ignore_miss_dir %s;" % path for path in liberty_files())
    with open(os.path.join(out_dir, "yosys.log"), "w") as yosys_log:
        status = subprocess.call(["yosys", "-q", "-p", script + " write_verilog -noattr " + cell_file],
                                 stdout=yosys_log, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, TMPDIR="/tmp"))
    if status != 0 or not os.path.exists(cell_file):
        raise CheckError("yosys read_liberty failed, see %s/yosys.log" % out_dir)
    with open(cell_file) as handle:
        modelled = set(re.findall(r"^module (\S+)\(", handle.read(), flags=re.M))
    models.append(cell_file)

    # Clock gates: read_liberty gives none, so each size takes the same model
    with open(os.path.join(REPO, "tests", "models", "ICGx1_ASAP7_75t_R.v")) as handle:
        gate_model = handle.read()
    gate_file = os.path.join(out_dir, "clock_gates.v")
    with open(gate_file, "w") as handle:
        for master in sorted(m for m in used if m.startswith("ICG")):
            if design.cells.get(master, {}).get("inputs") and \
                    sorted(design.cells[master]["inputs"] + design.cells[master]["outputs"]) != \
                    ["CLK", "ENA", "GCLK", "SE"]:
                raise CheckError("clock gate %s has other pins" % master)
            handle.write(gate_model.replace("module ICGx1_ASAP7_75t_R", "module " + master))
            modelled.add(master)
    models.append(gate_file)

    # Macros: the kit's models without their specify blocks
    for macro in MACROS:
        if macro not in used:
            continue
        source = os.path.join(PLATFORM, "verilog", macro + ".v")
        if not os.path.exists(source):
            raise CheckError("missing kit model " + source)
        with open(source) as handle:
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", handle.read(), flags=re.S)
        target = os.path.join(out_dir, macro + ".v")
        with open(target, "w") as handle:
            handle.write(text)
        models.append(target)
        modelled.add(macro)

    # Physical cells without pins
    stub_file = os.path.join(out_dir, "physical.v")
    with open(stub_file, "w") as handle:
        for master in sorted(used - modelled - set(design.modules)):
            if any(any(connections.values()) for module in design.modules.values()
                   for m, _, connections in module.insts if m == master):
                raise CheckError("no simulation model for %s" % master)
            handle.write("module %s;\nendmodule\n" % master)
    models.append(stub_file)
    return models


def simulate(level_name, netlists, models, out_dir, cycles, threads):
    level = LEVELS[level_name]
    build_dir = os.path.join(out_dir, "obj")
    shutil.rmtree(build_dir, ignore_errors=True)
    trace_file = os.path.join(out_dir, "shift.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    defines = ["+define+SCAN_CHAINS=%d" % level["chains"], "+define+SCAN_CYCLES=%d" % cycles,
               "+define+SCAN_TRACE=\"%s\"" % trace_file]
    options = []
    if level_name == "top":
        defines.append("+define+SCAN_TOP")

        # The slice is built once as a library of its own. Flat, Verilator
        # orders all eight copies together and had not finished in 20 minutes.
        config = os.path.join(out_dir, "slice.vlt")
        with open(config, "w") as handle:
            handle.write('`verilator_config\nhier_block -module "vbw_slice"\n')
        options = ["--hierarchical", config]

        # A parallel make launched the slice's Verilator run twice, and the
        # library of the second run was left out of the link, so the
        # hierarchical build runs one job at a time.
        threads = 1
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD",
               "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-PINMISSING",
               "--top-module", "scan_tb", "-Mdir", build_dir, "-j", str(threads),
               "--x-assign", "0", "--x-initial", "0", "-CFLAGS", "-O0", *options, *defines,
               *models, *netlists, os.path.join(REPO, "tests", "scan", "scan_tb.sv")]
    started = time.time()
    with open(os.path.join(out_dir, "build.log"), "w") as build_log:
        try:
            status = subprocess.call(command, stdout=build_log, stderr=subprocess.STDOUT,
                                     env=dict(os.environ, MAKEFLAGS="-j%d" % threads), timeout=3600)
        except subprocess.TimeoutExpired:
            raise CheckError("verilator build time-out, see %s/build.log" % out_dir)
    built = time.time()
    if status != 0:
        raise CheckError("verilator build failed with status %d, see %s/build.log" % (status, out_dir))
    with open(os.path.join(out_dir, "run.log"), "w") as run_log:
        try:
            status = subprocess.call([os.path.join(build_dir, "Vscan_tb")], stdout=run_log,
                                     stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            raise CheckError("simulation time-out, see %s/run.log" % out_dir)
    log("scan-sim: build %.0f s, run %.0f s" % (built - started, time.time() - built))
    if status != 0:
        raise CheckError("simulation ended with status %d, see %s/run.log" % (status, out_dir))
    with open(os.path.join(out_dir, "run.log")) as handle:
        if "scan_tb: end of shift" not in handle.read():
            raise CheckError("simulation did not reach its end, see %s/run.log" % out_dir)
    inputs, outputs = [], []
    with open(trace_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise CheckError("unparsed line in %s: %s" % (trace_file, line.strip()))
            inputs.append(int(fields[0], 16))
            outputs.append(int(fields[1], 16))
    if len(inputs) != cycles:
        raise CheckError("%s holds %d of %d cycles" % (trace_file, len(inputs), cycles))
    return inputs, outputs


def measure(inputs, outputs, index, window):
    """Every delay and polarity under which the output repeats the input."""
    sent = [(value >> index) & 1 for value in inputs]
    seen = [(value >> index) & 1 for value in outputs]
    fits = []
    for delay in range(1, len(sent) - window + 1):
        for polarity in (0, 1):
            if all(seen[t] == sent[t - delay] ^ polarity for t in range(delay, len(sent))):
                fits.append((delay, polarity))
    return fits


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def load(level_name, netlists):
    level = LEVELS[level_name]
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if level["module"] not in modules:
        raise CheckError("no module %s in %s" % (level["module"], " ".join(netlists)))
    cells = load_cells()
    design = Design(modules, cells, level["module"], level["held"])
    connected = {master for module in modules.values() for master, _, connections in module.insts
                 if any(connections.values())}
    unknown = (design.unknown_masters - set(MACROS)) & connected
    if unknown:
        raise CheckError("cells without a Liberty function: " + " ".join(sorted(unknown)))
    return design


def check(arguments):
    level_name = arguments.level
    level = LEVELS[level_name]
    os.makedirs(arguments.out, exist_ok=True)
    design = load(level_name, arguments.netlist)
    chains, failures, flop_count = trace_design(design, level)
    lengths = [c["length"] for c in chains if "length" in c]
    log("scan-sim: %s, %d scan flops, %d chains traced in the netlist" % (level_name, flop_count, len(lengths)))

    window = 256
    cycles = max(lengths + [flop_count // level["chains"] + 1]) + window + 8
    results = {}
    try:
        models = write_models(design, arguments.out)
        inputs, outputs = simulate(level_name, arguments.netlist, models, arguments.out, cycles,
                                   arguments.threads)
        for chain in chains:
            results[chain["index"]] = measure(inputs, outputs, chain["index"], window)
    except CheckError as error:
        failures.append("simulation: %s" % error)

    # A chain passes when the shift fits exactly one delay and polarity, and
    # those are the flop count and inversion parity traced in the netlist.
    log("%-13s %-13s %-19s %-12s %7s %7s %-10s %-18s %s" % (
        "input", "output", "flops", "clock", "length", "lockups", "expected", "measured", "result"))
    for chain in chains:
        index = chain["index"]
        expected = "-"
        if chain["error"] is None:
            expected = "inverting" if chain["inverted"] else "true"
        measured = "-"
        if index in results:
            fits = results[index]
            if len(fits) == 1:
                measured = "%d %s" % (fits[0][0], "inverting" if fits[0][1] else "true")
            else:
                measured = "%d fits" % len(fits)
        passed = chain["error"] is None and index in results and \
            results[index] == [(chain["length"], chain["inverted"])]
        if chain["error"] is None and index in results and not passed:
            failures.append("%s: the shift gives %s, the netlist %d %s"
                            % (chain["out"], measured, chain["length"], expected))
        log("%-13s %-13s %-19s %-12s %7s %7s %-10s %-18s %s" % (
            "scan_in[%d]" % index, chain["out"], chain.get("through", "-"), chain.get("clock", "-"),
            chain.get("length", "-"),
            chain.get("latches", "-"), expected, measured, "PASS" if passed else "FAIL"))
    for failure in failures:
        log("scan-sim: FAIL " + failure)
    if failures:
        return 1
    log("scan-sim: PASS, %d chains, %d flops, every flop on one chain" % (len(chains), flop_count))
    return 0


def damage(arguments):
    """Copy a netlist with the scan inputs of two chains' middle flops swapped."""
    design = load(arguments.level, [arguments.netlist])
    picked = []
    for index in arguments.chains:
        try:
            chain = trace_chain(design, "scan_out[%d]" % index)
        except CheckError as error:
            raise CheckError("scan_out[%d]: %s" % (index, error))
        flops = [e for e in chain["elements"] if e[0] == "flop" and e[1] == ""]
        if not flops:
            raise CheckError("chain %d has no flop of its own in this netlist" % index)
        picked.append(flops[len(flops) // 2][2])
    with open(arguments.netlist) as handle:
        text = handle.read()
    connections = []
    spans = []
    for name in picked:
        escaped = ("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else (name + " ")
        start = text.find(" " + escaped + " (")
        if start < 0:
            raise CheckError("instance %s not found in the text" % name)
        end = text.find(";", start)
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not match:
            raise CheckError("no SI connection on %s" % name)
        connections.append(match.group(1))
        spans.append((start + match.start(1), start + match.end(1)))
    for (start, end), replacement in sorted(zip(spans, reversed(connections)), reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    log("scan-damage: SI of %s and %s swapped in %s" % (picked[0], picked[1], arguments.out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--level", choices=sorted(LEVELS), required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--threads", type=int, default=2)
    run.add_argument("netlist", nargs="+")
    hurt = commands.add_parser("damage")
    hurt.add_argument("--level", choices=sorted(LEVELS), required=True)
    hurt.add_argument("--chains", type=int, nargs=2, default=[1, 2])
    hurt.add_argument("--out", required=True)
    hurt.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else damage(arguments)
    except CheckError as error:
        log("scan-sim: FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
