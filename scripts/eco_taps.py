#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_taps.py: base nets that carry the ECO's tap functions
# ------------------------------------------------------------------------------

import argparse
import bisect
import concurrent.futures
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import ParseError, flat_instances, read_verilog


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

# A function is a tuple: ("var", name), ("const", 0 or 1), ("not", f) or
# (operator, [f, ...]) with operator "and", "or" or "xor".

def evaluate(function, values, mask):
    kind = function[0]
    if kind == "var":
        return values(function[1])
    if kind == "const":
        return mask if function[1] else 0
    if kind == "not":
        return mask ^ evaluate(function[1], values, mask)
    results = [evaluate(argument, values, mask) for argument in function[1]]
    value = results[0]
    for other in results[1:]:
        if kind == "and":
            value &= other
        elif kind == "or":
            value |= other
        else:
            value ^= other
    return value


def variables(function, found=None):
    found = set() if found is None else found
    if function[0] == "var":
        found.add(function[1])
    elif function[0] == "not":
        variables(function[1], found)
    elif function[0] != "const":
        for argument in function[1]:
            variables(argument, found)
    return found


def verilog_expression(function, rename):
    kind = function[0]
    if kind == "var":
        return rename(function[1])
    if kind == "const":
        return "1'b1" if function[1] else "1'b0"
    if kind == "not":
        return "~" + verilog_expression(function[1], rename)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_expression(argument, rename) for argument in function[1]) + ")"


class Parser:
    """Recursive descent over a list of tokens. Errors name the source."""

    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ParseError(f"{self.source}: expected {expected or 'more'}, found {token or 'the end'}")
        self.position += 1
        return token

    def done(self):
        if self.peek() is not None:
            raise ParseError(f"{self.source}: unparsed {' '.join(self.tokens[self.position:])!r}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def liberty_function(text, source):
    """Liberty's syntax: ' and ! negate, ^ binds tighter than AND (* & or a
    space), which binds tighter than OR (+ |)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = LIBERTY_FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{source}: unparsed function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    parser = Parser(tokens, source)

    def disjunction():
        terms = [conjunction()]
        while parser.peek() in ("+", "|"):
            parser.take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        factors = [exclusive()]
        while parser.peek() is not None and parser.peek() not in ("+", "|", ")", "^"):
            if parser.peek() in ("*", "&"):
                parser.take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        factors = [unary()]
        while parser.peek() == "^":
            parser.take()
            factors.append(unary())
        return factors[0] if len(factors) == 1 else ("xor", factors)

    def unary():
        if parser.peek() == "!":
            parser.take()
            return ("not", unary())
        token = parser.take()
        if token == "(":
            result = disjunction()
            parser.take(")")
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            result = ("var", token)
        else:
            raise ParseError(f"{source}: unexpected {token!r} in {text!r}")
        while parser.peek() == "'":
            parser.take()
            result = ("not", result)
        return result

    result = disjunction()
    parser.done()
    return result


class Cell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.state = None
        self.register_pins = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


LIBERTY_GROUP = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)\s*\{")
LIBERTY_CLOSE = re.compile(r"\s*\}\s*;?")
LIBERTY_ATTRIBUTE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(\"[^\"]*\"|[^;\"{}]*?)\s*;")


class LibertyReader:
    """Cells with pin directions, output functions and the state group of
    flip-flops and latches. Bus pins are expanded bit by bit."""

    def __init__(self):
        self.cells = {}

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("\\\n", " ")
        self.path = path
        self.bus_types = {}
        self.stack = []
        self.cell = None
        for number, line in enumerate(text.split("\n"), 1):
            if "{" not in line and "}" not in line:
                if ":" in line and self.stack and self.stack[-1][0] in ("pin", "bus", "ff", "latch", "type"):
                    match = LIBERTY_ATTRIBUTE.match(line)
                    if not match or line[match.end():].strip():
                        raise ParseError(f"{path}:{number}: unparsed attribute {line.strip()[:60]!r}")
                    self.stack[-1][2][match.group(1)] = match.group(2).strip('"')
                continue
            while line.strip():
                group = LIBERTY_GROUP.match(line)
                close = LIBERTY_CLOSE.match(line)
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if group:
                    self.open(group.group(1), [a.strip().strip('"') for a in group.group(2).split(",")])
                    line = line[group.end():]
                elif close:
                    self.close(f"{path}:{number}")
                    line = line[close.end():]
                elif attribute:
                    if self.stack:
                        self.stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
                    line = line[attribute.end():]
                else:
                    raise ParseError(f"{path}:{number}: unparsed text {line.strip()[:60]!r}")
        if self.stack:
            raise ParseError(f"{path}: group {self.stack[-1][0]} not closed")

    def open(self, kind, arguments):
        self.stack.append((kind, arguments, {}))
        if kind == "cell" and len(self.stack) == 2:
            self.cell = Cell(arguments[0], self.path)
        elif self.cell is not None and kind in ("ff", "latch", "statetable"):
            self.cell.sequential = True

    def close(self, where):
        if not self.stack:
            raise ParseError(f"{where}: '}}' without its group")
        kind, arguments, attributes = self.stack.pop()
        cell = self.cell
        if kind == "type" and len(self.stack) == 1:
            try:
                self.bus_types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ParseError(f"{where}: bus type {arguments[0]} without bit_from and bit_to")
        elif kind == "cell" and len(self.stack) == 1:
            self.cells.setdefault(cell.name, cell)
            self.cell = None
        elif cell is not None and kind in ("pin", "bus") and self.stack[-1][0] == "cell":
            finish_pin(cell, kind, arguments[0], attributes, self.bus_types, where)
        elif cell is not None and kind in ("ff", "latch") and self.stack[-1][0] == "cell":
            cell.state = (kind, arguments, attributes)


def read_liberty(paths):
    reader = LibertyReader()
    for path in paths:
        reader.read(path)
    for cell in reader.cells.values():
        finish_state(cell)
    return reader.cells


def finish_pin(cell, kind, name, attributes, bus_types, path):
    direction = attributes.get("direction")
    if direction not in ("input", "output", "inout", "internal"):
        raise ParseError(f"{path}: pin {cell.name}/{name} without a direction")
    if direction == "internal":
        return
    if kind == "bus":
        bus_type = attributes.get("bus_type")
        if bus_type not in bus_types:
            raise ParseError(f"{path}: bus {cell.name}/{name} of unknown type {bus_type}")
        first, last = bus_types[bus_type]
        step = -1 if first > last else 1
        bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        for bit in bits:
            cell.directions[bit] = direction
        cell.directions[name] = ("bus", bits)
        return
    cell.directions[name] = direction
    if direction == "output" and "function" in attributes:
        cell.functions[name] = liberty_function(attributes["function"], f"{path}: {cell.name}/{name}")


def finish_state(cell):
    """A flip-flop output is a register pin when it is the stored D or its
    complement with every other input low (scan enable off)."""
    if cell.state is None or cell.state[0] != "ff" or "D" not in cell.directions:
        return
    _, names, attributes = cell.state
    try:
        next_state = liberty_function(attributes["next_state"], f"{cell.path}: {cell.name} next_state")
    except KeyError:
        return
    if len(names) != 2:
        return
    low = {pin: 0 for pin in cell.inputs()}
    stored = []
    for data in (0, 1):
        inputs = dict(low, D=data)
        stored.append(evaluate(next_state, lambda name: inputs.get(name, 0), 1))
    if stored == [0, 1]:
        state = {names[0]: "pos", names[1]: "neg"}
    elif stored == [1, 0]:
        state = {names[0]: "neg", names[1]: "pos"}
    else:
        return
    for pin, function in cell.functions.items():
        if function[0] == "var" and function[1] in state:
            cell.register_pins[pin] = state[function[1]]
        elif function[0] == "not" and function[1][0] == "var" and function[1][1] in state:
            cell.register_pins[pin] = "neg" if state[function[1][1]] == "pos" else "pos"


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]*);",
                              re.M)
CONSTANT = re.compile(r"^\d*'[bB]([01])$")


def net_name(text):
    return re.sub(r"\s+", "", text.lstrip("\\"))


def database_name(name):
    """The name as the layout database and the DEF write it, where brackets
    inside an escaped name are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def split_concatenation(text, where):
    inner = text.strip()
    if not (inner.startswith("{") and inner.endswith("}")):
        raise ParseError(f"{where}: unparsed connection {text[:60]!r}")
    parts = []
    for part in inner[1:-1].split(","):
        if not part.strip() or "{" in part or "}" in part:
            raise ParseError(f"{where}: unparsed concatenation {text[:60]!r}")
        parts.append(part.strip())
    return parts


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^\s*assign\b", text, re.M):
            raise ParseError(f"{path}: assign statements are not read")
        self.ports = {}
        for direction, first, last, names in PORT_DECLARATION.findall(text):
            for name in (n.strip() for n in names.split(",")):
                if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                    raise ParseError(f"{path}: unparsed port declaration {name!r}")
                if first:
                    low, high = sorted((int(first), int(last)))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        del text
        self.top, leaves = flat_instances(*read_verilog(path))
        self.cells = cells
        self.instances = []
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for master, instance, pins in leaves:
            if isinstance(pins, list):
                if pins:
                    raise ParseError(f"{path}: {instance} has positional connections")
                pins = {}
            cell = cells.get(master)
            if cell is None:
                if any(pins.values()):
                    raise ParseError(f"{path}: {instance} is a {master}, which no Liberty file defines")
                continue
            nets = {}
            for pin, connection in pins.items():
                if not connection:
                    continue
                where = f"{path}: {instance}/{pin}"
                direction = cell.directions.get(pin)
                if direction is None:
                    raise ParseError(f"{where}: {master} has no pin {pin}")
                if isinstance(direction, tuple):
                    bits = direction[1]
                    parts = split_concatenation(connection, where)
                    if len(parts) != len(bits):
                        raise ParseError(f"{where}: {len(parts)} nets on {len(bits)} bits")
                    for bit, part in zip(bits, parts):
                        nets[bit] = self.connect(part, where)
                else:
                    nets[pin] = self.connect(connection, where)
            index = len(self.instances)
            self.instances.append((instance, cell, nets))
            for pin, net in nets.items():
                if cell.directions[pin] in ("output", "inout") and net is not None:
                    if net in self.driver:
                        raise ParseError(f"{path}: net {net} has two drivers ({self.describe(self.driver[net])}, "
                                         f"{instance}/{pin})")
                    self.driver[net] = (index, pin)
        self.names = sorted((name, index) for index, (name, _, _) in enumerate(self.instances))

    def connect(self, text, where):
        constant = CONSTANT.match(text.strip())
        if constant:
            return "1'b" + constant.group(1)
        if text.strip().startswith("{"):
            raise ParseError(f"{where}: concatenation on a single pin")
        return net_name(text)

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        instance, _, _ = self.instances[driver[0]]
        return f"{database_name(instance)}/{driver[1]}"

    def database_net(self, net):
        return net if net in self.ports else database_name(net)

    def match_instances(self, pattern):
        """Instances whose name matches a pattern where only * is special."""
        literal = pattern.split("*", 1)[0]
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")
        position = bisect.bisect_left(self.names, (literal, -1))
        found = []
        while position < len(self.names) and self.names[position][0].startswith(literal):
            name, index = self.names[position]
            if expression.match(name):
                found.append(index)
            position += 1
        return found


def register_name(instance):
    return instance.split("$", 1)[0]


# ------------------------------------------------------------------------------
# Cut points and cones
# ------------------------------------------------------------------------------

class Design:
    """Nets of the netlist as functions of cut points: input ports, register
    values (a register's value is its stored D) and opaque outputs such as
    memory reads and clock gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = {}
        for index, (instance, cell, nets) in enumerate(netlist.instances):
            if cell.register_pins:
                self.registers.setdefault(register_name(instance), []).append(index)
        self.cut_cache = {}
        self.sinks = None

    def cut(self, net):
        """None for a net that a combinational cell drives, else the cut
        point: (variable, polarity of the net against it)."""
        if net in self.cut_cache:
            return self.cut_cache[net]
        netlist = self.netlist
        if net.startswith("1'b"):
            result = None
        else:
            driver = netlist.driver.get(net)
            if driver is None:
                result = (f"undriven:{net}", "pos")
            elif driver[0] == "port":
                result = (driver[1], "pos")
            else:
                instance, cell, _ = netlist.instances[driver[0]]
                pin = driver[1]
                if pin in cell.register_pins:
                    name = register_name(instance)
                    if len(self.registers.get(name, [])) != 1:
                        raise ParseError(f"register name {name} stands for several instances")
                    result = (name, cell.register_pins[pin])
                elif cell.sequential or pin not in cell.functions:
                    result = (f"{instance}/{pin}", "pos")
                else:
                    result = None
        self.cut_cache[net] = result
        return result

    def driver_cell(self, net):
        driver = self.netlist.driver[net]
        return self.netlist.instances[driver[0]], driver[1]

    def cone(self, start_nets):
        """Nets of the fan-in cones, the start nets included, in an order in
        which each net follows those that its driver reads."""
        order = []
        state = {}
        for start in start_nets:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise ParseError(f"combinational loop through net {net}")
                state[net] = 1
                stack.append((net, True))
                if net.startswith("1'b") or self.cut(net) is not None:
                    continue
                (instance, cell, nets), pin = self.driver_cell(net)
                for input_pin in self.function_inputs(cell, pin):
                    source = nets.get(input_pin)
                    if source is None:
                        raise ParseError(f"{instance}/{input_pin} is not connected")
                    if state.get(source) == 1:
                        raise ParseError(f"combinational loop through net {source}")
                    if state.get(source) != 2:
                        stack.append((source, False))
        return order

    @staticmethod
    def function_inputs(cell, pin):
        return sorted(variables(cell.functions[pin]))

    def tree(self, start):
        """Nets reached from a net through buffers and inverters alone."""
        if self.sinks is None:
            self.sinks = {}
            for index, (_, cell, nets) in enumerate(self.netlist.instances):
                if buffer_polarity(cell) is not None:
                    source = nets.get(cell.inputs()[0])
                    if source is not None:
                        self.sinks.setdefault(source, []).append(index)
        reached = [start]
        seen = {start}
        for net in reached:
            for index in self.sinks.get(net, []):
                _, cell, nets = self.netlist.instances[index]
                output = nets.get(cell.outputs()[0])
                if output is not None and output not in seen:
                    seen.add(output)
                    reached.append(output)
        return reached


def buffer_polarity(cell):
    if cell.sequential or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    function = cell.functions.get(cell.outputs()[0])
    if function == ("var", cell.inputs()[0]):
        return "pos"
    if function == ("not", ("var", cell.inputs()[0])):
        return "neg"
    return None


# ------------------------------------------------------------------------------
# Tap specification
# ------------------------------------------------------------------------------

SPEC_TOKEN = re.compile(r"""\s*(
    @[A-Za-z_][A-Za-z0-9_]*
  | 0[xX][0-9a-fA-F]+ | \d+(?![A-Za-z_\[.])
  | [A-Za-z_][A-Za-z0-9_.\[\]:*$]*
  | [!~&|^(),]
)""", re.VERBOSE)

REDUCTIONS = {"or": ("or", False), "and": ("and", False), "xor": ("xor", False),
              "nor": ("or", True), "nand": ("and", True)}


class Tap:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.optional = False
        self.text = None
        self.function = None
        self.cones = []
        self.trees = []


def read_spec(path):
    taps = []
    defines = {}
    tap = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = raw.split("#", 1)[0].rstrip()
        if not text.strip():
            continue
        fields = text.split()
        indented = text[0].isspace()
        if not indented and fields[0] == "define":
            match = re.fullmatch(r"\s*define\s+([A-Za-z_][A-Za-z0-9_]*)\s*=\s*(.+)", text)
            if not match:
                raise ParseError(f"{where}: unparsed define")
            if match.group(1) in defines:
                raise ParseError(f"{where}: {match.group(1)} is defined twice")
            defines[match.group(1)] = (match.group(2).strip(), where)
            tap = None
        elif not indented and fields[0] == "tap":
            if len(fields) not in (2, 3) or (len(fields) == 3 and fields[2] != "optional") \
                    or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", fields[1]):
                raise ParseError(f"{where}: expected 'tap NAME [optional]'")
            if any(t.name == fields[1] for t in taps):
                raise ParseError(f"{where}: {fields[1]} is named twice")
            tap = Tap(fields[1], where)
            tap.optional = len(fields) == 3
            taps.append(tap)
        elif indented and tap is not None and fields[0] == "function":
            if tap.text is not None:
                raise ParseError(f"{where}: second function of tap {tap.name}")
            tap.text = (text.split(None, 1)[1] if len(fields) > 1 else "", where)
        elif indented and tap is not None and fields[0] in ("cone", "tree") and len(fields) > 1:
            (tap.cones if fields[0] == "cone" else tap.trees).extend((field, where) for field in fields[1:])
        else:
            raise ParseError(f"{where}: unparsed line {raw.strip()!r}")
    for tap in taps:
        if tap.text is None or not (tap.cones or tap.trees):
            raise ParseError(f"{tap.line}: tap {tap.name} needs a function and a cone or tree")
    if not taps:
        raise ParseError(f"{path}: no tap")
    return taps, defines


class FunctionReader:
    """Functions over register values (instance names without the part from
    '$'), input ports and constants. A name with * or a bit range [high:low]
    stands for several and may appear only in a reduction (or, and, xor, nor,
    nand, or eq(names, number), whose first name is the number's top bit)."""

    def __init__(self, design, defines):
        self.design = design
        self.defines = defines
        self.done = {}
        self.busy = set()
        names = set(design.registers)
        names.update(name for name, direction in design.netlist.ports.items() if direction == "input")
        self.names = sorted(names)

    def function(self, text, where):
        tokens = []
        position = 0
        while position < len(text):
            match = SPEC_TOKEN.match(text, position)
            if not match:
                if not text[position:].strip():
                    break
                raise ParseError(f"{where}: unparsed function text {text[position:position + 30]!r}")
            tokens.append(match.group(1))
            position = match.end()
        parser = Parser(tokens, where)
        result = self.disjunction(parser)
        parser.done()
        return result

    def disjunction(self, parser):
        terms = [self.exclusive(parser)]
        while parser.peek() == "|":
            parser.take()
            terms.append(self.exclusive(parser))
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive(self, parser):
        terms = [self.conjunction(parser)]
        while parser.peek() == "^":
            parser.take()
            terms.append(self.conjunction(parser))
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction(self, parser):
        terms = [self.unary(parser)]
        while parser.peek() == "&":
            parser.take()
            terms.append(self.unary(parser))
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary(self, parser):
        token = parser.take()
        if token in ("!", "~"):
            return ("not", self.unary(parser))
        if token == "(":
            result = self.disjunction(parser)
            parser.take(")")
            return result
        if token in ("0", "1"):
            return ("const", int(token))
        if token.startswith("@"):
            return self.reference(token[1:], parser.source)
        if token in REDUCTIONS or token == "eq":
            return self.reduction(token, parser)
        names = self.expand(token, parser.source)
        if len(names) != 1:
            raise ParseError(f"{parser.source}: {token} stands for {len(names)} names outside a reduction")
        return ("var", names[0])

    def reduction(self, operator, parser):
        parser.take("(")
        arguments = []
        number = None
        while True:
            token = parser.peek()
            if operator == "eq" and token is not None and re.fullmatch(r"0[xX][0-9a-fA-F]+|\d+", token) \
                    and parser.tokens[parser.position + 1:parser.position + 2] == [")"]:
                number = int(parser.take(), 0)
            elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_.\[\]:*$]*", token) \
                    and token not in REDUCTIONS and token != "eq" \
                    and parser.tokens[parser.position + 1:parser.position + 2] in ([","], [")"]):
                arguments.extend(("var", name) for name in self.expand(parser.take(), parser.source))
            else:
                arguments.append(self.disjunction(parser))
            if parser.peek() == ",":
                parser.take()
                continue
            parser.take(")")
            break
        if not arguments:
            raise ParseError(f"{parser.source}: {operator}() of nothing")
        if operator == "eq":
            if number is None or number >> len(arguments):
                raise ParseError(f"{parser.source}: eq() needs its names and a number that fits them")
            width = len(arguments)
            bits = [argument if (number >> (width - 1 - k)) & 1 else ("not", argument)
                    for k, argument in enumerate(arguments)]
            return bits[0] if width == 1 else ("and", bits)
        kind, inverted = REDUCTIONS[operator]
        result = arguments[0] if len(arguments) == 1 else (kind, arguments)
        return ("not", result) if inverted else result

    def expand(self, token, where):
        range_match = re.search(r"\[(\d+):(\d+)\]", token)
        if range_match:
            high, low = int(range_match.group(1)), int(range_match.group(2))
            step = -1 if high >= low else 1
            names = []
            for bit in range(high, low + step, step):
                names.extend(self.expand(token[:range_match.start()] + f"[{bit}]" + token[range_match.end():], where))
            return names
        if "*" in token:
            expression = re.compile(".*".join(re.escape(part) for part in token.split("*")) + r"\Z")
            names = sorted((name for name in self.names if expression.match(name)), key=natural_key)
        else:
            names = [token] if token in self.design.registers or \
                self.design.netlist.ports.get(token) == "input" else []
        if not names:
            raise ParseError(f"{where}: {token} names no register and no input port")
        return names

    def reference(self, name, where):
        if name in self.done:
            return self.done[name]
        if name not in self.defines:
            raise ParseError(f"{where}: @{name} is not defined")
        if name in self.busy:
            raise ParseError(f"{where}: @{name} refers to itself")
        self.busy.add(name)
        text, source = self.defines[name]
        self.done[name] = self.function(text, source)
        self.busy.discard(name)
        return self.done[name]


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ------------------------------------------------------------------------------
# Screening by random simulation
# ------------------------------------------------------------------------------

# The patterns come in blocks of 64. Within a block every cut point is 1 with
# the same probability, so that wide decodes and wide ORs see both values.
BLOCK_BIAS = (1, 3, 5, 2, 4, 0, 6)


class Simulation:
    def __init__(self, design, patterns, seed):
        if patterns < 1:
            raise ParseError("the screening needs at least one pattern")
        self.design = design
        self.blocks = (patterns + 63) // 64
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.values = {}
        self.signatures = {}

    def variable(self, name):
        if name not in self.values:
            generator = random.Random(zlib.crc32(f"{self.seed}:{name}".encode()))
            value = 0
            for block in range(self.blocks):
                value |= self.biased_word(generator, BLOCK_BIAS[block % len(BLOCK_BIAS)]) << (64 * block)
            self.values[name] = value & self.mask
        return self.values[name]

    @staticmethod
    def biased_word(generator, level):
        """Level 3 gives even odds. Below it a one has the odds 2^(level-5),
        above it a zero has the odds 2^(1-level)."""
        if level == 3:
            return generator.getrandbits(64)
        count = 4 - level if level < 3 else level - 2
        word = generator.getrandbits(64)
        for _ in range(count):
            if level < 3:
                word &= generator.getrandbits(64)
            else:
                word |= generator.getrandbits(64)
        return word

    def signature(self, net):
        stack = [net]
        while stack:
            each = stack[-1]
            if each in self.signatures:
                stack.pop()
                continue
            sources = self.sources(each)
            waiting = [source for source in sources if source not in self.signatures]
            if waiting:
                if len(stack) > 100000:
                    raise ParseError(f"combinational loop near net {each}")
                stack.extend(waiting)
                continue
            self.signatures[each] = self.compute(each)
            stack.pop()
        return self.signatures[net]

    def sources(self, net):
        if net.startswith("1'b") or self.design.cut(net) is not None:
            return []
        (instance, cell, nets), pin = self.design.driver_cell(net)
        sources = []
        for name in self.design.function_inputs(cell, pin):
            if name not in nets:
                raise ParseError(f"{instance}/{name} is not connected")
            sources.append(nets[name])
        return sources

    def compute(self, net):
        if net.startswith("1'b"):
            return self.mask if net.endswith("1") else 0
        cut = self.design.cut(net)
        if cut is not None:
            value = self.variable(cut[0])
            return value if cut[1] == "pos" else self.mask ^ value
        (instance, cell, nets), pin = self.design.driver_cell(net)
        function = cell.functions[pin]
        return evaluate(function, lambda name: self.signatures[nets[name]], self.mask)


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

def write_proof(design, tap, net, polarity, folder):
    """A golden module with the tap's function and a candidate module with
    the net's cone, both over the cut points as inputs. A register enters as
    the net of its output pin, so the golden takes its value through the pin's
    polarity."""
    order = design.cone([net])
    cuts = {}
    for each in order:
        cut = design.cut(each)
        if cut is not None:
            if cut[0] in cuts and cuts[cut[0]][0] != each:
                raise ParseError(f"{cut[0]} enters the cone of {net} on two nets")
            cuts[cut[0]] = (each, cut[1])
    for name in sorted(variables(tap.function)):
        if name not in cuts:
            cuts[name] = (None, "pos")

    port_of_net = {}
    port_of_variable = {}
    lines = []
    for number, (name, (cut_net, cut_polarity)) in enumerate(sorted(cuts.items())):
        port = f"i{number}"
        port_of_variable[name] = (port, cut_polarity)
        if cut_net is not None:
            port_of_net[cut_net] = port
        lines.append(f"// {port} {name} {cut_polarity} {cut_net or '-'}")
    ports = [port for port, _ in port_of_variable.values()]

    def rename_variable(name):
        port, cut_polarity = port_of_variable[name]
        return port if cut_polarity == "pos" else "~" + port

    expression = verilog_expression(tap.function, rename_variable)
    if polarity == "neg":
        expression = f"~{expression}"
    header = f"module tap ({', '.join(ports + ['y'])});\n" + "".join(f"  input {port};\n" for port in ports) + \
        "  output y;\n"
    golden = "\n".join(lines) + "\n" + header + f"  assign y = {expression};\nendmodule\n"

    wires = {}

    def wire(each):
        if each == net:
            return "y"
        if each.startswith("1'b"):
            return each
        if each in port_of_net:
            return port_of_net[each]
        return wires.setdefault(each, f"w{len(wires)}")

    body = []
    masters = set()
    for each in order:
        if each.startswith("1'b") or design.cut(each) is not None:
            continue
        (instance, cell, nets), pin = design.driver_cell(each)
        masters.add(cell)
        connections = [f".{pin}({wire(each)})"]
        connections += [f".{input_pin}({wire(nets[input_pin])})" for input_pin in design.function_inputs(cell, pin)]
        body.append(f"  {cell.name} c{len(body)} ({', '.join(connections)});  // {instance}")
    if net in port_of_net or net.startswith("1'b"):
        body.append(f"  assign y = {wire(net) if net not in port_of_net else port_of_net[net]};")
    candidate = "\n".join(lines) + "\n" + header + "".join(f"  wire {name};\n" for name in wires.values()) + \
        "\n".join(body) + "\nendmodule\n"

    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    with open(os.path.join(folder, "in", "golden.v"), "w") as handle:
        handle.write(golden)
    with open(os.path.join(folder, "in", "candidate.v"), "w") as handle:
        handle.write(candidate)
    with open(os.path.join(folder, "libraries.txt"), "w") as handle:
        for path in sorted({os.path.realpath(cell.path) for cell in masters}):
            handle.write(path + "\n")


def control_proofs(cells, prover, work, timeout):
    """An inverter against its own function and against a wire: a prover
    that does not pass the first and refuse the second is not used."""
    inverter = next((cell for name, cell in sorted(cells.items()) if buffer_polarity(cell) == "neg"), None)
    if inverter is None:
        raise ParseError("no inverter in the Liberty files for the prover's control pair")
    header = "module tap (i0, y);\n  input i0;\n  output y;\n"
    candidate = header + f"  {inverter.name} c0 (.{inverter.inputs()[0]}(i0), .{inverter.outputs()[0]}(y));\nendmodule\n"
    results = []
    for name, golden in (("equal", "~i0"), ("different", "i0")):
        folder = os.path.join(work, "control", name)
        os.makedirs(os.path.join(folder, "in"), exist_ok=True)
        with open(os.path.join(folder, "in", "golden.v"), "w") as handle:
            handle.write(header + f"  assign y = {golden};\nendmodule\n")
        with open(os.path.join(folder, "in", "candidate.v"), "w") as handle:
            handle.write(candidate)
        with open(os.path.join(folder, "libraries.txt"), "w") as handle:
            handle.write(os.path.realpath(inverter.path) + "\n")
        results.append(prove(prover, folder, timeout)[0])
    if results != ["proven", "differs"]:
        raise ParseError(f"the prover gives {results[0]} and {results[1]} on its control pair, "
                         f"not proven and differs (see {os.path.join(work, 'control')})")


def prove(prover, folder, timeout):
    if os.path.exists(os.path.join(folder, "verdict.txt")):
        os.remove(os.path.join(folder, "verdict.txt"))
    start = time.time()
    try:
        status = subprocess.run(shlex.split(prover) + [folder], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    except OSError:
        status = "not started"
    seconds = time.time() - start
    if status == 0:
        verdict = "proven"
    elif status == 1:
        verdict = "differs"
    elif status is None:
        verdict = "undecided (time-out)"
    elif isinstance(status, str):
        verdict = f"undecided ({status})"
    else:
        verdict = f"undecided (exit {status})"
    with open(os.path.join(folder, "verdict.txt"), "w") as handle:
        handle.write(f"{verdict}\n")
    return verdict, seconds


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def search_nets(design, tap):
    """Start nets of the tap's cones and trees, and every net they reach."""
    netlist = design.netlist
    found = {}
    cone_starts = []
    for pattern, where in tap.cones:
        if "/" not in pattern:
            raise ParseError(f"{where}: cone {pattern} is not INSTANCE/PIN")
        instance_pattern, pin = pattern.rsplit("/", 1)
        matched = [netlist.instances[index][2].get(pin) for index in netlist.match_instances(instance_pattern)]
        matched = [net for net in matched if net is not None]
        if not matched:
            raise ParseError(f"{where}: cone {pattern} matches no connected pin")
        cone_starts.extend(matched)
    for net in design.cone(cone_starts):
        if not net.startswith("1'b"):
            found.setdefault(net, "cone")
    for source, where in tap.trees:
        if "/" in source:
            instance_pattern, pin = source.rsplit("/", 1)
            starts = []
            for index in netlist.match_instances(instance_pattern):
                _, cell, nets = netlist.instances[index]
                if cell.directions.get(pin) == "output" and nets.get(pin) is not None:
                    starts.append(nets[pin])
        else:
            starts = [source] if netlist.ports.get(source) == "input" else []
        if not starts:
            raise ParseError(f"{where}: tree {source} matches no output pin and no input port")
        for start in starts:
            for net in design.tree(start):
                found.setdefault(net, "tree")
    return found


def main():
    parser = argparse.ArgumentParser(description="base nets that carry the ECO's tap functions, each proven")
    parser.add_argument("netlist", help="flat Verilog netlist of the base")
    parser.add_argument("--spec", required=True, help="tap specification")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files (.lib or .lib.gz)")
    parser.add_argument("--prover", required=True,
                        help="command that proves one net; it gets a folder with in/golden.v, in/candidate.v "
                             "(top 'tap') and libraries.txt, and exits 0 for equal and 1 for different")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--output", required=True, help="TSV of the proven nets")
    parser.add_argument("--candidates", required=True,
                        help="TSV of every net that passed the screening, with its verdict, and of each tap without one")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the screening")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one proof")
    arguments = parser.parse_args()

    start = time.time()
    try:
        taps, defines = read_spec(arguments.spec)
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist, cells)
        design = Design(netlist)
        print(f"eco_taps: {len(netlist.instances)} cells, {len(design.registers)} registers read "
              f"in {time.time() - start:.0f} s")
        reader = FunctionReader(design, defines)
        for tap in taps:
            tap.function = reader.function(*tap.text)
        simulation = Simulation(design, arguments.patterns, arguments.seed)
        candidates = []
        for tap in taps:
            nets = search_nets(design, tap)
            value = evaluate(tap.function, simulation.variable, simulation.mask)
            matched = 0
            for net, how in nets.items():
                signature = simulation.signature(net)
                if signature == value:
                    candidates.append((tap, net, "pos", how))
                    matched += 1
                elif signature == simulation.mask ^ value:
                    candidates.append((tap, net, "neg", how))
                    matched += 1
            print(f"eco_taps: {tap.name}: {len(nets)} nets searched, {matched} pass the screening")
    except (OSError, ParseError) as error:
        print(f"eco_taps: FAIL: {error}")
        return 1

    work = os.path.realpath(arguments.work)
    jobs = []
    counters = {}
    try:
        control_proofs(cells, arguments.prover, work, arguments.timeout)
        for tap, net, polarity, how in candidates:
            number = counters.get(tap.name, 0)
            counters[tap.name] = number + 1
            folder = os.path.join(work, tap.name, f"{number:04d}")
            write_proof(design, tap, net, polarity, folder)
            jobs.append((tap, net, polarity, how, folder))
    except (OSError, ParseError) as error:
        print(f"eco_taps: FAIL: {error}")
        return 1

    proof_start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        verdicts = list(pool.map(lambda job: prove(arguments.prover, job[4], arguments.timeout), jobs))
    print(f"eco_taps: {len(jobs)} proofs in {time.time() - proof_start:.0f} s")

    rows = []
    missing = []
    for tap in taps:
        found = [(job, verdict) for job, verdict in zip(jobs, verdicts) if job[0] is tap]
        for (_, net, polarity, how, folder), (verdict, seconds) in found:
            driver = netlist.describe(netlist.driver[net]) if net in netlist.driver else "none"
            rows.append((tap.name, netlist.database_net(net), polarity, driver, how, verdict, f"{seconds:.1f}",
                         os.path.relpath(folder, work)))
        proven = [polarity for (_, _, polarity, _, _), (verdict, _) in found if verdict == "proven"]
        if not found:
            rows.append((tap.name, "-", "-", "-", "-", "none", "-", "-"))
        if not proven:
            missing.append(tap)
        print(f"eco_taps: {tap.name}: {proven.count('pos')} proven pos, {proven.count('neg')} proven neg, "
              f"{len(found) - len(proven)} not proven")

    header = "# tap\tnet\tpolarity\tdriver\tsearch\tverdict\tseconds\tproof\n"
    for path, selected in ((arguments.candidates, rows), (arguments.output, [r for r in rows if r[5] == "proven"])):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(header)
            for row in selected:
                handle.write("\t".join(row) + "\n")
    print(f"eco_taps: wrote {arguments.output} and {arguments.candidates} after {time.time() - start:.0f} s")

    failed = False
    for tap in missing:
        if tap.optional:
            print(f"eco_taps: optional tap {tap.name} has no proven net")
        else:
            print(f"eco_taps: FAIL: tap {tap.name} has no proven net")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
