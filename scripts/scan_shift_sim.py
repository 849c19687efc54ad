#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]

# Flops and clock gates are modelled here rather than taken from the kit.
# The kit's models switch their outputs in zero time, so a flop behind clock
# buffers or a clock gate takes its neighbour's new value and a chain loses
# bits. These outputs switch 10 ps after the edge.
SEQUENTIAL_MODELS = [
    (r"SDFH", "module {name} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
              "  always @(posedge CLK)\n    QN <= #0.01 ~(SE ? SI : D);\nendmodule\n"),
    (r"SDFL", "module {name} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
              "  always @(negedge CLK)\n    QN <= #0.01 ~(SE ? SI : D);\nendmodule\n"),
    (r"DFFHQN", "module {name} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                "  always @(posedge CLK)\n    QN <= #0.01 ~D;\nendmodule\n"),
    (r"DFFLQN", "module {name} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                "  always @(negedge CLK)\n    QN <= #0.01 ~D;\nendmodule\n"),
    (r"ICG", "module {name} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
             "  always @(CLK or ENA or SE)\n    if (!CLK)\n      open <= ENA | SE;\n"
             "  assign GCLK = CLK & open;\nendmodule\n"),
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(text)
    print("scan_shift: FAIL", flush=True)
    sys.exit(1)


def tokens_of(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    """Reads structural Verilog: declarations, assigns and named instances."""

    def __init__(self, tokens, headers_only=False):
        self.tokens = tokens
        self.position = 0
        self.headers_only = headers_only

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        value = self.peek()
        if value is None:
            raise ValueError("unexpected end of file")
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}' but found '{value}'")
        self.position += 1
        return value

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.peek() in ("module", "macromodule"):
                found.append(self.module())
            else:
                self.position += 1
        return found

    def skip_parentheses(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def range_of(self):
        self.take("[")
        parts = []
        while self.peek() != "]":
            parts.append(self.take())
        self.take("]")
        text = "".join(parts)
        match = re.fullmatch(r"(\d+):(\d+)", text)
        if not match:
            raise ValueError(f"range [{text}] is not numeric")
        return int(match.group(1)), int(match.group(2))

    def declaration(self, module, direction):
        width = None
        while self.peek() in ("wire", "reg", "logic", "signed", "tri", "supply0", "supply1"):
            self.take()
        if self.peek() == "[":
            width = self.range_of()
        names = []
        while True:
            name = self.take()
            names.append(name)
            if direction:
                if name not in module.ports:
                    module.ports.append(name)
                module.direction[name] = direction
            if width:
                module.ranges[name] = width
            if self.peek() == "[":
                self.range_of()
            if self.peek() == "=":
                while self.peek() not in (",", ";"):
                    self.take()
            if self.peek() != ",":
                break
            if self.peek(1) in DIRECTIONS:
                break
            self.take(",")
        return names

    def module(self):
        self.take()
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.peek()
                if value in DIRECTIONS:
                    self.take()
                    self.declaration(module, value)
                elif value == ",":
                    self.take()
                else:
                    module.ports.append(self.take())
            self.take(")")
        self.take(";")
        while self.peek() not in ("endmodule", None):
            value = self.peek()
            if value in DIRECTIONS:
                self.take()
                self.declaration(module, value)
                self.take(";")
            elif self.headers_only:
                self.position += 1
            elif value in ("wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.declaration(module, None)
                self.take(";")
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise ValueError(f"'{value}' in module {module.name} is not structural")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        name = self.take()
        if self.peek() == "[":
            self.range_of()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise ValueError(f"instance {name} of {cell} has positional connections")
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self):
        value = self.peek()
        if value == "{":
            self.take()
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return ("concat", [inner] * count)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind = self.tokens[self.position][0]
        self.take()
        if kind == "number":
            return ("number", value)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                return ("slice", value, first, second)
            self.take("]")
            return ("bit", value, first)
        return ("name", value)


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"const{(value >> i) & 1}" for i in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "h": 16, "d": 10}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["constx"] * width
    value = int(digits, base)
    return [f"const{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


def bits_of(module, expression):
    kind = expression[0]
    if kind == "number":
        return constant_bits(expression[1])
    if kind == "concat":
        result = []
        for part in expression[1]:
            result.extend(bits_of(module, part))
        return result
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        step = -1 if expression[2] >= expression[3] else 1
        return [f"{expression[1]}[{i}]" for i in range(expression[2], expression[3] + step, step)]
    name = expression[1]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
    return [port]


class Design:
    """Modules of the netlist, with each net's driver and each cell's outputs."""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.nets = {}
        self.flop_counts = {}

    def outputs_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
        else:
            module = self.library[cell]
        return {port for port in module.ports if module.direction.get(port) in ("output", "inout")}

    def prepare(self, name):
        if name in self.nets:
            return self.nets[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                if not b.startswith("const"):
                    parent[find(a)] = find(b)
        drivers = {}
        pins = {}
        for cell, instance, connections in module.instances:
            cell_module = self.modules.get(cell) or self.library.get(cell)
            outputs = self.outputs_of(cell)
            pin_bits = {}
            for pin, expression in connections.items():
                if expression is None:
                    continue
                nets = [find(bit) for bit in bits_of(module, expression)]
                names = port_bits(cell_module, pin) if cell_module else [pin]
                for pin_name, net in zip(names, nets):
                    pin_bits[pin_name] = net
                    if pin in outputs:
                        drivers.setdefault(net, []).append((instance, cell, pin_name))
            pins[instance] = pin_bits
        self.nets[name] = (find, drivers, pins)
        return self.nets[name]

    def scan_flops(self, name):
        if name in self.flop_counts:
            return self.flop_counts[name]
        count = 0
        plain = 0
        for cell, _, _ in self.modules[name].instances:
            if cell in self.modules:
                inner, inner_plain = self.scan_flops(cell)
                count += inner
                plain += inner_plain
            elif re.match(r"SDF[HL]", cell):
                count += 1
            elif re.match(r"(DFF|DHL|DLL|ASYNC)", cell):
                plain += 1
        self.flop_counts[name] = (count, plain)
        return count, plain

    def trace(self, name, port_bit, path=""):
        """Follows a chain from an output port bit back to an input port bit.

        Returns (flops, inversions, input port bit, first flop, last flop,
        blocks), where blocks lists each instance of a netlist module that
        the chain passes as (instance, module, output pin, input pin, flops)."""
        module = self.modules[name]
        find, drivers, pins = self.prepare(name)
        net = find(port_bit)
        flops = 0
        inversions = 0
        first = last = None
        blocks = []
        seen = set()
        while True:
            base = net.split("[")[0]
            if module.direction.get(base) == "input" and base in module.ports:
                return flops, inversions, net, first, last, blocks[::-1]
            if net in seen:
                raise ValueError(f"the chain of {path}{port_bit} loops at net {net}")
            seen.add(net)
            if net.startswith("const"):
                raise ValueError(f"the chain of {path}{port_bit} ends on a constant after {flops} flops")
            driver = drivers.get(net)
            if not driver:
                raise ValueError(f"net {path}{net} on the chain of {port_bit} has no driver (after {flops} flops)")
            if len(driver) > 1:
                named = ", ".join(f"{path}{item[0]} pin {item[2]}" for item in driver[:4])
                raise ValueError(f"net {path}{net} on the chain of {port_bit} has {len(driver)} drivers ({named})")
            instance, cell, pin = driver[0]
            connections = pins[instance]
            if cell in self.modules:
                inner = self.trace(cell, pin, f"{path}{instance}/")
                blocks.append((instance, cell, pin, inner[2], inner[0]))
                flops += inner[0]
                inversions += inner[1]
                last = last or (inner[4] and f"{instance}/{inner[4]}")
                first = inner[3] and f"{instance}/{inner[3]}"
                net = connections.get(inner[2])
            elif re.match(r"SDF[HL]", cell) and pin == "QN":
                flops += 1
                inversions += 1
                last = last or instance
                first = instance
                net = connections.get("SI")
            elif re.match(r"(BUF|HB\d|CKBUF)", cell):
                net = connections.get("A")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = connections.get("A")
            else:
                raise ValueError(f"the chain of {path}{port_bit} passes through {cell} {path}{instance} pin {pin}")
            if net is None:
                raise ValueError(f"the chain of {path}{port_bit} is open at {path}{instance}, {flops} flops from its end")


def read_modules(paths, headers_only=False):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        try:
            for module in Parser(tokens_of(text), headers_only).modules():
                modules[module.name] = module
        except ValueError as error:
            fail(f"cannot read {path}: {error}")
    return modules


def kit_modules(kit_dir):
    """Maps each RVT cell name of the kit to its module text and primitives."""
    texts = {}
    primitives = {}
    for name in KIT_FILES:
        path = os.path.join(kit_dir, name)
        if not os.path.isfile(path):
            fail(f"kit model {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group())
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            texts[match.group(1)] = match.group()
    return texts, primitives


def build_library(cells, empty_cells, kit_dir, library_path):
    """Writes the models of the netlist's cells, each flavour renamed from RVT."""
    texts, primitives = kit_modules(kit_dir)
    parts = ["`timescale 1ns/1ps\n"]
    needed_primitives = set()
    missing = []
    for cell in sorted(cells):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)", cell)
        base = match.group(1) if match else None
        model = None
        for prefix, template in SEQUENTIAL_MODELS:
            if base and base.startswith(prefix):
                model = template.format(name=cell)
                break
        if model is None and base and f"{base}_ASAP7_75t_R" in texts:
            model = texts[f"{base}_ASAP7_75t_R"].replace(f"{base}_ASAP7_75t_R", cell, 1)
            for primitive in primitives:
                if re.search(rf"\b{primitive}\b", model):
                    needed_primitives.add(primitive)
        if model is None and cell in empty_cells:
            model = f"module {cell};\nendmodule\n"
        if model is None:
            missing.append(cell)
            continue
        parts.append(model + "\n")
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    for primitive in sorted(needed_primitives):
        parts.append(primitives[primitive] + "\n")
    with open(library_path, "w") as handle:
        handle.write("".join(parts))


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("inputs", nargs="+", help="netlists (.v), or one stitched database (.odb) to write out first")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro (repeatable)")
    parser.add_argument("--chains", action="append", default=[], metavar="[MODULE=]REPORT",
                        help="chain report of the stitching step, to compare lengths with; with MODULE=, "
                             "the report of a block whose netlist is linked in (repeatable)")
    parser.add_argument("--clocks", default="clk ring_clk", help="clock ports, all driven by the shift clock")
    parser.add_argument("--work", default="build/dft/scan_shift", help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--models-only", metavar="FILE", help="write the cell models to FILE and stop")
    arguments = parser.parse_args()

    # Check the tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    work = os.path.join(arguments.work, arguments.top)
    os.makedirs(work, exist_ok=True)

    # Write the netlist of a database
    netlists = []
    for path in arguments.inputs:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
        if path.endswith(".odb"):
            if shutil.which("openroad") is None:
                fail("openroad is not installed")
            netlist = os.path.join(work, os.path.basename(path)[:-4] + ".v")
            script = os.path.join(work, "write_netlist.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {path}\nwrite_verilog {netlist}\n")
            say(f"writing {netlist} from {path}")
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                    capture_output=True, text=True)
            if result.returncode != 0 or not os.path.isfile(netlist):
                fail(f"openroad could not write the netlist: {result.stderr.strip()[-400:]}")
            netlists.append(netlist)
        else:
            netlists.append(path)

    # Read the netlists and the macro models
    say(f"reading {' '.join(netlists)}")
    modules = read_modules(netlists)
    if arguments.top not in modules:
        fail(f"module {arguments.top} is not in the netlists")
    for path in arguments.model:
        if not os.path.isfile(path):
            fail(f"model {path} does not exist")
    macros = read_modules(arguments.model, headers_only=True)

    # Model every cell that the netlists use
    used = {}
    for module in modules.values():
        for cell, _, connections in module.instances:
            if cell not in modules and cell not in macros:
                used.setdefault(cell, 0)
                used[cell] += len(connections)
    empty = {cell for cell, count in used.items() if count == 0}
    library_path = arguments.models_only or os.path.join(work, "cells.v")
    build_library(used, empty, kit_dir, library_path)
    say(f"{len(used)} cell types modelled in {library_path}")
    if arguments.models_only:
        return 0
    library = read_modules([library_path], headers_only=True)
    library.update(macros)

    # Trace every chain from its scan_out bit
    design = Design(modules, library)
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.ports:
            fail(f"{arguments.top} has no port {port}")
    outputs = port_bits(top, "scan_out")
    expected = {}
    blocks_of = {}
    errors = []
    traced = 0
    for bit in outputs:
        index = int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0
        try:
            flops, inversions, source, first, last, blocks = design.trace(arguments.top, bit)
        except ValueError as error:
            errors.append(f"chain {index}: {error}")
            continue
        if source != f"scan_in[{index}]" and source != "scan_in":
            errors.append(f"chain {index}: scan_out[{index}] leads back to {source}, not scan_in[{index}]")
            continue
        expected[index] = (flops, inversions % 2, first, last)
        blocks_of[index] = blocks
        traced += flops
    total, plain = design.scan_flops(arguments.top)
    say(f"{len(outputs)} chains, {len(expected)} traced in the netlist, {traced} of {total} scan flops on them")
    if plain:
        errors.append(f"{plain} flops have no scan input")
    if not errors and traced != total:
        errors.append(f"{total - traced} scan flops are on no chain")

    # Read the stitching reports
    # A report names the chains stitched in one module, by the index of
    # their scan ports, with their lengths.
    reports = {}
    for entry in arguments.chains:
        owner, _, path = entry.rpartition("=")
        owner = owner or arguments.top
        if owner not in modules:
            fail(f"chain report {path} is given for module {owner}, which is not in the netlists")
        if not os.path.isfile(path):
            fail(f"chain report {path} does not exist")
        lengths = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 4 and fields[0].isdigit() and fields[2].isdigit():
                    lengths[int(fields[0])] = int(fields[2])
        if not lengths:
            fail(f"chain report {path} lists no chain")
        reports[owner] = lengths
        say(f"{len(lengths)} chains of {owner} in {path}")

    # Compare every chain with the reports
    # A chain's own flops are those outside the blocks that it passes. Each
    # block must be entered and left on the ports of one of its own chains,
    # with that chain's length.
    for index in sorted(expected):
        own = expected[index][0]
        for instance, cell, out_pin, in_pin, flops in blocks_of[index]:
            own -= flops
            if cell not in reports:
                continue
            inner = int(out_pin.split("[")[1].rstrip("]")) if "[" in out_pin else 0
            if in_pin != out_pin.replace("scan_out", "scan_in"):
                errors.append(f"chain {index}: passes {instance} from {in_pin} to {out_pin}, not one of its chains")
            elif inner not in reports[cell]:
                errors.append(f"chain {index}: passes chain {inner} of {instance}, which its report does not list")
            elif reports[cell][inner] != flops:
                errors.append(f"chain {index}: chain {inner} of {instance} has {flops} flops in the netlist, "
                              f"{reports[cell][inner]} in its report")
        if arguments.top in reports:
            listed = reports[arguments.top].get(index, 0)
            if own != listed:
                errors.append(f"chain {index}: {own} flops of {arguments.top} in the netlist, {listed} in the report")
    if reports:
        say(f"lengths compared with {len(reports)} chain reports")

    # Write the stimulus
    # Each chain gets its own random bit stream, long enough to fill the
    # longest chain and then show 256 bits at every scan_out. A chain that
    # could not be traced is given the length limit of a chain.
    width = len(outputs)
    longest = max([item[0] for item in expected.values()] + [0 if len(expected) == width else 1200])
    cycles = longest + 256
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    stimulus_path = os.path.join(work, "stimulus.mem")
    with open(stimulus_path, "w") as handle:
        for row in stimulus:
            handle.write("".join(str(row[i]) for i in range(width - 1, -1, -1)) + "\n")

    # Write the testbench
    clocks = arguments.clocks.split()
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port in clocks and direction == "input":
            connections.append(f"    .{port}(shift_clock)")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
    results_path = os.path.join(work, "scan_out.txt")
    bench_path = os.path.join(work, "scan_shift_tb.v")
    with open(bench_path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg shift_clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer results;

  {arguments.top} dut (
{(","+chr(10)).join(connections)}
  );

  always #5 shift_clock = ~shift_clock;

  initial begin
    $readmemb("{stimulus_path}", stimulus);
    results = $fopen("{results_path}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge shift_clock);
      $fdisplay(results, "%b", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 500 == 0)
        $display("scan_shift: shift %0d of {cycles}", cycle);
    end
    $fclose(results);
    $finish;
  end
endmodule
""")

    # Compile and run
    binary = os.path.join(work, "scan_shift.vvp")
    sources = [bench_path] + netlists + arguments.model + [library_path]
    say(f"compiling {len(sources)} files with iverilog")
    result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources,
                            capture_output=True, text=True)
    messages = [line for line in result.stderr.splitlines() if "sorry" not in line and "warning" not in line]
    if result.returncode != 0:
        fail("iverilog failed:\n" + "\n".join(messages[:20]))
    say(f"shifting {cycles} cycles with scan_en high")
    result = subprocess.run(["vvp", "-n", binary], text=True)
    if result.returncode != 0 or not os.path.isfile(results_path):
        fail("vvp failed")
    with open(results_path) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        fail(f"{len(samples)} samples of scan_out, {cycles} expected")

    # Check each scan_out against its scan_in
    # Sample t is taken after t shifts, so a chain of n flops shows bit
    # t - n of its input, inverted when n is odd.
    for index in range(width):
        column = [sample[width - 1 - index] for sample in samples]
        sent = [row[index] for row in stimulus]
        def shows(delay, polarity):
            return all(column[t] == str(sent[t - delay] ^ polarity) for t in range(delay, cycles))

        if index in expected and shows(*expected[index][:2]):
            seen = expected[index][:2]
        else:
            seen = next(((delay, polarity) for delay in range(cycles - 64) for polarity in (0, 1)
                         if shows(delay, polarity)), None)
        if seen:
            shown = f"the pattern after {seen[0]} shifts, {'inverted' if seen[1] else 'true'}"
        else:
            values = set(column[cycles // 2:])
            if values <= {"0"} or values <= {"1"}:
                shown = f"no pattern, stuck at {values.pop()}"
            elif values - {"0", "1"}:
                shown = "no pattern, unknown values"
            else:
                shown = "no copy of the pattern"
        if index not in expected:
            errors.append(f"chain {index}: not traced, and scan_out[{index}] shows {shown}")
            continue
        flops, polarity, first, last = expected[index]
        if seen != (flops, polarity):
            if seen and seen[0] < flops:
                shown += f" ({flops - seen[0]} bits lost)"
            elif seen and seen[0] > flops:
                shown += f" ({seen[0] - flops} bits more)"
            errors.append(f"chain {index}: {flops} flops, but scan_out[{index}] shows {shown}")
            continue
        parts = [f"{instance} chain {pin.split('[')[1].rstrip(']') if '[' in pin else 0}"
                 for instance, _, pin, _, _ in blocks_of[index]]
        through = f", through {', '.join(parts)}" if parts else ""
        say(f"chain {index}: {flops} flops{through}, pattern at scan_out[{index}] after {flops} shifts, "
            f"{'inverted' if polarity else 'true'} ({first} .. {last})")

    for error in errors:
        say(error)
    if errors:
        print(f"scan_shift: FAIL ({len(errors)} errors)", flush=True)
        return 1
    print(f"scan_shift: PASS ({width} chains, {traced} flops)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
