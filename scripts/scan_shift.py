#!/usr/bin/env python3
"""Shifts a known pattern through every scan chain of a stitched netlist and compares what leaves
each scan output with the length and inversion that the chain file gives."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

CHAIN_COLUMNS = ["chain", "position", "instance", "cell", "clock", "output", "inverted"]
SHIFT_HALF_PERIOD_NS = 5
EXTRA_CYCLES = 96
SIMULATION_TIMEOUT_S = 900

FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


# cell models

def kit_models(platform, folder):
    """Copies of the kit's cell models, one set for each threshold, since the kit ships RVT alone
    and the cells of every threshold have the same function."""
    source = Path(platform) / "verilog" / "stdcell"
    paths = sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    missing = [str(path) for path in paths if not path.is_file()]
    if len(paths) < 6 or missing:
        raise CheckError(f"cell models missing in {source}: {missing or 'asap7sc7p5t_*.v'}")
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for threshold in ("L", "SL", "R"):
        for path in paths:
            copy = folder / f"{threshold}_{path.name}"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", path.read_text()))
            copies.append(copy)
    return copies


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def model_ports(paths):
    """Direction of every port of the modules in behavioural model files."""
    ports = {}
    for path in paths:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            found = {}
            for direction, names in re.findall(
                    r"\b(input|output|inout)\b(.*?)(?=[;)]|\b(?:input|output|inout)\b)", body, re.S):
                names = re.sub(r"\[[^\]]*\]|\b(?:reg|wire|logic|signed)\b", " ", names)
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    found[port] = direction
            ports[name] = found
    return ports


# structural netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


@dataclass
class Instance:
    cell: str
    pins: dict


@dataclass
class Module:
    name: str
    order: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)


def tokens_of(text):
    found = []
    for escaped, name, constant, number, symbol in TOKEN.findall(text):
        if escaped:
            found.append(("name", escaped))
        elif name:
            found.append(("name", name))
        elif constant:
            found.append(("const", constant.replace(" ", "")))
        elif number:
            found.append(("num", number))
        else:
            found.append(("sym", symbol))
    return found


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (4 * digit if digit in "xz?" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [bit for digit in digits for bit in (3 * digit if digit in "xz?" else format(int(digit, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b"))
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def parse_range(tokens, at):
    """Reads [msb:lsb] at tokens[at] and returns the range and the next index, or None."""
    if at < len(tokens) and tokens[at] == ("sym", "["):
        msb = int(tokens[at + 1][1])
        if tokens[at + 2] == ("sym", ":"):
            return (msb, int(tokens[at + 3][1])), at + 5
        return (msb, msb), at + 3
    return None, at


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def expand(tokens, module):
    """Bits of a connection or assignment expression, most significant first."""
    bits = []
    at = 0
    while at < len(tokens):
        kind, text = tokens[at]
        if kind == "sym" and text in "{},":
            at += 1
        elif kind == "num" and at + 1 < len(tokens) and tokens[at + 1] == ("sym", "{"):
            depth, end = 0, at + 1
            while True:
                depth += {"{": 1, "}": -1}.get(tokens[end][1], 0) if tokens[end][0] == "sym" else 0
                if depth == 0:
                    break
                end += 1
            bits.extend(int(text) * expand(tokens[at + 2:end], module))
            at = end + 1
        elif kind == "const":
            bits.extend(constant_bits(text))
            at += 1
        elif kind == "num":
            bits.extend(constant_bits(f"32'd{text}"))
            at += 1
        elif kind == "name":
            selected, after = parse_range(tokens, at + 1)
            if selected:
                bits.extend(f"{text}[{index}]" for index in bit_range(*selected))
            elif text in module.ranges:
                bits.extend(f"{text}[{index}]" for index in bit_range(*module.ranges[text]))
            else:
                bits.append(text)
            at = after
        else:
            raise CheckError(f"unexpected '{text}' in an expression of {module.name}")
    return bits


def split_top_level(tokens, separator):
    parts, current, depth = [], [], 0
    for token in tokens:
        if token[0] == "sym" and token[1] in "({":
            depth += 1
        elif token[0] == "sym" and token[1] in ")}":
            depth -= 1
        if depth == 0 and token == ("sym", separator):
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    return parts


def read_statement(module, statement):
    head = statement[0][1]
    if head in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
        at = 1
        while at < len(statement) and statement[at][1] in ("wire", "reg", "logic", "signed"):
            at += 1
        width, at = parse_range(statement, at)
        for part in split_top_level(statement[at:], ","):
            if not part:
                continue
            name = part[0][1]
            if width:
                module.ranges[name] = width
            if head in ("input", "output", "inout"):
                module.directions[name] = head
        return
    if head == "assign":
        for part in split_top_level(statement[1:], ","):
            left, right = split_top_level(part, "=")
            left_bits, right_bits = expand(left, module), expand(right, module)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"assign of {len(right_bits)} bits to {len(left_bits)} in {module.name}")
            module.assigns.extend(zip(left_bits, right_bits))
        return
    at = 1
    if statement[at] == ("sym", "#"):
        depth, at = 0, at + 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[at][1], 0) if statement[at][0] == "sym" else 0
            at += 1
            if depth == 0:
                break
    name = statement[at][1]
    body = statement[at + 2:-1]
    if statement[at + 1] != ("sym", "(") or statement[-1] != ("sym", ")"):
        raise CheckError(f"instance {name} of {head} in {module.name} is not in the form CELL NAME (...)")
    pins = {}
    for part in split_top_level(body, ","):
        if not part:
            continue
        if part[0] != ("sym", ".") or part[2] != ("sym", "(") or part[-1] != ("sym", ")"):
            raise CheckError(f"instance {name} in {module.name} has a connection by position")
        pins[part[1][1]] = expand(part[3:-1], module) if len(part) > 4 else []
    module.instances[name] = Instance(head, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokens_of(strip_comments(Path(path).read_text(errors="replace")))
        module, statement = None, []
        for token in tokens:
            if token == ("name", "endmodule"):
                if module is None or statement:
                    raise CheckError(f"{path}: endmodule out of place")
                modules[module.name] = module
                module = None
            elif token == ("sym", ";"):
                if not statement:
                    continue
                if statement[0] == ("name", "module"):
                    module = Module(statement[1][1])
                    module.order = [text for kind, text in statement[2:] if kind == "name"]
                elif module is None:
                    raise CheckError(f"{path}: statement outside a module: {' '.join(t for _, t in statement[:6])}")
                else:
                    read_statement(module, statement)
                statement = []
            elif token[0] == "sym" and token[1] == "`":
                raise CheckError(f"{path}: compiler directives are not read in a netlist")
            else:
                statement.append(token)
        if module is not None or statement:
            raise CheckError(f"{path}: ends inside a module")
    return modules


class Design:
    """A netlist with its cells' pin directions, nets joined across assigns, and the driver of each net."""

    def __init__(self, modules, cell_ports, top):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        self.modules = modules
        self.cell_ports = cell_ports
        self.top = top
        self.alias = {}
        self.drivers = {}
        unknown = set()
        for module in modules.values():
            alias = {}

            def find(net):
                while alias.get(net, net) != net:
                    net = alias[net]
                return net

            for left, right in module.assigns:
                alias[find(left)] = find(right)
            drivers = {}
            for port, direction in module.directions.items():
                if direction == "input":
                    bits = [f"{port}[{i}]" for i in bit_range(*module.ranges[port])] if port in module.ranges else [port]
                    for bit in bits:
                        drivers[find(bit)] = ("port", bit)
            for name, instance in module.instances.items():
                directions = self.directions_of(instance.cell)
                if directions is None:
                    unknown.add(instance.cell)
                    continue
                for pin, net in self.pin_bits(instance).items():
                    if directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output" and not net.startswith("1'b"):
                        drivers[find(net)] = (name, pin)
            self.alias[module.name] = {net: find(net) for net in list(alias)}
            self.drivers[module.name] = drivers
        if unknown:
            raise CheckError(f"no model of the cells {', '.join(sorted(unknown))}")

    def directions_of(self, cell):
        if cell in self.modules:
            return self.modules[cell].directions
        return self.cell_ports.get(cell)

    def pin_bits(self, instance):
        """{pin bit: net} of an instance, with bus pins split into bits."""
        found = {}
        block = self.modules.get(instance.cell)
        for pin, nets in instance.pins.items():
            if block and pin in block.ranges:
                indices = list(bit_range(*block.ranges[pin]))
            elif len(nets) > 1:
                indices = list(range(len(nets) - 1, -1, -1))
            else:
                indices = None
            if indices is None:
                if nets:
                    found[pin] = nets[0]
            else:
                for index, net in zip(indices, nets):
                    found[f"{pin}[{index}]"] = net
        return found

    def net(self, module, net):
        return self.alias[module].get(net, net)

    def driver(self, module, net):
        return self.drivers[module].get(self.net(module, net))

    def connection(self, module, instance, pin):
        pins = self.pin_bits(self.modules[module].instances[instance])
        if pin not in pins:
            raise CheckError(f"{instance} in {module} has no connection on {pin}")
        return pins[pin]

    def module_at(self, path):
        module = self.top
        for instance in path:
            module = self.modules[module].instances[instance].cell
        return module

    def trace_back(self, path, net, follow):
        """Walks from a net back to an input port of the top. follow(cell, pin) gives the input
        pin to go on from and what to record, or None where the walk must stop. Returns the port
        and the records in the order met from the port on, with a record ("in" or "out") for
        every port of a block that the walk crosses."""
        records = []
        seen = set()
        module = self.module_at(path)
        while True:
            net = self.net(module, net)
            if (path, net) in seen:
                raise CheckError(f"loop at net {net} under {'/'.join(path) or self.top}")
            seen.add((path, net))
            if net.startswith("1'b"):
                raise CheckError(f"reaches the constant {net} under {'/'.join(path) or self.top}")
            driver = self.driver(module, net)
            if driver is None:
                raise CheckError(f"net {net} under {'/'.join(path) or self.top} has no driver")
            if driver[0] == "port":
                if not path:
                    return driver[1], records[::-1]
                records.append((f"{'/'.join(path)}/{driver[1]}", module, ("in", False)))
                parent = self.module_at(path[:-1])
                net = self.connection(parent, path[-1], driver[1])
                path, module = path[:-1], parent
                continue
            name, pin = driver
            cell = self.modules[module].instances[name].cell
            if cell in self.modules:
                records.append((f"{'/'.join(path + (name,))}/{pin}", cell, ("out", False)))
                path, module, net = path + (name,), cell, pin
                continue
            step = follow(cell, pin)
            if step is None:
                raise CheckError(f"passes through {cell} {'/'.join(path + (name,))} pin {pin}")
            source_pin, record = step
            if record is not None:
                records.append(("/".join(path + (name,)), cell, record))
            net = self.connection(module, name, source_pin)

    def leaf_cells(self, path=()):
        module = self.modules[self.module_at(path)]
        for name, instance in module.instances.items():
            if instance.cell in self.modules:
                yield from self.leaf_cells(path + (name,))
            else:
                yield path + (name,), instance.cell


def follow_chain(cell, pin):
    if FLOP.match(cell) and pin in ("Q", "QN"):
        return ("SI" if SCAN_FLOP.match(cell) else "D"), ("flop", pin == "QN")
    if LATCH.match(cell) and pin == "Q":
        return "D", ("latch", False)
    if BUFFER.match(cell):
        return "A", None
    if INVERTER.match(cell):
        return "A", ("inverter", True)
    return None


def follow_clock(cell, pin):
    if BUFFER.match(cell) or INVERTER.match(cell):
        return "A", None
    if CLOCK_GATE.match(cell) and pin == "GCLK":
        return "CLK", None
    return None


def clock_of(design, name):
    """The input port of the top that clocks a leaf cell, through buffers and clock gates."""
    *path, instance = name.split("/")
    path = tuple(path)
    pin = design.connection(design.module_at(path), instance, "CLK")
    return design.trace_back(path, pin, follow_clock)[0]


# chain files

@dataclass
class Row:
    position: int
    instance: str
    cell: str
    clock: str
    output: str
    inverted: int


def read_chains(path):
    lines = Path(path).read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != CHAIN_COLUMNS:
        raise CheckError(f"{path}: the first line is not the header {' '.join(CHAIN_COLUMNS)}")
    chains = defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(CHAIN_COLUMNS) or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[6] not in ("0", "1") or not fields[2]:
            raise CheckError(f"{path}:{number}: not a row of the chain file: {line!r}")
        chains[int(fields[0])].append(Row(int(fields[1]), unescape(fields[2]), fields[3], fields[4], fields[5], int(fields[6])))
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain, rows in chains.items():
        rows.sort(key=lambda row: row.position)
        if [row.position for row in rows] != list(range(len(rows))):
            raise CheckError(f"{path}: positions of chain {chain} are not 0 to {len(rows) - 1}")
        if rows[-1].cell != "port" or any(row.cell == "port" for row in rows[:-1]):
            raise CheckError(f"{path}: chain {chain} does not end with exactly one port row")
    return dict(sorted(chains.items()))


# structure

@dataclass
class ChainResult:
    chain: int
    output: str
    clock: str = ""
    length: int = 0
    inverted: int = 0
    input_port: str = ""
    blocks: list = field(default_factory=list)
    structure: list = field(default_factory=list)
    simulation: str = "not run"
    first_bad_cycle: int = -1


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


@dataclass
class Element:
    name: str
    cell: str
    kind: str
    inverted: int


@dataclass
class Visit:
    path: tuple
    cell: str
    index: int
    inverted: int
    rows: list = field(default_factory=list)


def kind_of(cell):
    return "flop" if FLOP.match(cell) else "latch" if LATCH.match(cell) else "other"


class Mismatch(Exception):
    pass


def compare_chain(design, result, rows, elements, block_chains, chained):
    """Holds the rows of one chain to the elements traced in the netlist. A row inside a block
    is named by its instance path, and the trace must enter and leave the block around it. A
    row whose cell is a block stands for the block's whole part of the chain."""
    at = 0
    inside = []

    def next_element(position, expected):
        if at >= len(elements):
            raise Mismatch(f"position {position}: {expected} lies beyond the traced end of the chain")
        return elements[at]

    def enter(path, position):
        nonlocal at
        element = next_element(position, f"the entry into {'/'.join(path)}")
        holder, _, pin = element.name.rpartition("/")
        if element.kind != "in" or holder != "/".join(path):
            raise Mismatch(f"position {position}: the file enters {'/'.join(path)}, the netlist has {element.name}")
        index = port_bit(pin)[1]
        inside.append(Visit(path, design.module_at(path), index, element.inverted))
        result.blocks.append(("/".join(path), index))
        at += 1

    def leave(position):
        nonlocal at
        visit = inside.pop()
        name = "/".join(visit.path)
        element = next_element(position, f"the exit from {name}")
        holder, _, pin = element.name.rpartition("/")
        if element.kind != "out" or holder != name:
            raise Mismatch(f"position {position}: the file leaves {name}, the netlist goes on to {element.name}")
        at += 1
        block_rows = block_chains.get(visit.cell, {})
        if visit.cell not in block_chains or not visit.rows:
            return
        if visit.index not in block_rows:
            raise Mismatch(f"{name} is entered at chain {visit.index}, which the {visit.cell} chain file does not have")
        own = block_rows[visit.index]
        if pin != own[-1].instance:
            raise Mismatch(f"{name} is left at {pin}, the {visit.cell} chain file gives {own[-1].instance}")
        if len(visit.rows) != len(own) - 1:
            raise Mismatch(f"{name}: {len(visit.rows)} rows, {len(own) - 1} in chain {visit.index} of the {visit.cell} chain file")
        for row, block_row in zip(visit.rows, own):
            if row.instance != f"{name}/{block_row.instance}" or kind_of(row.cell) != kind_of(block_row.cell) \
                    or row.clock != block_row.clock or row.inverted != visit.inverted ^ block_row.inverted:
                raise Mismatch(f"position {row.position}: {row.instance} differs from position {block_row.position} "
                               f"of chain {visit.index} in the {visit.cell} chain file ({block_row.instance})")

    for row in rows[:-1]:
        if row.cell in design.modules:
            path = tuple(row.instance.split("/"))
            while inside and inside[-1].path != path[:len(inside[-1].path)]:
                leave(row.position)
            element = next_element(row.position, f"block {row.instance}")
            if element.kind != "in" or element.name.rpartition("/")[0] != row.instance or element.inverted != row.inverted:
                raise Mismatch(f"position {row.position}: block {row.instance} is not entered here as listed")
            depth = len(inside)
            enter(path, row.position)
            while len(inside) > depth:
                if at >= len(elements):
                    raise Mismatch(f"position {row.position}: block {row.instance} is not left")
                element = elements[at]
                if element.kind == "in":
                    enter(tuple(element.name.split("/")[:-1]), row.position)
                elif element.kind == "out":
                    leave(row.position)
                else:
                    result.length += element.kind == "flop"
                    chained.setdefault(element.name, []).append(result.chain)
                    at += 1
            continue

        path = tuple(row.instance.split("/")[:-1])
        while inside and inside[-1].path != path[:len(inside[-1].path)]:
            leave(row.position)
        while len(inside) < len(path):
            enter(path[:len(inside) + 1], row.position)
        if inside:
            inside[-1].rows.append(row)
        element = next_element(row.position, row.instance)
        if element.name != row.instance:
            raise Mismatch(f"position {row.position}: the file has {row.instance}, the netlist {element.name}")
        if element.kind != kind_of(row.cell):
            raise Mismatch(f"position {row.position}: {element.name} is a {element.cell}, the file gives {row.cell}")
        if element.inverted != row.inverted:
            raise Mismatch(f"position {row.position}: {element.name} sees the chain inverted {element.inverted}, "
                           f"the file {row.inverted}")
        try:
            clock = clock_of(design, element.name)
        except CheckError as error:
            raise Mismatch(f"position {row.position}: clock of {element.name} not traced: {error}")
        if clock != row.clock:
            raise Mismatch(f"position {row.position}: {element.name} is clocked by {clock}, the file gives {row.clock}")
        at += 1
    while inside:
        leave(rows[-1].position)
    if at < len(elements):
        raise Mismatch(f"the netlist has {len(elements) - at} more elements, from {elements[at].name}")


def check_structure(design, chains, input_bus, block_chains):
    """Traces each chain back from its scan output and holds the chain file to it."""
    results = []
    chained = {}
    for chain, rows in chains.items():
        port = rows[-1]
        result = ChainResult(chain, port.instance, inverted=port.inverted)
        results.append(result)
        bus, index = port_bit(port.instance)
        result.input_port = f"{input_bus}[{index}]" if index is not None else input_bus
        result.clock = ",".join(sorted({row.clock for row in rows[:-1] if row.clock}))
        for row in rows[:-1]:
            if row.cell in design.modules:
                continue
            if FLOP.match(row.cell):
                result.length += 1
            chained.setdefault(row.instance, []).append(chain)

        try:
            traced_input, records = design.trace_back((), port.instance, follow_chain)
        except CheckError as error:
            result.structure.append(f"scan output not traced: {error}")
            continue
        if traced_input != result.input_port:
            result.structure.append(f"starts at {traced_input}, not {result.input_port}")

        elements = []
        parity = 0
        for name, cell, (kind, inverts) in records:
            if kind != "inverter":
                elements.append(Element(name, cell, kind, parity))
            parity ^= inverts
        try:
            compare_chain(design, result, rows, elements, block_chains, chained)
        except Mismatch as error:
            result.structure.append(str(error))
            continue
        if parity != port.inverted:
            result.structure.append(f"{port.instance} sees the chain inverted {parity}, the file {port.inverted}")

    # every flop of the design in exactly one chain
    problems = []
    flops = [("/".join(path), cell) for path, cell in design.leaf_cells() if FLOP.match(cell)]
    outside = [name for name, _ in flops if name not in chained]
    twice = [name for name, found in chained.items() if len(found) > 1]
    if outside:
        problems.append(f"{len(outside)} of {len(flops)} flops are in no chain, such as {outside[0]}")
    if twice:
        problems.append(f"{len(twice)} instances are listed in more than one chain, such as {twice[0]}")
    return results, problems


# simulation

def write_bench(design, work, results, clocks, holds, cycles, seed):
    top = design.modules[design.top]
    patterns = {}
    for result in results:
        generator = random.Random(f"{seed}:{result.chain}")
        patterns[result.chain] = [generator.randint(0, 1) for _ in range(cycles)]

    driven = {}
    for result in results:
        bus, index = port_bit(result.input_port)
        driven.setdefault(bus, {})[index] = result.chain
    for bus in driven:
        if top.directions.get(bus) != "input":
            raise CheckError(f"{design.top} has no input {bus}")
    outputs = {port_bit(result.output)[0] for result in results}
    for bus in outputs:
        if top.directions.get(bus) != "output":
            raise CheckError(f"{design.top} has no output {bus}")
    for clock in clocks:
        if top.directions.get(clock) != "input":
            raise CheckError(f"{design.top} has no clock input {clock}")
    for name in holds:
        if top.directions.get(name) != "input":
            raise CheckError(f"{design.top} has no input {name} to hold")

    def width_of(name):
        return f"[{top.ranges[name][0]}:{top.ranges[name][1]}] " if name in top.ranges else ""

    stimulus_files = {}
    for bus, chains_of_bit in driven.items():
        msb, lsb = top.ranges.get(bus, (0, 0))
        lines = []
        for cycle in range(cycles):
            bits = ""
            for index in bit_range(msb, lsb):
                chain = chains_of_bit.get(index if bus in top.ranges else None)
                bits += str(patterns[chain][cycle]) if chain is not None else "0"
            lines.append(bits)
        stimulus_files[bus] = work / f"stimulus_{bus}.mem"
        stimulus_files[bus].write_text("\n".join(lines) + "\n")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name in top.order:
        direction = top.directions[name]
        if direction == "output" or direction == "inout":
            lines.append(f"  wire {width_of(name)}{name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in driven:
            lines.append(f"  logic {width_of(name)}{name};")
            lines.append(f"  logic {width_of(name)}tb_{name}_stimulus [0:{cycles - 1}];")
        else:
            lines.append(f"  logic {width_of(name)}{name} = {holds.get(name, 0)};")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #{SHIFT_HALF_PERIOD_NS} {clock} = ~{clock};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in top.order)
    lines.append(f"  {design.top} dut (\n{connections}\n  );")
    lines.append("")
    # Rising edges fall at 10k + 5 ns. Inputs change 1 ns into a cycle and outputs are read 0.5 ns before its edge.
    lines.append("  initial begin")
    for bus, path in stimulus_files.items():
        lines.append(f'    $readmemb("{path.resolve()}", tb_{bus}_stimulus);')
    lines.append(f"    for (int tb_cycle = 0; tb_cycle < {cycles}; tb_cycle++) begin")
    lines.append("      #1;")
    for bus in stimulus_files:
        lines.append(f"      {bus} = tb_{bus}_stimulus[tb_cycle];")
    lines.append("      #3.5;")
    for bus in sorted(outputs):
        lines.append(f'      $display("shift %0d {bus} %b", tb_cycle, {bus});')
    lines.append("      #5.5;")
    lines.append("    end")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = work / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench, patterns


def run_simulator(command, top, files, work, log_name):
    file_list = work / f"{log_name}.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    environment = dict(os.environ, SIM_TOP=top, SIM_FILES=str(file_list.resolve()))
    log = work / f"{log_name}.log"
    try:
        with open(log, "w") as handle:
            finished = subprocess.run(command, shell=True, cwd=work, env=environment, stdout=handle,
                                      stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulator did not finish in {SIMULATION_TIMEOUT_S} s, see {log}")
    return finished.returncode, log.read_text(errors="replace"), log


def simulate(args, design, results, work, models):
    clocks = sorted({clock for result in results for clock in result.clock.split(",") if clock})
    cycles = max(result.length for result in results) + EXTRA_CYCLES
    bench, patterns = write_bench(design, work, results, clocks, args.hold, cycles, args.seed)
    files = list(models) + list(args.models) + list(args.netlist) + [bench]
    started = time.monotonic()
    code, text, log = run_simulator(args.simulator, "scan_shift_tb", files, work, "simulation")
    elapsed = time.monotonic() - started
    if code != 0 or "shift done" not in text:
        for result in results:
            result.simulation = "failed to run"
        raise CheckError(f"the simulation ended with exit code {code} before its last cycle, see {log}")

    observed = defaultdict(dict)
    for cycle, bus, bits in re.findall(r"^shift (\d+) (\w+) ([01xzXZ]+)\s*$", text, re.M):
        observed[bus][int(cycle)] = bits.lower()
    for result in results:
        bus, index = port_bit(result.output)
        msb, lsb = design.modules[design.top].ranges.get(bus, (0, 0))
        offset = msb - index if index is not None else 0
        pattern = patterns[result.chain]
        bad = []
        unknown = 0
        for cycle in range(result.length, cycles):
            bits = observed[bus].get(cycle)
            if bits is None or len(bits) != abs(msb - lsb) + 1:
                raise CheckError(f"no reading of {bus} in cycle {cycle}, see {log}")
            expected = str(pattern[cycle - result.length] ^ result.inverted)
            if bits[offset] != expected:
                bad.append(cycle)
                unknown += bits[offset] in "xz"
        if bad:
            result.simulation = f"{len(bad)} of {cycles - result.length} bits wrong ({unknown} unknown)"
            result.first_bad_cycle = bad[0]
        else:
            result.simulation = f"{cycles - result.length} bits right"
    return cycles, elapsed


# report

@dataclass
class Outcome:
    results: list
    problems: list
    cycles: int = 0
    seconds: float = 0.0


def read_block_chains(entries):
    """{cell: chains} of the blocks whose own chain files are given as CELL=FILE."""
    blocks = {}
    for entry in entries:
        cell, separator, path = entry.partition("=")
        if not separator or not cell or not path:
            raise CheckError(f"--block-chains takes CELL=FILE, not {entry!r}")
        blocks[cell] = read_chains(path)
    return blocks


def check(args, netlist_paths, chain_path, work, block_paths=None):
    work.mkdir(parents=True, exist_ok=True)
    models = kit_models(args.platform, work / "cells")
    design = Design(read_netlists(netlist_paths), model_ports(list(models) + list(args.models)), args.top)
    chains = read_chains(chain_path)
    block_paths = args.block_chains if block_paths is None else block_paths
    block_chains = read_block_chains(block_paths)
    unknown = sorted(set(block_chains) - set(design.modules))
    if unknown:
        raise CheckError(f"chain files are given for {', '.join(unknown)}, which the netlists do not define")
    results, problems = check_structure(design, chains, args.scan_in, block_chains)
    outcome = Outcome(results, problems)
    args_for_run = argparse.Namespace(**{**vars(args), "netlist": netlist_paths})
    try:
        outcome.cycles, outcome.seconds = simulate(args_for_run, design, results, work, models)
    except CheckError as error:
        problems.append(str(error))
    return outcome


def passed(outcome):
    return not outcome.problems and all(not result.structure and result.simulation.endswith("bits right")
                                        for result in outcome.results)


def format_report(outcome, netlist_paths, chain_path, block_paths):
    lines = [f"netlist {' '.join(str(path) for path in netlist_paths)}", f"chains  {chain_path}"]
    lines.extend(f"block   {entry}" for entry in block_paths)
    lines.append("")
    lines.append(f"{'chain':>5}  {'output':<14} {'clock':<9} {'flops':>5}  {'inv':>3}  {'structure':<9} simulation")
    for result in outcome.results:
        structure = "ok" if not result.structure else "MISMATCH"
        simulation = result.simulation
        if result.first_bad_cycle >= 0:
            simulation += f", first in cycle {result.first_bad_cycle}"
        lines.append(f"{result.chain:>5}  {result.output:<14} {result.clock:<9} {result.length:>5}  {result.inverted:>3}  {structure:<9} {simulation}")
    lines.append("")
    blocks = sorted({name for result in outcome.results for name, _ in result.blocks})
    flops = sum(result.length for result in outcome.results)
    lines.append(f"{len(outcome.results)} chains, {flops} flops, {len(blocks)} blocks crossed"
                 f"{' (' + ', '.join(blocks) + ')' if blocks else ''}")
    if outcome.cycles:
        lines.append(f"shifted {outcome.cycles} cycles in {outcome.seconds:.0f} s of simulation")
    for result in outcome.results:
        for problem in result.structure:
            lines.append(f"chain {result.chain}: {problem}")
    lines.extend(outcome.problems)
    lines.append("")
    lines.append(f"scan shift: {'PASS' if passed(outcome) else 'FAIL'}")
    return "\n".join(lines) + "\n"


# planted faults

def split_concatenation(text):
    """Elements of the text between the braces of a concatenation, escaped names kept whole."""
    parts, current, at = [], "", 0
    while at < len(text):
        if text[at] == "\\":
            end = re.compile(r"\s").search(text, at)
            end = end.start() if end else len(text)
            current += text[at:end]
            at = end
            continue
        if text[at] == ",":
            parts.append(current)
            current = ""
        else:
            current += text[at]
        at += 1
    parts.append(current)
    return parts


def rewire(text, instance, pin, value, bit=None):
    """Text of a netlist with one pin of one instance of the top connected to value, or with
    one bit of a bus pin where bit is (index, msb, lsb)."""
    escaped = re.escape("\\" + instance) + r"\s+\("
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        head = re.compile(r"(?<![\w\\$])" + re.escape(instance) + r"\s*\(|" + escaped)
    else:
        head = re.compile(escaped)
    match = head.search(text)
    if not match:
        raise CheckError(f"planted fault: instance {instance} not found in the netlist text")
    end = text.index(";", match.end())
    body = text[match.end():end]
    connection = re.search(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), body)
    if not connection:
        raise CheckError(f"planted fault: {instance} has no pin {pin}")
    replacement = value
    if bit is not None:
        index, msb, lsb = bit
        inner = connection[1].strip()
        order = list(bit_range(msb, lsb))
        parts = split_concatenation(inner[1:-1]) if inner.startswith("{") and inner.endswith("}") else []
        if len(parts) != len(order) or index not in order:
            raise CheckError(f"planted fault: {pin} of {instance} is not a concatenation of {len(order)} single bits")
        parts[order.index(index)] = f" {value}"
        replacement = "{" + ",".join(parts) + "}"
    body = body[:connection.start()] + f".{pin}({replacement})" + body[connection.end():]
    return text[:match.end()] + body + text[end:]


def swap_neighbours(lines, chain, position):
    """Lines of a chain file in which the elements at position and position + 1 of a chain change places."""
    numbers = {}
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[:2] in ([str(chain), str(position)], [str(chain), str(position + 1)]):
            numbers[int(fields[1])] = number
    if len(numbers) != 2:
        raise CheckError(f"planted fault: no rows {position} and {position + 1} in chain {chain}")
    swapped = list(lines)
    upper, lower = swapped[numbers[position]].split("\t"), swapped[numbers[position + 1]].split("\t")
    upper[2], lower[2] = lower[2], upper[2]
    swapped[numbers[position]], swapped[numbers[position + 1]] = "\t".join(upper), "\t".join(lower)
    return "\n".join(swapped)


@dataclass
class Fault:
    title: str
    chains: object
    kinds: tuple
    netlist: str = None
    chain_text: str = None
    blocks: list = None


def self_test(args):
    work = Path(args.work) / "self_test"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    chain_text = Path(args.chains).read_text()
    chain_lines = chain_text.split("\n")
    chains = read_chains(args.chains)
    first, last = min(chains), max(chains)
    top_netlist = Path(args.netlist[0])
    netlist_text = top_netlist.read_text()
    design = Design(read_netlists(args.netlist), model_ports(kit_models(args.platform, work / "cells") + list(args.models)), args.top)
    read_block_chains(args.block_chains)

    def own_flop(row):
        return "/" not in row.instance and row.cell not in design.modules and FLOP.match(row.cell)

    faults = []
    rows = chains[first]
    middle = (len(rows) - 1) // 2

    # two neighbouring flops of the level itself, near the middle of the first chain, change places in the file
    pair = next((position for position in sorted(range(len(rows) - 2), key=lambda position: (abs(position - middle), position))
                 if own_flop(rows[position]) and own_flop(rows[position + 1])), None)
    if pair is None:
        raise CheckError(f"planted fault: chain {first} has no two neighbouring flops of {args.top}")
    faults.append(Fault(f"{rows[pair].instance} and {rows[pair + 1].instance} swapped in the chain file",
                        {first}, ("structure",), chain_text=swap_neighbours(chain_lines, first, pair)))

    # the last chain's output inversion flipped in the file
    flipped = list(chain_lines)
    port_line = next(number for number, line in enumerate(flipped) if line.split("\t")[:2] == [str(last), str(len(chains[last]) - 1)])
    fields = flipped[port_line].split("\t")
    fields[6] = "1" if fields[6] == "0" else "0"
    flipped[port_line] = "\t".join(fields)
    faults.append(Fault("output inversion of the last chain flipped in the chain file", {last}, ("structure", "simulation"),
                        chain_text="\n".join(flipped)))

    # a flop of the level in the second half of the first chain loses its scan enable
    flop = next((row.instance for row in rows[middle:] if own_flop(row)), None)
    if flop is None:
        raise CheckError(f"planted fault: no flop of {args.top} in the second half of chain {first}")
    faults.append(Fault(f"scan enable of {flop} tied low", {first}, ("simulation",), netlist=rewire(netlist_text, flop, "SE", "1'b0")))

    # a clock gate of the level loses its test enable
    gate = next((name for name, instance in design.modules[args.top].instances.items() if CLOCK_GATE.match(instance.cell)), None)
    if gate is not None:
        faults.append(Fault(f"test enable of clock gate {gate} tied low", None, ("simulation",),
                            netlist=rewire(netlist_text, gate, "SE", "1'b0")))

    # the hop into the second block on the first chain left open, and two neighbours of that
    # block's chain swapped in its own chain file
    _, records = design.trace_back((), rows[-1].instance, follow_chain)
    entries = [name for name, _, (kind, _) in records if kind == "in" and name.count("/") == 1]
    if entries:
        block, pin = entries[min(1, len(entries) - 1)].split("/")
        bus, index = port_bit(pin)
        cell = design.modules[args.top].instances[block].cell
        msb, lsb = design.modules[cell].ranges.get(bus, (0, 0))
        faults.append(Fault(f"{pin} of {block} left open", {first}, ("structure", "simulation"),
                            netlist=rewire(netlist_text, block, bus, "1'bz", (index, msb, lsb))))
        expanded = any(row.instance.startswith(block + "/") for row in rows)
        entry = next((entry for entry in args.block_chains if entry.startswith(cell + "=")), None)
        if expanded and entry is not None:
            block_path = entry.partition("=")[2]
            block_rows = read_chains(block_path)[index]
            faults.append(Fault(f"two neighbours in chain {index} of the {cell} chain file swapped", None,
                                ("structure",), blocks=[(cell, block_path, index, (len(block_rows) - 1) // 2)]))

    lines = []
    clean = check(args, args.netlist, args.chains, work / "clean")
    (work / "clean" / "report.txt").write_text(format_report(clean, args.netlist, args.chains, args.block_chains))
    ok = passed(clean)
    lines.append(f"clean input: {'PASS' if ok else 'FAIL'} (expected PASS), {len(clean.results)} chains, "
                 f"{sum(result.length for result in clean.results)} flops, {clean.cycles} cycles, {clean.seconds:.0f} s")
    for number, fault in enumerate(faults, 1):
        folder = work / f"fault_{number}"
        folder.mkdir(parents=True)
        netlists = list(args.netlist)
        if fault.netlist is not None:
            netlists[0] = folder / top_netlist.name
            netlists[0].write_text(fault.netlist)
        chain_copy = folder / "chains.tsv"
        chain_copy.write_text(fault.chain_text if fault.chain_text is not None else chain_text)
        block_paths = list(args.block_chains)
        expected = fault.chains
        if fault.blocks:
            for cell, block_path, index, position in fault.blocks:
                block_copy = folder / f"{cell}_chains.tsv"
                block_copy.write_text(swap_neighbours(Path(block_path).read_text().split("\n"), index, position))
                block_paths = [f"{cell}={block_copy}" if entry.startswith(cell + "=") else entry for entry in block_paths]
            expected = {result.chain for result in clean.results
                        if any(entered == fault.blocks[0][2] for _, entered in result.blocks)}
        outcome = check(args, netlists, chain_copy, folder / "run", block_paths)
        seen = {
            "structure": {result.chain for result in outcome.results if result.structure},
            "simulation": {result.chain for result in outcome.results if not result.simulation.endswith("bits right")},
        }
        failing = seen["structure"] | seen["simulation"]
        caught = not passed(outcome) and all(seen[kind] and (not expected or expected <= seen[kind]) for kind in fault.kinds)
        ok = ok and caught
        lines.append(f"fault {number}, {fault.title}: {'caught' if caught else 'MISSED'} "
                     f"(failing chains {sorted(failing) or 'none'}, structure {sorted(seen['structure']) or 'none'}, "
                     f"simulation {sorted(seen['simulation']) or 'none'}; expected {' and '.join(fault.kinds)}"
                     f"{' in ' + str(sorted(expected)) if expected else ''})")
        (folder / "report.txt").write_text(format_report(outcome, netlists, chain_copy, block_paths))
    lines.append(f"scan shift self-test: {'PASS' if ok else 'FAIL'}")
    return "\n".join(lines) + "\n", ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="stitched netlist of the level first, then those of its blocks")
    parser.add_argument("--chains", required=True, help="chain file of the stitching stage")
    parser.add_argument("--block-chains", nargs="*", default=[], metavar="CELL=FILE",
                        help="chain file of each hardened block, which its rows in the level's file must follow")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="platform folder with verilog/stdcell")
    parser.add_argument("--simulator", required=True,
                        help="shell command that simulates the file list in $SIM_FILES with the top $SIM_TOP")
    parser.add_argument("--scan-in", default="scan_in", help="input bus of the chains")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE", help="inputs held at a value, others at 0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies of the inputs and expect each to fail")
    args = parser.parse_args()
    try:
        if not args.platform:
            raise CheckError("no platform folder: give --platform or PLATFORM_DIR")
        args.hold = {name: int(value, 0) for name, value in (item.split("=", 1) for item in args.hold)}
        if args.self_test:
            text, ok = self_test(args)
        else:
            outcome = check(args, args.netlist, args.chains, Path(args.work))
            text, ok = format_report(outcome, args.netlist, args.chains, args.block_chains), passed(outcome)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        text, ok = f"scan shift: FAIL\n{type(error).__name__}: {error}\n", False
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
