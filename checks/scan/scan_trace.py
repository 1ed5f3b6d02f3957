#!/usr/bin/env python3
# ==============================================================================
# scan_trace.py  Scan chain trace and shift testbench generator
# ==============================================================================

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys

CHAINS = 8
MARGIN = 256
PERIOD_NS = 10
KIT_LIB = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIB_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLOCK_OF_CHAIN = {0: "cfg_clk"}
SCAN_ENABLE = "scan_en"
ME = os.path.basename(__file__)


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIB_ITEM = re.compile(
    r'^\s*(cell|pin|pg_pin|ff|latch|statetable)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{'
    r'|^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;'
    r'|^\s*(clock_gating_integrated_cell)\s*:', re.M)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = pin = None
    for match in LIB_ITEM.finditer(text):
        group, name, attribute, value, gating = match.groups()
        if group == "cell":
            cell = cells.setdefault(name, {"pins": {}, "functions": {}, "sequential": False})
            pin = None
        elif cell is None:
            continue
        elif group == "pin":
            pin = name
        elif group == "pg_pin":
            cell["pins"].setdefault(name, "power")
            pin = None
        elif group in ("ff", "latch", "statetable") or gating:
            cell["sequential"] = True
        elif attribute == "direction" and pin is not None:
            cell["pins"].setdefault(pin, value.strip())
        elif attribute == "function" and pin is not None:
            cell["functions"].setdefault(pin, value.strip())


def kit_cells(flavours):
    cells = {}
    for flavour in sorted(flavours):
        threshold = FLAVOURS.get(flavour)
        if threshold is None:
            continue
        for group in LIB_GROUPS:
            for path in sorted(glob.glob(f"{KIT_LIB}/asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")):
                read_liberty(path, cells)
    return cells


def macro_ports(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    pins = {}
    for direction, name in re.findall(r"\b(input|output|inout)\b[^,;()]*?(\w+)\s*(?=[,)\n])", text):
        pins[name] = direction
    return module, pins


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                body = value[1:]
                value = body if SIMPLE_NAME.match(body) else value
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
    return tokens


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.module = None
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def take_name(self):
        kind, value, line = self.peek()
        if kind != "name":
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        self.position += 1
        return value

    def take_number(self):
        kind, value, line = self.peek()
        if kind != "number" or "'" in value:
            raise NetlistError(f"line {line}: expected an index, found {value!r}")
        self.position += 1
        return int(value)

    def parse(self):
        while self.position < len(self.tokens):
            kind, value, line = self.peek()
            if value == "module":
                if self.module is not None:
                    raise NetlistError(f"line {line}: second module, a flat netlist is expected")
                self.take()
                self.module = self.take_name()
                self.take("(")
                while self.peek()[1] != ")":
                    self.ports.append(self.take_name())
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
            elif value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                self.assigns.append((left, right, line))
            elif value == "endmodule":
                self.take()
            elif kind == "name" and self.module is not None:
                self.instance()
            else:
                raise NetlistError(f"line {line}: cannot parse {value!r}")
        if self.module is None:
            raise NetlistError("no module found")

    def declaration(self):
        keyword = self.take()
        width = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.take_number()
            self.take(":")
            lsb = self.take_number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take_name()
            self.widths[name] = width
            if keyword != "wire":
                self.directions[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take()
        self.take(";")

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        width = self.widths[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value, line)
        name = self.take_name()
        if self.peek()[1] != "[":
            return self.bits_of(name)
        self.take("[")
        msb = self.take_number()
        if self.peek()[1] == ":":
            self.take()
            lsb = self.take_number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def instance(self):
        cell = self.take_name()
        kind, name, line = self.peek()
        name = self.take_name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append({"cell": cell, "name": name, "pins": connections, "line": line})


def constant_bits(text, line):
    if "'" not in text:
        raise NetlistError(f"line {line}: unsized constant {text}")
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if any(c in "xz?" for c in digits):
            raise NetlistError(f"line {line}: constant {text} not supported")
        digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
    digits = digits.rjust(int(size), "0")[-int(size):]
    return ["'" + c for c in digits]


# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


def classify(cell, library, macros):
    base = base_name(cell)
    if cell in macros:
        return "macro"
    if re.match(r"SDF[HL]x", base):
        return "scan_flop"
    if re.match(r"ICGx", base):
        return "clock_gate"
    entry = library.get(cell)
    if entry is None:
        return "unknown"
    if entry["sequential"]:
        return "sequential"
    inputs = [p for p, d in entry["pins"].items() if d == "input"]
    outputs = [p for p, d in entry["pins"].items() if d == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = entry["functions"].get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function == "!" + inputs[0]:
            return "inverter"
    return "logic"


def pin_direction(cell, pin, library, macros):
    if cell in macros:
        return macros[cell]["pins"].get(pin)
    entry = library.get(cell)
    return None if entry is None else entry["pins"].get(pin)


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, library, macros):
        self.netlist = netlist
        self.library = library
        self.macros = macros
        self.driver = {}
        self.errors = []
        self.kinds = []
        for name in netlist.ports:
            if netlist.directions.get(name) == "input":
                for bit in netlist.bits_of(name):
                    self.drive(bit, ("port", bit))
        for left, right, line in netlist.assigns:
            for target, source in zip(left, right):
                self.drive(target, ("assign", source))
        for index, instance in enumerate(netlist.instances):
            cell = instance["cell"]
            kind = classify(cell, library, macros)
            self.kinds.append(kind)
            if kind == "unknown":
                if instance["pins"]:
                    raise NetlistError(f"line {instance['line']}: cell {cell} is in no library")
                continue
            for pin, bits in instance["pins"].items():
                direction = pin_direction(cell, pin, library, macros)
                if direction is None:
                    raise NetlistError(f"line {instance['line']}: {cell} has no pin {pin}")
                if direction == "output":
                    for bit in bits:
                        self.drive(bit, ("cell", index, pin))

    def drive(self, net, source):
        if net.startswith("'"):
            return
        if net in self.driver:
            self.errors.append(f"net {net} has two drivers")
        self.driver[net] = source

    def single_input(self, instance):
        entry = self.library[instance["cell"]]
        pin = [p for p, d in entry["pins"].items() if d == "input"][0]
        bits = instance["pins"].get(pin, [])
        return bits[0] if bits else None

    def walk_back(self, net, stop):
        # Ends on a port, a constant, an undriven net, or the first cell that
        # is not a buffer or inverter or that stop() accepts.
        inversions = buffers = 0
        seen = set()
        while True:
            if net is None:
                return None, inversions, buffers
            if net.startswith("'"):
                return ("constant", net[1:]), inversions, buffers
            if net in seen:
                return ("loop", net), inversions, buffers
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), inversions, buffers
            if source[0] == "port":
                return source, inversions, buffers
            if source[0] == "assign":
                net = source[1]
                continue
            index, pin = source[1], source[2]
            kind = self.kinds[index]
            if stop(kind):
                return ("cell", index, pin), inversions, buffers
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                buffers += 1
                net = self.single_input(self.netlist.instances[index])
                continue
            return ("cell", index, pin), inversions, buffers

    def describe(self, end):
        if end is None:
            return "an unconnected pin"
        if end[0] == "constant":
            return f"constant {end[1]}"
        if end[0] in ("undriven", "loop"):
            return f"{end[0]} net {end[1]}"
        if end[0] == "port":
            return f"port {end[1]}"
        instance = self.netlist.instances[end[1]]
        return f"{instance['cell']} {instance['name']} pin {end[2]}"


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def trace_chain(design, k):
    instances = design.netlist.instances
    flops = []
    inversions = buffers = 0
    net = f"scan_out[{k}]"
    visited = set()
    while True:
        end, inverted, passed = design.walk_back(net, lambda kind: kind == "scan_flop")
        inversions += inverted
        buffers += passed
        if end is not None and end[0] == "port":
            if end[1] != f"scan_in[{k}]":
                return flops[::-1], inversions, buffers, f"reaches {end[1]} instead of scan_in[{k}]"
            return flops[::-1], inversions, buffers, None
        if end is None or end[0] != "cell" or design.kinds[end[1]] != "scan_flop" or end[2] not in ("QN", "Q"):
            where = f"SI of {instances[flops[-1]]['name']}" if flops else f"scan_out[{k}]"
            return flops[::-1], inversions, buffers, f"{where} is driven by {design.describe(end)}"
        index = end[1]
        if index in visited:
            return flops[::-1], inversions, buffers, f"loops at {instances[index]['name']}"
        visited.add(index)
        flops.append(index)
        inversions += end[2] == "QN"
        bits = instances[index]["pins"].get("SI", [])
        net = bits[0] if bits else None


def clock_source(design, net, memo):
    if net in memo:
        return memo[net]
    start = net
    icgs = inversions = depth = 0
    source = None
    while True:
        end, inverted, passed = design.walk_back(net, lambda kind: kind == "clock_gate")
        inversions += inverted
        depth += passed
        if end is not None and end[0] == "cell" and design.kinds[end[1]] == "clock_gate" and end[2] == "GCLK":
            icgs += 1
            bits = design.netlist.instances[end[1]]["pins"].get("CLK", [])
            net = bits[0] if bits else None
            continue
        if end is not None and end[0] == "port":
            source = end[1]
        memo[start] = (source, inversions, icgs, depth, design.describe(end))
        return memo[start]


def enable_source(design, net, memo):
    if net not in memo:
        end, inversions, _ = design.walk_back(net, lambda kind: False)
        good = end is not None and end[0] == "port" and end[1] == SCAN_ENABLE and inversions % 2 == 0
        memo[net] = (good, design.describe(end), inversions)
    return memo[net]


def first_bit(instance, pin):
    bits = instance["pins"].get(pin, [])
    return bits[0] if bits else None


def trace(design):
    netlist = design.netlist
    instances = netlist.instances
    errors = list(design.errors)
    chains = []
    owner = {}
    clock_memo = {}
    enable_memo = {}

    for name in ("scan_en", "scan_in", "scan_out", "cfg_clk", "core_clk"):
        if name not in netlist.directions:
            errors.append(f"port {name} is missing")

    for k in range(CHAINS):
        flops, inversions, buffers, problem = trace_chain(design, k)
        chain = {"chain": k, "length": len(flops), "inversions": inversions, "buffers": buffers,
                 "parity": inversions % 2, "problem": problem, "flops": [],
                 "expected_clock": CLOCK_OF_CHAIN.get(k, "core_clk"), "clocks": {},
                 "clock_depth": 0, "clock_gates": 0}
        chain_errors = []
        if problem:
            chain_errors.append(problem)
        for index in flops:
            instance = instances[index]
            chain["flops"].append(instance["name"])
            if index in owner:
                chain_errors.append(f"{instance['name']} is also on chain {owner[index]}")
            owner.setdefault(index, k)
            clock, clock_inversions, icgs, depth, reached = clock_source(design, first_bit(instance, "CLK"), clock_memo)
            chain["clock_depth"] = max(chain["clock_depth"], depth)
            chain["clock_gates"] = max(chain["clock_gates"], icgs)
            label = clock if clock is not None else f"none ({reached})"
            if clock_inversions % 2:
                label += " inverted"
            chain["clocks"][label] = chain["clocks"].get(label, 0) + 1
            good, reached, _ = enable_source(design, first_bit(instance, "SE"), enable_memo)
            if not good:
                chain_errors.append(f"SE of {instance['name']} is driven by {reached}, not {SCAN_ENABLE}")
        if len(chain["clocks"]) > 1:
            chain_errors.append("mixes clocks " + ", ".join(sorted(chain["clocks"])))
        for label in chain["clocks"]:
            if label != chain["expected_clock"]:
                chain_errors.append(f"{chain['clocks'][label]} flops on {label}, expected {chain['expected_clock']}")
        if not flops and not problem:
            chain_errors.append("holds no flop")
        chain["errors"] = chain_errors
        chains.append(chain)

    unchained = []
    for index, instance in enumerate(instances):
        kind = design.kinds[index]
        if kind == "scan_flop" and index not in owner:
            unchained.append(instance["name"])
        elif kind == "scan_flop" and not base_name(instance["cell"]).startswith("SDFH"):
            errors.append(f"{instance['cell']} {instance['name']} is not a rising-edge scan flop")
        elif kind == "sequential":
            errors.append(f"{instance['cell']} {instance['name']} is sequential and not a scan flop")
        elif kind == "clock_gate":
            good, reached, _ = enable_source(design, first_bit(instance, "SE"), enable_memo)
            if not good:
                errors.append(f"SE of clock gate {instance['name']} is driven by {reached}, not {SCAN_ENABLE}")
    if unchained:
        names = ", ".join(unchained[:3]) + (", ..." if len(unchained) > 3 else "")
        errors.append(f"{len(unchained)} scan flop{'s' if len(unchained) > 1 else ''} on no chain: {names}")
    return chains, errors


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def sync_notes(chains, depth=4):
    notes = []
    for chain in chains:
        tail = chain["flops"][-depth:][::-1]
        for distance, name in enumerate(tail):
            if "sync" in name.lower():
                notes.append(f"chain {chain['chain']}: {name} is {distance + 1} from scan_out[{chain['chain']}]")
    return notes


def write_report(path, netlist_path, chains, errors, reference):
    lines = [f"# Generated by {ME} from {netlist_path}", ""]
    lines.append(f"{'chain':>5}  {'flops':>6}  {'buffers':>7}  {'inverters':>9}  {'parity':>8}  "
                 f"{'clock':<10}  {'depth':>5}  {'gates':>5}  result")
    for chain in chains:
        clocks = ",".join(sorted(chain["clocks"])) or "-"
        inverters = chain["inversions"] - chain["length"]
        result = "ok" if not chain["errors"] else "FAIL"
        lines.append(f"{chain['chain']:>5}  {chain['length']:>6}  {chain['buffers']:>7}  {inverters:>9}  "
                     f"{'inverted' if chain['parity'] else 'true':>8}  {clocks:<10}  "
                     f"{chain['clock_depth']:>5}  {chain['clock_gates']:>5}  {result}")
    lines.append("")
    for chain in chains:
        if chain["flops"]:
            lines.append(f"chain {chain['chain']} first {chain['flops'][0]}")
            lines.append(f"chain {chain['chain']} last  {chain['flops'][-1]}")
    notes = sync_notes(chains)
    lines.append("")
    if notes:
        lines.append("Synchronizer flops next to scan_out:")
        lines += ["  " + note for note in notes]
    else:
        lines.append("No synchronizer flop (name with sync) within 4 flops of a scan_out")
    problems = [f"chain {c['chain']}: {e}" for c in chains for e in c["errors"]] + errors
    if reference:
        for chain, expected in zip(chains, reference):
            if (chain["length"], chain["parity"]) != (expected["length"], expected["parity"]):
                problems.append(f"chain {chain['chain']}: {chain['length']} flops parity {chain['parity']}, "
                                f"reference {expected['length']} flops parity {expected['parity']}")
    lines.append("")
    shown = problems[:40]
    lines += ["ERROR " + p for p in shown]
    if len(problems) > len(shown):
        lines.append(f"ERROR and {len(problems) - len(shown)} more")
    flops = sum(c["length"] for c in chains)
    verdict = "PASS" if not problems else "FAIL"
    lines.append(f"SCAN TRACE {verdict}  {flops} flops on {CHAINS} chains, {len(problems)} errors")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("# Generated")))
    return not problems


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

FLOP_TEMPLATES = [
    (r"SDFHx", "posedge", "QN", "~(SE ? SI : D)"),
    (r"SDFLx", "negedge", "QN", "~(SE ? SI : D)"),
    (r"DFFHQNx", "posedge", "QN", "~D"),
    (r"DFFLQNx", "negedge", "QN", "~D"),
    (r"DFFHQx", "posedge", "Q", "D"),
    (r"DFFLQx", "negedge", "Q", "D"),
]


def verilog_function(function, cell):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^]*", function) or not function:
        raise NetlistError(f"cell {cell}: cannot model function {function!r}")
    if function in ("0", "1"):
        return "1'b" + function
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(cell, library, connected):
    entry = library[cell]
    pins = entry["pins"]
    base = base_name(cell)
    inputs = [p for p, d in pins.items() if d == "input" or (d == "power" and p in connected)]
    outputs = [p for p, d in pins.items() if d == "output"]
    header = f"module {cell} ({', '.join(outputs + inputs)});\n"
    body = "".join(f"  input {p};\n" for p in inputs)
    if re.match(r"ICGx", base):
        body += "  output GCLK;\n  reg enable_latch;\n"
        body += "  always @(CLK or ENA or SE) if (!CLK) enable_latch <= ENA | SE;\n"
        body += "  assign GCLK = CLK & enable_latch;\n"
        return header + body + "endmodule\n"
    for pattern, edge, output, value in FLOP_TEMPLATES:
        if re.match(pattern, base):
            if output not in outputs:
                raise NetlistError(f"cell {cell}: no pin {output}")
            body += f"  output reg {output};\n"
            body += f"  always @({edge} CLK) {output} <= {value};\n"
            return header + body + "endmodule\n"
    if entry["sequential"]:
        raise NetlistError(f"cell {cell}: no model for this sequential cell")
    for pin in outputs:
        body += f"  output {pin};\n"
        body += f"  assign {pin} = {verilog_function(entry['functions'].get(pin, ''), cell)};\n"
    return header + body + "endmodule\n"


def write_models(path, netlist, library, macros):
    used = sorted({instance["cell"] for instance in netlist.instances})
    connected = {}
    for instance in netlist.instances:
        connected.setdefault(instance["cell"], set()).update(instance["pins"])
    text = [f"// Generated by {ME}: zero-delay models of the cells in use\n", "`timescale 1ns/1ps\n"]
    for cell in used:
        if cell in macros:
            continue
        if cell in library:
            text.append(cell_model(cell, library, connected[cell]))
        else:
            text.append(f"module {cell} ();\nendmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(text))


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def stimulus_bits(cycles):
    streams = []
    for k in range(CHAINS):
        generator = random.Random(7919 * (k + 1))
        stream = []
        for cycle in range(cycles):
            if cycle % 128 < 16:
                stream.append((cycle + k) // 2 % 2)
            else:
                stream.append(generator.getrandbits(1))
        streams.append(stream)
    return streams


def write_testbench(directory, netlist, lengths, parities):
    known = [length for length in lengths if length > 0]
    cycles = (max(known) if known else 0) + MARGIN
    streams = stimulus_bits(cycles)
    with open(os.path.join(directory, "stimulus.mem"), "w") as handle:
        handle.write(f"// Generated by {ME}: scan_in[7:0] per shift cycle\n")
        for cycle in range(cycles):
            handle.write("".join(str(streams[k][cycle]) for k in reversed(range(CHAINS))) + "\n")

    held = {"scan_en": 1, "cfg_rst_n": 1, "core_rst_n": 1}
    declarations = []
    connections = []
    for port in netlist.ports:
        width = netlist.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if port in ("cfg_clk", "core_clk", "scan_in", "scan_out"):
            pass
        elif netlist.directions[port] == "input":
            declarations.append(f"  reg  {vector}{port} = {held.get(port, 0)};")
        else:
            declarations.append(f"  wire {vector}{port};")
        connections.append(f"    .{port}({port})")

    settings = "\n".join(f"    length[{k}] = {lengths[k]};  parity[{k}] = {parities[k]};" for k in range(CHAINS))
    text = f"""// Generated by {ME}: scan shift testbench of {netlist.module}
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = {CHAINS};
  localparam integer CYCLES = {cycles};
  localparam integer HALF   = {PERIOD_NS // 2};

  // Both clocks start high, so every scan_in change falls mid-cycle.
  reg        cfg_clk  = 1'b1;
  reg        core_clk = 1'b1;
  reg  [7:0] scan_in  = 8'b0;
  wire [7:0] scan_out;
{chr(10).join(declarations)}

  always #HALF cfg_clk  = ~cfg_clk;
  always #HALF core_clk = ~core_clk;

  {netlist.module} dut (
{("," + chr(10)).join(connections)}
  );

  reg [7:0] stimulus [0:CYCLES-1];
  integer   length     [0:CHAINS-1];
  integer   parity     [0:CHAINS-1];
  integer   compared   [0:CHAINS-1];
  integer   mismatches [0:CHAINS-1];
  integer   unknown    [0:CHAINS-1];
  integer   first_fail [0:CHAINS-1];
  integer   cycle, k, failed;
  reg       expected, seen;

  initial begin
{settings}
    for (k = 0; k < CHAINS; k = k + 1) begin
      compared[k] = 0;  mismatches[k] = 0;  unknown[k] = 0;  first_fail[k] = -1;
    end
    $readmemb("stimulus.mem", stimulus);

    // Shift
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (length[k] > 0 && cycle >= length[k]) begin
          expected = stimulus[cycle - length[k]][k] ^ parity[k];
          seen = scan_out[k];
          compared[k] = compared[k] + 1;
          if (seen !== expected) begin
            mismatches[k] = mismatches[k] + 1;
            if (seen !== 1'b0 && seen !== 1'b1) unknown[k] = unknown[k] + 1;
            if (first_fail[k] < 0) first_fail[k] = cycle;
            if (mismatches[k] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, seen, expected);
          end
        end
      end
      scan_in = stimulus[cycle];
    end

    // Summary
    failed = 0;
    $display("");
    $display("chain  length  parity  compared  mismatches  unknown  first_fail  result");
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (length[k] <= 0 || compared[k] == 0 || mismatches[k] != 0) failed = failed + 1;
      $display("%5d  %6d  %6d  %8d  %10d  %7d  %10d  %0s", k, length[k], parity[k], compared[k],
               mismatches[k], unknown[k], first_fail[k],
               (length[k] <= 0) ? "FAIL untraced" :
               (compared[k] == 0 || mismatches[k] != 0) ? "FAIL" : "pass");
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS  %0d cycles at %0d ns", CYCLES, 2 * HALF);
    else
      $display("SCAN SHIFT FAIL  %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  initial begin
    #((CYCLES + 10) * 2 * HALF);
    $display("SCAN SHIFT FAIL  watchdog expired");
    $finish;
  end

endmodule
"""
    with open(os.path.join(directory, "scan_shift_tb.v"), "w") as handle:
        handle.write(text)
    return cycles


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("outdir")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--reference", help="chains.json of the intact netlist, used as the expected chains")
    options = parser.parse_args()

    os.makedirs(options.outdir, exist_ok=True)
    macros = {}
    for path in options.macros:
        module, pins = macro_ports(path)
        macros[module] = {"pins": pins}

    try:
        netlist = Netlist(options.netlist)
        flavours = {m.group(1) for i in netlist.instances
                    for m in [re.search(r"_ASAP7_75t_(L|R|SL)$", i["cell"])] if m}
        library = kit_cells(flavours)
        design = Design(netlist, library, macros)
        chains, errors = trace(design)
        write_models(os.path.join(options.outdir, "cells.v"), netlist, library, macros)
    except NetlistError as error:
        print(f"ERROR {error}")
        print("SCAN TRACE FAIL  netlist not understood")
        return 2

    reference = None
    if options.reference:
        with open(options.reference) as handle:
            reference = json.load(handle)["chains"]

    ok = write_report(os.path.join(options.outdir, "chains.rpt"), options.netlist, chains, errors, reference)
    with open(os.path.join(options.outdir, "chains.json"), "w") as handle:
        json.dump({"generator": ME, "netlist": options.netlist, "chains": chains, "errors": errors},
                  handle, indent=1)

    expected = reference if reference else chains
    lengths = [c["length"] if (reference or not c["problem"]) else 0 for c in expected]
    parities = [c["parity"] for c in expected]
    write_testbench(options.outdir, netlist, lengths, parities)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
