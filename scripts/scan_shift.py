#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
STDCELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", "{}_typ_1p20V_25C.lib")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE_MODEL = os.path.join(PROJECT, "tests", "models", "sg13g2_slgcp_1.v")
HALF_PERIOD_NS = 20


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = []
        self.scan_in = None
        self.scan_out = {}
        self.gate_clock = None
        self.gate_output = None
        self.kind = "logic"


# liberty

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;?\s*$')


def read_liberty(path, cells):
    if not os.path.isfile(path):
        raise Failure(f"missing Liberty file {path}")
    stack = []
    cell = None
    with open(path) as handle:
        for line in handle:
            opened = line.count("{")
            group = LIBERTY_GROUP.match(line) if opened else None
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                opened -= 1
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
            elif cell is not None and not opened:
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute:
                    store_attribute(cell, stack, attribute.group(1), attribute.group(2).strip())
            stack.extend([("", "")] * opened)
            for _ in range(line.count("}")):
                if not stack:
                    raise Failure(f"unbalanced braces in {path}")
                if stack.pop()[0] == "cell":
                    cell = None
    if stack:
        raise Failure(f"unbalanced braces in {path}")
    for cell in cells.values():
        classify(cell)


def store_attribute(cell, stack, key, value):
    kinds = [kind for kind, _ in stack]
    kind, name = stack[-1]
    if "test_cell" in kinds:
        if kind == "pin" and key == "signal_type":
            if value == "test_scan_in":
                cell.scan_in = name
            elif value == "test_scan_out":
                cell.scan_out[name] = 0
            elif value == "test_scan_out_inverted":
                cell.scan_out[name] = 1
        return
    if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
        if key == "direction":
            cell.direction[name] = value
        elif key == "function":
            cell.function[name] = value
        elif key == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock = name
        elif key == "clock_gate_out_pin" and value == "true":
            cell.gate_output = name
    elif kind in ("ff", "latch") and key in ("clocked_on", "enable"):
        cell.clock_pins.append(value)


def classify(cell):
    inputs = [pin for pin, direction in cell.direction.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
    if cell.gate_clock and cell.gate_output:
        cell.kind = "gate"
    elif cell.clock_pins:
        cell.kind = "sequential"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell.function.get(outputs[0], ""))
        if function == inputs[0]:
            cell.kind = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            cell.kind = "inverter"
        if cell.kind != "logic":
            cell.input, cell.output = inputs[0], outputs[0]


# netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
""", re.S | re.X)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.scalars = set()
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if name in self.scalars:
            return [name]
        raise Failure(f"{self.path}: {self.name} uses undeclared net {name}")

    def keys(self):
        for name in self.ranges:
            yield from self.bits(name)
        yield from self.scalars


class Tokens:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure(f"missing netlist {path}")
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.items = []
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            if match.lastgroup != "space":
                self.items.append((match.lastgroup, match.group(), match.start()))
        if position != len(self.text):
            raise Failure(f"{path}:{self.line(position)}: cannot read netlist text "
                          f"{self.text[position:position + 40]!r}")
        self.index = 0

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def error(self, message):
        position = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        return Failure(f"{self.path}:{self.line(position)}: {message}")

    def peek(self):
        if self.index >= len(self.items):
            return None
        return self.items[self.index][1]

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise self.error("unexpected end of netlist")
        kind, text, _ = self.items[self.index]
        if expected is not None and text != expected:
            raise self.error(f"expected '{expected}', found '{text}'")
        self.index += 1
        return text

    def identifier(self):
        if self.index >= len(self.items):
            raise self.error("unexpected end of netlist")
        kind, text, _ = self.items[self.index]
        if kind not in ("name", "escaped"):
            raise self.error(f"expected a name, found '{text}'")
        self.index += 1
        return text[1:] if kind == "escaped" else text

    def integer(self):
        text = self.take()
        if not text.isdigit():
            raise self.error(f"expected a number, found '{text}'")
        return int(text)


def read_netlist(path, modules):
    tokens = Tokens(path)
    while tokens.peek() is not None:
        tokens.take("module")
        module = Module(tokens.identifier(), path)
        if module.name in modules:
            raise tokens.error(f"module {module.name} is defined twice")
        modules[module.name] = module
        tokens.take("(")
        while tokens.peek() != ")":
            module.ports.append(tokens.identifier())
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        read_module_body(tokens, module)
        for port in module.ports:
            if port not in module.direction:
                raise Failure(f"{path}: port {port} of {module.name} has no direction")


def read_module_body(tokens, module):
    while True:
        word = tokens.peek()
        if word == "endmodule":
            tokens.take()
            return
        if word in ("input", "output", "inout", "wire"):
            read_declaration(tokens, module)
        elif word == "assign":
            tokens.take()
            left = read_expression(tokens, module)
            tokens.take("=")
            right = read_expression(tokens, module)
            tokens.take(";")
            if len(left) != len(right):
                raise tokens.error("assign with unequal widths")
            module.assigns.append((left, right))
        elif word is None:
            raise tokens.error(f"module {module.name} has no endmodule")
        else:
            read_instance(tokens, module)


def read_declaration(tokens, module):
    kind = tokens.take()
    bounds = None
    if tokens.peek() == "[":
        tokens.take("[")
        msb = tokens.integer()
        tokens.take(":")
        lsb = tokens.integer()
        tokens.take("]")
        bounds = (msb, lsb)
    while True:
        name = tokens.identifier()
        if kind != "wire":
            module.direction[name] = kind
        if bounds:
            if name in module.scalars or module.ranges.get(name, bounds) != bounds:
                raise tokens.error(f"{name} is declared twice with different widths")
            module.ranges[name] = bounds
        else:
            if name in module.ranges:
                raise tokens.error(f"{name} is declared twice with different widths")
            module.scalars.add(name)
        if tokens.peek() == ";":
            tokens.take()
            return
        tokens.take(",")


def read_expression(tokens, module):
    word = tokens.peek()
    if word == "{":
        tokens.take()
        bits = []
        while True:
            bits.extend(read_expression(tokens, module))
            if tokens.peek() == "}":
                tokens.take()
                return bits
            tokens.take(",")
    kind = tokens.items[tokens.index][0] if tokens.index < len(tokens.items) else None
    if kind == "number":
        return constant_bits(tokens, tokens.take())
    name = tokens.identifier()
    if name not in module.ranges and name not in module.scalars:
        raise tokens.error(f"{module.name} uses undeclared net {name}")
    if tokens.peek() != "[":
        return module.bits(name)
    if name not in module.ranges:
        raise tokens.error(f"bit select on {name}, which is not a bus")
    tokens.take("[")
    high = tokens.integer()
    low = high
    if tokens.peek() == ":":
        tokens.take()
        low = tokens.integer()
    tokens.take("]")
    msb, lsb = module.ranges[name]
    if not (min(msb, lsb) <= min(high, low) and max(high, low) <= max(msb, lsb)):
        raise tokens.error(f"{name}[{high}:{low}] is outside its declaration")
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(tokens, text):
    if "'" not in text:
        raise tokens.error(f"unsized constant {text}")
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        if any(digit in "xz?" for digit in digits):
            raise tokens.error(f"cannot read constant {text}")
        bits = format(int(digits), "b")
    width = int(width) if width else 32
    bits = bits[-width:].rjust(width, "0")
    return [("constant", "x" if bit in "xz?" else bit) for bit in bits]


def read_instance(tokens, module):
    cell = tokens.identifier()
    if tokens.peek() == "#":
        raise tokens.error("parameterized instances are not read")
    name = tokens.identifier()
    tokens.take("(")
    pins = []
    while tokens.peek() != ")":
        tokens.take(".")
        pin = tokens.identifier()
        tokens.take("(")
        bits = [] if tokens.peek() == ")" else read_expression(tokens, module)
        tokens.take(")")
        pins.append((pin, bits))
        if tokens.peek() == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    module.instances.append((cell, name, pins))


# flattened design

class Design:
    def __init__(self, level, modules, cells):
        self.parent = []
        self.constant = {}
        self.instances = []
        self.cells = cells
        self.modules = modules
        if level not in modules:
            raise Failure(f"no module {level} in the netlists")
        self.top = modules[level]
        self.port_nets = {}
        self.expand(self.top, "", None)
        self.build_tables()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        parent = self.parent
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def constant_net(self, value):
        if value not in self.constant:
            self.constant[value] = self.new_net()
        return self.constant[value]

    def resolve(self, local, bit):
        if isinstance(bit, tuple):
            return self.constant_net(bit[1])
        return local[bit]

    def expand(self, module, prefix, connections):
        local = {key: self.new_net() for key in module.keys()}
        if connections is None:
            for port in module.ports:
                for key in module.bits(port):
                    self.port_nets[key] = (local[key], module.direction[port])
        else:
            for key, net in connections.items():
                self.union(local[key], net)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(self.resolve(local, target), self.resolve(local, source))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins:
                    if pin in child.direction:
                        port_bits = child.bits(pin)
                    elif pin.split("[")[0] in child.ranges and pin in child.bits(pin.split("[")[0]):
                        port_bits = [pin]
                    else:
                        raise Failure(f"{module.path}: {path} connects {pin}, which {cell} does not have")
                    if bits and len(bits) != len(port_bits):
                        raise Failure(f"{module.path}: {path} connects {len(bits)} bits to "
                                      f"{pin}, which has {len(port_bits)}")
                    for key, bit in zip(port_bits, bits):
                        mapping[key] = self.resolve(local, bit)
                self.expand(child, path + "/", mapping)
                continue
            if cell not in self.cells:
                raise Failure(f"{module.path}: {path} is a {cell}, which is neither a module "
                              f"of the netlists nor a cell of the Liberty files")
            library = self.cells[cell]
            connected = []
            for pin, bits in pins:
                if pin.split("[")[0] not in library.direction:
                    raise Failure(f"{module.path}: {path} connects {pin}, which {cell} does not have")
                if len(bits) == 1:
                    connected.append((pin, self.resolve(local, bits[0])))
                else:
                    for offset, bit in enumerate(bits):
                        connected.append((f"{pin}[{len(bits) - 1 - offset}]", self.resolve(local, bit)))
            self.instances.append((path, cell, connected))

    def build_tables(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_net = []
        for number, (path, cell, connected) in enumerate(self.instances):
            library = self.cells[cell]
            pins = {}
            for pin, net in connected:
                net = self.find(net)
                pins[pin] = net
                direction = library.direction[pin.split("[")[0]]
                if direction == "output":
                    self.drivers[net].append((number, pin))
                elif direction == "input":
                    self.loads[net].append((number, pin))
                else:
                    self.drivers[net].append((number, pin))
                    self.loads[net].append((number, pin))
            self.pin_net.append(pins)
        self.input_ports = defaultdict(list)
        self.output_ports = defaultdict(list)
        for key, (net, direction) in self.port_nets.items():
            net = self.find(net)
            (self.input_ports if direction == "input" else self.output_ports)[net].append(key)
        self.constant_roots = {self.find(net): value for value, net in self.constant.items()}

    def net_of(self, key):
        return self.find(self.port_nets[key][0])

    def cell_of(self, number):
        return self.cells[self.instances[number][1]]

    def name_of(self, number):
        return self.instances[number][0]


# chains

class Chain:
    def __init__(self, index):
        self.index = index
        self.members = []
        self.clocks = set()
        self.invert = 0
        self.end = None
        self.faults = []

    @property
    def start(self):
        return f"scan_in[{self.index}]"


def next_stops(design, starts):
    stops = []
    seen = set()
    pending = list(starts)
    while pending:
        net, invert = pending.pop()
        if (net, invert) in seen:
            continue
        seen.add((net, invert))
        for key in design.output_ports.get(net, ()):
            if key.startswith("scan_out["):
                stops.append(("port", key, invert))
        for number, pin in design.loads.get(net, ()):
            library = design.cell_of(number)
            if pin == library.scan_in:
                stops.append(("cell", number, invert))
            elif library.kind in ("buffer", "inverter") and pin == library.input:
                output = design.pin_net[number].get(library.output)
                if output is not None:
                    pending.append((output, invert ^ (library.kind == "inverter")))
    return stops


def clock_root(design, net, cache):
    walked = []
    invert = 0
    root = None
    while root is None:
        if net in cache:
            root, tail_invert = cache[net]
            invert ^= tail_invert
            break
        walked.append((net, invert))
        if len(walked) > 10000:
            root = "a loop"
        elif net in design.constant_roots:
            root = f"constant {design.constant_roots[net]}"
        elif net in design.input_ports:
            root = design.input_ports[net][0]
        elif not design.drivers.get(net):
            root = "an undriven net"
        elif len(design.drivers[net]) > 1:
            root = "a net with several drivers"
        else:
            number, pin = design.drivers[net][0]
            library = design.cell_of(number)
            if library.kind in ("buffer", "inverter"):
                net = design.pin_net[number].get(library.input)
                invert ^= library.kind == "inverter"
            elif library.kind == "gate" and pin == library.gate_output:
                net = design.pin_net[number].get(library.gate_clock)
            else:
                root = f"{design.name_of(number)}/{pin}"
            if net is None:
                root = f"an open input of {design.name_of(number)}"
    for walked_net, walked_invert in walked:
        cache[walked_net] = (root, invert ^ walked_invert)
    return root, invert


def trace_chains(design):
    scan_in = sorted((key for key, (_, direction) in design.port_nets.items()
                      if key.startswith("scan_in[") and direction == "input"), key=port_index)
    scan_out = sorted((key for key, (_, direction) in design.port_nets.items()
                       if key.startswith("scan_out[") and direction == "output"), key=port_index)
    if not scan_in or not scan_out:
        raise Failure(f"{design.top.name} has no scan_in or scan_out port")
    clock_cache = {}
    on_chain = {}
    chains = []
    for key in scan_in:
        chain = Chain(port_index(key))
        chains.append(chain)
        stops = [(design.net_of(key), 0)]
        last = key
        while True:
            found = next_stops(design, stops)
            if not found:
                chain.faults.append(f"ends after {last} ({len(chain.members)} cells) "
                                    f"without reaching a scan_out")
                break
            if len(found) > 1:
                names = ", ".join(describe(design, stop) for stop in found[:4])
                chain.faults.append(f"forks after {last} to {names}")
                break
            kind, item, invert = found[0]
            if kind == "port":
                chain.end = item
                chain.invert = invert
                break
            if item in on_chain:
                chain.faults.append(f"reaches {design.name_of(item)}, already cell "
                                    f"{on_chain[item][1]} of chain {on_chain[item][0]}")
                break
            on_chain[item] = (chain.index, len(chain.members))
            chain.members.append(item)
            library = design.cell_of(item)
            pins = design.pin_net[item]
            for clock in library.clock_pins:
                clock_pin = clock.lstrip("!")
                if clock_pin not in pins:
                    chain.clocks.add((f"an open clock pin of {design.name_of(item)}", 0))
                else:
                    root, clock_invert = clock_root(design, pins[clock_pin], clock_cache)
                    chain.clocks.add((root, clock_invert ^ clock.startswith("!")))
            stops = [(pins[pin], invert ^ flip) for pin, flip in library.scan_out.items() if pin in pins]
            last = design.name_of(item)
        if chain.end and chain.end != f"scan_out[{chain.index}]":
            chain.faults.append(f"ends on {chain.end}, not on scan_out[{chain.index}]")
        if chain.end and not chain.members:
            chain.faults.append("holds no scan cell")
        if len(chain.clocks) > 1:
            names = ", ".join(clock_name(clock) for clock in sorted(chain.clocks))
            chain.faults.append(f"mixes clocks {names}")
        elif chain.clocks:
            (root, invert), = chain.clocks
            if design.port_nets.get(root, (None, None))[1] != "input":
                chain.faults.append(f"is clocked from {root}, not from an input port")
            elif invert:
                chain.faults.append(f"shifts on the falling edge of {root}")
    ends = {chain.end for chain in chains if chain.end}
    orphans = [key for key in scan_out if key not in ends]
    scan_cells = sum(1 for _, cell, _ in design.instances if design.cells[cell].scan_in)
    return chains, orphans, scan_cells - len(on_chain)


def port_index(key):
    return int(key[key.index("[") + 1:-1])


def clock_name(clock):
    root, invert = clock
    return f"{root} (inverted)" if invert else root


def describe(design, stop):
    kind, item, _ = stop
    return item if kind == "port" else design.name_of(item)


# simulation

def write_models(out, design, netlists):
    macros = sorted(design.macros)
    cell_models = os.path.join(out, "cells.v")
    macro_models = os.path.join(out, "macros.v")
    script = [f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}"]
    script += [f"read_liberty -lib {MACRO_LIBERTY.format(macro)}" for macro in macros]
    script.append(f"write_verilog -noattr {cell_models}")
    script.append(f"write_verilog -noattr -blackboxes {macro_models}")
    run(["yosys", "-q", "-l", os.path.join(out, "models.log"), "-p", "; ".join(script)],
        os.path.join(out, "models.stdout"), "cell models from Liberty", 600)
    modelled = set()
    for path in (cell_models, macro_models):
        with open(path) as handle:
            modelled.update(re.findall(r"^module (\S+?)\s*\(", handle.read(), re.M))
    if not os.path.isfile(CLOCK_GATE_MODEL):
        raise Failure(f"missing clock gate model {CLOCK_GATE_MODEL}")
    modelled.add("sg13g2_slgcp_1")
    used = {cell for _, cell, _ in design.instances}
    missing = sorted(used - modelled)
    if missing:
        raise Failure("no simulation model for " + ", ".join(missing))
    return [cell_models, macro_models, CLOCK_GATE_MODEL] + netlists


def write_testbench(path, design, chains, held):
    top = design.top
    simulated = [chain for chain in chains if not chain.faults]
    clocks = sorted({next(iter(chain.clocks))[0] for chain in simulated})
    cycles = 2 * max(len(chain.members) for chain in simulated) + 8
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in top.ports:
        width = ""
        if port in top.ranges:
            width = "[{}:{}] ".format(*top.ranges[port])
        lines.append(f"  {'logic' if top.direction[port] == 'input' else 'wire'} {width}{port};")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in top.ports))
    lines.append("  );")
    lines.append(f"\n  localparam int WIDTH = {max(chain.index for chain in chains) + 1};")
    lines.append("""
  function automatic logic pattern(int length, int cycle);
    if (cycle < 0)
      return 1'b0;
    if (cycle < length)
      return cycle[1];
    return cycle == length + 3;
  endfunction

  int errors [WIDTH];
  int compared [WIDTH];
  int first_error [WIDTH];
""")
    lines.append("  initial begin")
    for port in top.ports:
        if top.direction[port] != "input":
            continue
        value = "'1" if port in held and port not in clocks else "'0"
        lines.append(f"    {port} = {value};")
    for chain in simulated:
        lines.append(f"    errors[{chain.index}] = 0;")
        lines.append(f"    compared[{chain.index}] = 0;")
        lines.append(f"    first_error[{chain.index}] = -1;")
    lines.append(f"    #{HALF_PERIOD_NS};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for chain in simulated:
        index = chain.index
        length = len(chain.members)
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        compared[{index}]++;")
        lines.append(f"        if (scan_out[{index}] !== (pattern({length}, cycle - {length}) ^ 1'b{chain.invert})) begin")
        lines.append(f"          if (errors[{index}] == 0)")
        lines.append(f"            first_error[{index}] = cycle;")
        lines.append(f"          errors[{index}]++;")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      scan_in[{index}] = pattern({length}, cycle);")
    lines.append(f"      #{HALF_PERIOD_NS};")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{HALF_PERIOD_NS};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines.append("    end")
    for chain in simulated:
        index = chain.index
        lines.append(f'    $display("chain %0d compared %0d errors %0d first %0d", {index}, '
                     f'compared[{index}], errors[{index}], first_error[{index}]);')
    lines.append('    $display("shift done at %0t", $time);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def run(command, log, what, timeout):
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{what}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{what}: timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise Failure(f"{what}: exit code {result.returncode}, log in {log}")
    return time.time() - started


def simulate(out, design, chains, netlists, held, jobs, timeout, seed):
    sources = write_models(out, design, netlists)
    testbench = os.path.join(out, "scan_shift_tb.sv")
    cycles = write_testbench(testbench, design, chains, held)
    build = os.path.join(out, "obj")

    # the model is compiled without optimization, because -O1 takes minutes on a whole engine
    # and the shift itself runs in under a second either way
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift_tb",
               "-j", str(jobs), "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               *sources, testbench]
    seconds = run(command, os.path.join(out, "build.log"), "Verilator build", timeout)
    print(f"built the testbench in {seconds:.0f} s")

    # every flip-flop and latch starts from a random value
    log = os.path.join(out, "simulation.log")
    command = [os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    seconds = run(command, log, "simulation", timeout)
    print(f"shifted {cycles} cycles in {seconds:.0f} s")
    results = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) compared (\d+) errors (\d+) first (-?\d+)$", line.strip())
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            elif line.startswith("shift done"):
                finished = True
    if not finished:
        raise Failure(f"the simulation did not finish, log in {log}")
    return results, cycles


# main

def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a level's netlist")
    parser.add_argument("level", help="module of the level (ste_engine, lombok_ste)")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, the level's and its partitions'")
    parser.add_argument("--out", required=True, help="work folder, whose earlier results are removed")
    parser.add_argument("--liberty", action="append", default=[], help="more Liberty files")
    parser.add_argument("--hold", default="test_mode,scan_en,rst_n,hresetn",
                        help="inputs held at 1 where the level has them")
    parser.add_argument("--trace-only", action="store_true", help="find the chains, no simulation")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("-j", "--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()

    try:
        passed = check(arguments)
    except Failure as failure:
        print(f"FAIL {arguments.level}: {failure}")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print(f"FAIL {arguments.level}: the script itself stopped")
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


def load(level, netlists, liberty_files):
    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set")
    modules = {}
    for path in netlists:
        started = time.time()
        read_netlist(path, modules)
        print(f"read {path} in {time.time() - started:.0f} s")
    cells = {}
    read_liberty(STDCELL_LIBERTY, cells)
    macros = set()
    for module in modules.values():
        macros.update(cell for cell, _, _ in module.instances if cell not in modules and cell not in cells)
    for macro in sorted(macros):
        path = MACRO_LIBERTY.format(macro)
        if os.path.isfile(path):
            read_liberty(path, cells)
    for path in liberty_files:
        read_liberty(path, cells)
    design = Design(level, modules, cells)
    design.macros = macros
    return design


def check(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    shutil.rmtree(os.path.join(arguments.out, "obj"), ignore_errors=True)
    for name in ("scan_shift_tb.sv", "simulation.log", "build.log", "cells.v", "macros.v",
                 "models.log", "models.stdout"):
        path = os.path.join(arguments.out, name)
        if os.path.exists(path):
            os.remove(path)

    design = load(arguments.level, arguments.netlists, arguments.liberty)
    print(f"{design.top.name}: {len(design.instances)} cells")
    chains, orphans, off_chain = trace_chains(design)
    for chain in chains:
        clocks = ", ".join(clock_name(clock) for clock in sorted(chain.clocks)) or "none"
        end = chain.end or "no scan_out"
        print(f"chain {chain.index}: {chain.start} to {end}, {len(chain.members)} cells, clock {clocks}"
              + (", inverted" if chain.invert else ""))
    if off_chain:
        print(f"note: {off_chain} scan cells are on no chain")
    unscanned = sum(1 for number in range(len(design.instances))
                    if design.cell_of(number).kind == "sequential" and not design.cell_of(number).scan_in)
    if unscanned:
        print(f"note: {unscanned} flip-flops and latches have no scan input")

    for name in ("test_mode", "scan_en"):
        if design.top.direction.get(name) != "input":
            raise Failure(f"{design.top.name} has no input {name}")
    held = [name for name in arguments.hold.split(",") if design.top.direction.get(name) == "input"]
    print("held at 1: " + ", ".join(held))

    results = {}
    if arguments.trace_only:
        print("note: simulation not run (--trace-only)")
    elif any(not chain.faults for chain in chains):
        try:
            results, cycles = simulate(arguments.out, design, chains, arguments.netlists, held,
                                       arguments.jobs, arguments.timeout, arguments.seed)
        except Failure as failure:
            print(f"FAIL simulation: {failure}")

    passed = not arguments.trace_only
    for chain in chains:
        head = f"chain {chain.index} {chain.start}"
        if chain.faults:
            print(f"FAIL {head}: {'; '.join(chain.faults)}")
            passed = False
            continue
        head += f" -> {chain.end}, {len(chain.members)} cells"
        if arguments.trace_only:
            print(f"TRACED {head}")
            continue
        if chain.index not in results:
            print(f"FAIL {head}: no result from the simulation")
            passed = False
            continue
        compared, errors, first = results[chain.index]
        if compared != cycles - len(chain.members):
            print(f"FAIL {head}: {compared} bits compared, {cycles - len(chain.members)} expected")
            passed = False
        elif errors:
            print(f"FAIL {head}: {errors} of {compared} bits wrong, first at cycle {first}")
            passed = False
        else:
            print(f"PASS {head}: {compared} bits back in order")
    for key in orphans:
        print(f"FAIL {key}: on no chain")
        passed = False
    return passed


if __name__ == "__main__":
    sys.exit(main())
