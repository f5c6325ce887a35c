#!/usr/bin/env python3
# Functional ECO derivation

import argparse
import itertools
import random
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

PROGRAM = "eco_derive"
PORT = None
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}
SYNTHESIS_NAME = re.compile(r"_\d+_|.*\$.*")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]")
EXACT_SUPPORT = 22
PATCH_TERMS = 3
PATCH_LITERALS = 12
PATCH_KINDS = {"or": "OR patch", "andnot": "AND patch", "xor": "XOR patch", "sum": "logic on start nets"}
SCAN_SIGNALS = {"test_scan_in", "test_scan_in_inverted", "test_scan_enable", "test_scan_enable_inverted",
                "test_scan_clock", "test_scan_clock_a", "test_scan_clock_b"}


def fail(message):
    sys.exit(f"{PROGRAM}: FAIL, {message}")


def say(message):
    print(f"{PROGRAM}: {message}", flush=True)


def database_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def glob_pattern(glob):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in glob) + r"\Z")


def distance(first, second):
    if first is None or second is None:
        return float("inf")
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Liberty reading

class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def flag(self, name):
        return str(self.attributes.get(name, "")).lower() == "true"


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail(f"unbalanced braces in {path}")
            stack.pop()
            index += 1
            continue
        if token in (";", ",", ")", "(", ":", "{"):
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""

        # Read a simple attribute, which may lack its semicolon
        if following == ":":
            cursor = index + 2
            values = []
            while cursor < count and tokens[cursor] not in (";", "}", "{"):
                if values and cursor + 1 < count and tokens[cursor + 1] in (":", "("):
                    break
                values.append(tokens[cursor])
                cursor += 1
            stack[-1].attributes.setdefault(token, unquote(" ".join(values)))
            index = cursor + 1 if cursor < count and tokens[cursor] == ";" else cursor
            continue

        # Read a group or a complex attribute
        if following == "(":
            cursor = index + 2
            depth = 1
            args = [""]
            while cursor < count:
                part = tokens[cursor]
                cursor += 1
                if part == "(":
                    depth += 1
                elif part == ")":
                    depth -= 1
                    if depth == 0:
                        break
                if part == "," and depth == 1:
                    args.append("")
                else:
                    args[-1] += part
            args = [unquote(a) for a in args if a.strip()]
            if cursor < count and tokens[cursor] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = cursor + 1
            else:
                stack[-1].attributes.setdefault(token, args)
                index = cursor
            continue
        index += 1
    return root


class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.direction = {}
        self.order = []
        self.buses = {}
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state_outputs = {}
        self.clock_pins = set()
        self.scan_pins = set()
        self.scan_in = None
        self.scan_enable = None
        self.endpoint_pins = []
        self.is_buffer = False
        self.is_inverter = False
        self.area = 0.0
        self.problem = ""


def compile_function(text, inputs):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function '{text}'")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ""

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def starts_operand(token):
        return token == "(" or token == "!" or token in ("0", "1") or re.match(r"[A-Za-z_]", token or "")

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("*", "&") or (peek() and starts_operand(peek())):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left}^{parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M^{parse_unary()})"
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = f"(M^{operand})"
        return operand

    def parse_primary():
        token = take() if peek() else ""
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token in inputs:
            return f"v[{inputs.index(token)}]"
        raise ValueError(f"function '{text}' names '{token}', which is not an input")

    code = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return code


def expression_pins(text):
    return set(re.findall(r"[A-Za-z_][\w\[\]]*", text or ""))


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.models = {}
        self.model_paths = []
        for path in paths:
            root = parse_liberty(path)
            for library in root.groups:
                if library.kind != "library":
                    continue
                types = {}
                for group in library.groups:
                    if group.kind == "type" and group.args:
                        first = int(group.attributes.get("bit_from", 0))
                        last = int(group.attributes.get("bit_to", 0))
                        step = -1 if first > last else 1
                        types[group.args[0]] = list(range(first, last + step, step))
                for group in library.groups:
                    if group.kind == "cell" and group.args:
                        self.cells[group.args[0]] = self.cell_type(group, types)

    def cell_type(self, group, types):
        cell = CellType(group.args[0])
        cell.area = float(group.attributes.get("area", 0))
        pin_groups = {}
        for child in group.groups:
            if child.kind == "pin" and child.args:
                name = child.args[0]
                direction = child.attributes.get("direction", "")
                if direction == "internal":
                    continue
                cell.direction[name] = direction
                cell.order.append(name)
                pin_groups[name] = child
            elif child.kind == "bus" and child.args:
                name = child.args[0]
                bits = types.get(child.attributes.get("bus_type", ""))
                if bits is None:
                    cell.problem = f"bus {name} has no known type"
                    continue
                cell.buses[name] = [f"{name}[{b}]" for b in bits]
                for bit in cell.buses[name]:
                    cell.direction[bit] = child.attributes.get("direction", "")
                    cell.order.append(bit)
                    pin_groups[bit] = child
        cell.inputs = [p for p in cell.order if cell.direction[p] == "input"]
        cell.outputs = [p for p in cell.order if cell.direction[p] == "output"]
        if any(cell.direction[p] not in ("input", "output") for p in cell.order):
            cell.problem = "has a pin that is neither input nor output"

        kinds = {child.kind for child in group.groups}
        state = [child for child in group.groups if child.kind in ("ff", "latch", "ff_bank", "latch_bank")]
        if state:
            cell.kind = "register"
            registers = state[0]
            variables = registers.args[:2] if len(registers.args) >= 2 else registers.args
            for key in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                cell.clock_pins |= expression_pins(registers.attributes.get(key)) & set(cell.inputs)
            for test in (g for g in group.groups if g.kind == "test_cell"):
                for pin in (g for g in test.groups if g.kind == "pin" and g.args):
                    signal = pin.attributes.get("signal_type", "")
                    if signal in SCAN_SIGNALS:
                        cell.scan_pins.add(pin.args[0])
                    if signal == "test_scan_in":
                        cell.scan_in = pin.args[0]
                    if signal == "test_scan_enable":
                        cell.scan_enable = pin.args[0]
            for pin in cell.outputs:
                function = pin_groups[pin].attributes.get("function", "").replace(" ", "")
                if len(variables) >= 1 and function == variables[0]:
                    cell.state_outputs[pin] = False
                elif len(variables) >= 2 and function == variables[1]:
                    cell.state_outputs[pin] = True
                else:
                    cell.problem = f"output {pin} is not the state ('{function}')"
            cell.endpoint_pins = [p for p in cell.inputs if p not in cell.clock_pins and p not in cell.scan_pins]
        elif "clock_gating_integrated_cell" in group.attributes:
            cell.kind = "gate"
            for pin in cell.inputs:
                attributes = pin_groups[pin]
                if attributes.flag("clock_gate_clock_pin"):
                    cell.clock_pins.add(pin)
                elif attributes.flag("clock_gate_test_pin"):
                    cell.scan_pins.add(pin)
                elif attributes.flag("clock_gate_enable_pin"):
                    cell.endpoint_pins.append(pin)
        elif "memory" in kinds:
            cell.kind = "macro"
            cell.clock_pins = {p for p in cell.inputs if pin_groups[p].flag("clock")}
            cell.endpoint_pins = [p for p in cell.inputs if p not in cell.clock_pins]
        elif not cell.outputs:
            cell.kind = "passive"
        else:
            for pin in cell.outputs:
                attributes = pin_groups[pin].attributes
                if "three_state" in attributes or "function" not in attributes:
                    cell.problem = f"output {pin} has no plain function"
                    break
                try:
                    code = compile_function(attributes["function"], cell.inputs)
                except ValueError as error:
                    cell.problem = str(error)
                    break
                cell.functions[pin] = eval(f"lambda v, M: {code}")
                if len(cell.inputs) == 1 and len(cell.outputs) == 1:
                    cell.is_buffer = code == "v[0]"
                    cell.is_inverter = code == "(M^v[0])"
            if cell.inputs == [] and not cell.problem:
                cell.kind = "tie"
        if cell.problem:
            cell.kind = "unmodelled"
        return cell

    def get(self, master, where):
        cell = self.cells.get(master)
        if cell is None:
            fail(f"{where} uses {master}, which no Liberty file describes")
        if cell.kind == "unmodelled":
            fail(f"{where} uses {master}, which cannot be modelled: {cell.problem}")
        return cell

    def model_order(self, master):
        if self.model_paths:
            self.read_models(self.model_paths)
            self.model_paths = []
        if master not in self.models:
            fail(f"{master} is connected by position, and no Verilog model gives its port order")
        return self.models[master]

    def read_models(self, paths):
        for path in paths:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
                if match.group(1) in self.cells:
                    self.models[match.group(1)] = re.findall(r"\w+", match.group(2))


# Netlist reading

class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = ""
        self.net_names = []
        self.net_ids = {}
        self.aliases = {}
        self.cells = {}
        self.ports = []
        self.port_nets = {}
        self.declarations = []
        self.vectors = {}

    def net(self, name):
        found = self.find_net(name)
        if found is not None:
            return found
        self.net_ids[name] = len(self.net_names)
        self.net_names.append(name)
        return self.net_ids[name]

    def find_net(self, name):
        found = self.net_ids.get(name)
        if found is None and name in self.aliases:
            found = self.net_ids.get(self.aliases[name])
        return found

    def copy(self):
        other = Netlist(self.path)
        other.top = self.top
        other.net_names = list(self.net_names)
        other.net_ids = dict(self.net_ids)
        other.aliases = dict(self.aliases)
        other.cells = {name: Cell(name, cell.master, dict(cell.pins)) for name, cell in self.cells.items()}
        other.ports = list(self.ports)
        other.port_nets = dict(self.port_nets)
        other.declarations = list(self.declarations)
        other.vectors = dict(self.vectors)
        return other


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(\w+)", token)
    if not match:
        return [("1'b1" if int(b) else "1'b0") for b in bin(int(token))[2:].zfill(32)]
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise ValueError(f"constant {token} holds x or z")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [("1'b1" if (value >> bit) & 1 else "1'b0") for bit in range(width - 1, -1, -1)]


def read_netlist(path, library):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = [i for i, token in enumerate(tokens) if token == "module"]
    if not modules:
        fail(f"{path} holds no module")
    if len(modules) > 1:
        fail(f"{path} holds {len(modules)} modules, and a flat netlist is expected")
    netlist = Netlist(path)
    position = modules[0] + 1
    netlist.top = tokens[position]
    position += 1
    vectors = netlist.vectors
    pairs = []
    instances = []

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"{path}: expected '{token}' but read '{tokens[position]}' near token {position}")
        position += 1

    def number():
        nonlocal position
        value = tokens[position]
        position += 1
        return int(value)

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = number()
                inner = expression()
                expect("}")
                return inner * count
            bits = []
            while True:
                bits += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token[0].isdigit() or token[0] == "'":
            position += 1
            try:
                return constant_bits(token)
            except ValueError as error:
                fail(f"{path}: {error}")
        position += 1
        name = database_name(token)
        if tokens[position] == "[":
            position += 1
            high = number()
            low = high
            if tokens[position] == ":":
                position += 1
                low = number()
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)]
        return [name]

    def declaration(kind):
        nonlocal position
        high = low = None
        if tokens[position] in ("wire", "reg", "logic"):
            position += 1
        if tokens[position] == "[":
            position += 1
            high = number()
            expect(":")
            low = number()
            expect("]")
        while True:
            name = database_name(tokens[position])
            position += 1
            if high is not None:
                vectors[name] = (high, low)
            if kind in ("input", "output"):
                netlist.declarations.append((name, kind, high, low))
            if tokens[position] == ",":
                position += 1
                continue
            expect(";")
            return

    # Skip the port list of the header
    expect("(")
    depth = 1
    while depth:
        if tokens[position] in ("input", "output", "inout"):
            fail(f"{path}: ANSI port declarations are not read, write the ports in the body")
        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
        position += 1
    expect(";")

    # Read the body
    while tokens[position] != "endmodule":
        token = tokens[position]
        position += 1
        if token in ("input", "output"):
            declaration(token)
        elif token == "inout":
            fail(f"{path}: inout port {tokens[position]} cannot be modelled")
        elif token in ("wire", "supply0", "supply1", "tri"):
            declaration(token)
        elif token == "assign":
            while True:
                left = expression()
                expect("=")
                right = expression()
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)} bits at {left[0]}")
                pairs += zip(left, right)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        else:
            master = token
            if tokens[position] == "#":
                fail(f"{path}: parameters on instance of {master} are not read")
            name = database_name(tokens[position])
            position += 1
            expect("(")
            named = []
            ordered = []
            while tokens[position] != ")":
                if tokens[position] == ".":
                    position += 1
                    pin = database_name(tokens[position])
                    position += 1
                    expect("(")
                    bits = [] if tokens[position] == ")" else expression()
                    expect(")")
                    named.append((pin, bits))
                else:
                    ordered.append(expression())
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            instances.append((master, name, named, ordered))

    # Resolve assigned aliases, keeping the internal name of a port net
    port_bits = {}
    for name, kind, high, low in netlist.declarations:
        if high is None:
            port_bits[name] = kind
        else:
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                port_bits[f"{name}[{bit}]"] = kind
    parent = {}

    def find(name):
        while name in parent:
            name = parent[name]
        return name

    def rank(name):
        return 3 if name in CONSTANT_NETS else 1 if name in port_bits else 2

    for left, right in pairs:
        left, right = find(left), find(right)
        if left == right:
            continue
        if rank(left) > rank(right):
            left, right = right, left
        if rank(left) == 3:
            fail(f"{path}: constants {left} and {right} are tied together")
        parent[left] = right
    for name in parent:
        netlist.aliases[name] = find(name)

    for bit, kind in port_bits.items():
        netlist.ports.append((bit, kind))
        netlist.port_nets[bit] = netlist.net(find(bit))

    # Bind instance pins
    for master, name, named, ordered in instances:
        cell_type = library.get(master, f"instance {name} in {path}")
        if name in netlist.cells:
            fail(f"{path}: instance {name} appears twice")
        if ordered:
            if named:
                fail(f"{path}: instance {name} mixes named and positional connections")
            order = library.model_order(master)
            named = list(zip(order, ordered))
        pins = {}
        for pin, bits in named:
            if not bits:
                continue
            members = cell_type.buses.get(pin, [pin])
            if members == [pin] and pin not in cell_type.direction:
                fail(f"{path}: instance {name} connects {pin}, which {master} does not have")
            if len(bits) != len(members):
                fail(f"{path}: instance {name} pin {pin} takes {len(members)} bits, not {len(bits)}")
            for member, bit in zip(members, bits):
                pins[member] = netlist.net(find(bit))
        netlist.cells[name] = Cell(name, master, pins)
    return netlist


class Connectivity:
    def __init__(self, netlist, library):
        self.driver = {}
        self.loads = defaultdict(list)
        self.passive = defaultdict(list)
        for cell in netlist.cells.values():
            cell_type = library.get(cell.master, f"instance {cell.name}")
            outputs = cell_type.outputs
            for pin, net in cell.pins.items():
                if pin in outputs:
                    if net in self.driver:
                        other = self.driver[net]
                        fail(f"net {netlist.net_names[net]} has two drivers, {other[0]} and {cell.name}")
                    self.driver[net] = (cell.name, pin)
                elif cell_type.kind == "passive":
                    self.passive[net].append(cell.name)
                else:
                    self.loads[net].append((cell.name, pin))
        for bit, kind in netlist.ports:
            net = netlist.port_nets[bit]
            if kind == "input":
                if net in self.driver:
                    fail(f"input port {bit} drives a net that {self.driver[net][0]} also drives")
                self.driver[net] = (PORT, bit)
            else:
                self.loads[net].append((PORT, bit))


# Simulation

class Patterns:
    def __init__(self, count, seed):
        self.count = count
        self.mask = (1 << count) - 1
        self.generator = random.Random(seed)
        self.values = {}

    def leaf(self, key):
        if key not in self.values:
            self.values[key] = self.generator.getrandbits(self.count)
        return self.values[key]


def simulate(netlist, library, patterns, constants, free_ties):
    mask = patterns.mask
    values = [None] * len(netlist.net_names)
    for name, level in CONSTANT_NETS.items():
        net = netlist.find_net(name)
        if net is not None:
            values[net] = mask if level else 0
    for bit, kind in netlist.ports:
        if kind == "input":
            base = bit.split("[")[0]
            level = constants.get(bit, constants.get(base))
            values[netlist.port_nets[bit]] = patterns.leaf(("port", bit)) if level is None else (mask if level else 0)

    # Set register, clock gate and macro outputs as free variables
    readers = defaultdict(list)
    waiting = {}
    ready = []
    for cell in netlist.cells.values():
        cell_type = library.cells[cell.master]
        kind = cell_type.kind
        if kind == "register":
            state = patterns.leaf(("state", cell.name))
            for pin, inverted in cell_type.state_outputs.items():
                if pin in cell.pins:
                    values[cell.pins[pin]] = (mask ^ state) if inverted else state
        elif kind in ("gate", "macro"):
            for pin in cell_type.outputs:
                if pin in cell.pins:
                    values[cell.pins[pin]] = patterns.leaf((kind, cell.name, pin))
        elif kind == "tie" and cell.name in free_ties:
            for pin in cell_type.outputs:
                if pin in cell.pins:
                    values[cell.pins[pin]] = patterns.leaf(("tie", free_ties[cell.name]))
        elif kind in ("logic", "tie"):
            inputs = []
            for pin in cell_type.inputs:
                if pin not in cell.pins:
                    fail(f"{netlist.path}: input {pin} of {cell.name} is not connected")
                inputs.append(cell.pins[pin])
            unique = set(inputs)
            waiting[cell.name] = len(unique)
            for net in unique:
                readers[net].append(cell.name)
            if not unique:
                ready.append(cell.name)

    # Evaluate the logic in order of readiness
    for net, value in enumerate(values):
        if value is not None:
            for reader in readers.get(net, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    cells = netlist.cells
    while ready:
        cell = cells[ready.pop()]
        cell_type = library.cells[cell.master]
        inputs = [values[cell.pins[pin]] for pin in cell_type.inputs]
        for pin, function in cell_type.functions.items():
            net = cell.pins.get(pin)
            if net is None:
                continue
            if values[net] is not None:
                fail(f"{netlist.path}: net {netlist.net_names[net]} has two drivers")
            values[net] = function(inputs, mask)
            for reader in readers.get(net, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)

    # Name an undriven net or a loop
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        cell = cells[stuck[0]]
        unknown = [netlist.net_names[cell.pins[p]] for p in library.cells[cell.master].inputs
                   if values[cell.pins[p]] is None]
        fail(f"{netlist.path}: {len(stuck)} cells cannot be evaluated, first {cell.name} on {unknown[0]} "
             "(an undriven net or a combinational loop)")
    return values


class ConeSimulator:
    def __init__(self, netlist, connection, library, patterns, constants, free_ties):
        self.netlist = netlist
        self.connection = connection
        self.library = library
        self.patterns = patterns
        self.constants = constants
        self.free_ties = free_ties
        self.values = {}

    def leaf(self, net):
        netlist = self.netlist
        mask = self.patterns.mask
        name = netlist.net_names[net]
        if name in CONSTANT_NETS:
            return mask if CONSTANT_NETS[name] else 0
        driver = self.connection.driver.get(net)
        if driver is None:
            fail(f"{netlist.path}: net {name} has no driver")
        if driver[0] is PORT:
            level = self.constants.get(driver[1], self.constants.get(driver[1].split("[")[0]))
            if level is None:
                return self.patterns.leaf(("port", driver[1]))
            return mask if level else 0
        cell = netlist.cells[driver[0]]
        cell_type = self.library.cells[cell.master]
        if cell_type.kind == "register":
            state = self.patterns.leaf(("state", cell.name))
            return (mask ^ state) if cell_type.state_outputs[driver[1]] else state
        if cell_type.kind in ("gate", "macro"):
            return self.patterns.leaf((cell_type.kind, cell.name, driver[1]))
        if cell_type.kind == "tie" and cell.name in self.free_ties:
            return self.patterns.leaf(("tie", self.free_ties[cell.name]))
        return None

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]

        # Evaluate the cone depth first without recursion
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = leaf
                pending.pop()
                continue
            instance, pin = self.connection.driver[current]
            cell = self.netlist.cells[instance]
            cell_type = self.library.cells[cell.master]
            inputs = [cell.pins[p] for p in cell_type.inputs]
            missing = [n for n in inputs if n not in values]
            if missing:
                if len(pending) > 100000:
                    fail(f"{self.netlist.path}: combinational loop through {instance}")
                pending += missing
                continue
            values[current] = cell_type.functions[pin]([values[n] for n in inputs], self.patterns.mask)
            pending.pop()
        return values[net]


# Exact tables for patches

class OutsideSupport(Exception):
    pass


def variable_tables(count):
    width = 1 << count
    mask = (1 << width) - 1
    tables = []
    for index in range(count):
        half = 1 << index
        block = ((1 << half) - 1) << half
        tables.append(block * (mask // ((1 << (2 * half)) - 1)))
    return tables, mask


class ExhaustivePatterns:
    def __init__(self, keys):
        tables, self.mask = variable_tables(len(keys))
        self.values = dict(zip(keys, tables))

    def leaf(self, key):
        if key not in self.values:
            raise OutsideSupport(key)
        return self.values[key]


class RecordingPatterns(Patterns):
    def __init__(self):
        super().__init__(64, 0)
        self.keys = set()

    def leaf(self, key):
        self.keys.add(key)
        return super().leaf(key)


class GateTable:
    def __init__(self, library, masters=None):
        self.entries = {}
        self.shared = {}
        for cell_type in library.cells.values():
            if cell_type.kind != "logic" or len(cell_type.outputs) != 1 or cell_type.is_buffer:
                continue
            if masters and cell_type.name not in masters:
                continue
            count = len(cell_type.inputs)
            if not 1 <= count <= 5:
                continue
            function = cell_type.functions[cell_type.outputs[0]]
            tables, mask = variable_tables(count)
            for order in itertools.permutations(range(count)):
                pins = [None] * count
                for position, index in enumerate(order):
                    pins[index] = cell_type.inputs[position]
                key = (count, function([tables[i] for i in order], mask))
                entry = (cell_type.area, cell_type.name, tuple(pins))
                if key not in self.entries or entry < self.entries[key]:
                    self.entries[key] = entry

            # With a fixed set of masters, inputs may also share a signal (a21o with A1 and A2 joined is an OR2)
            if masters:
                for signals in range(1, count):
                    tables, mask = variable_tables(signals)
                    for assignment in itertools.product(range(signals), repeat=count):
                        if len(set(assignment)) != signals:
                            continue
                        key = (signals, function([tables[i] for i in assignment], mask))
                        pins = tuple(zip(cell_type.inputs, assignment))
                        entry = (cell_type.area, cell_type.name, pins, "shared")
                        if key not in self.shared or entry < self.shared[key]:
                            self.shared[key] = entry

    def find(self, count, table):
        return self.entries.get((count, table)) or self.shared.get((count, table))


def expression_table(base, operation, terms):
    signals = ([base] if base is not None else []) + sorted({s for term in terms for s, _ in term}, key=repr)
    if len(signals) > 5:
        return signals, None, 0
    tables, mask = variable_tables(len(signals))
    value = dict(zip(signals, tables))
    total = 0
    for term in terms:
        product = mask
        for signal, positive in term:
            product &= value[signal] if positive else mask ^ value[signal]
        total |= product
    if operation == "or":
        total |= value[base]
    elif operation == "xor":
        total ^= value[base]
    elif operation == "andnot":
        total = value[base] & (mask ^ total)
    return signals, total, mask


def endpoints(netlist, library, scan_outputs):
    result = {}
    for cell in netlist.cells.values():
        for pin in library.cells[cell.master].endpoint_pins:
            result[(cell.name, pin)] = cell.pins.get(pin)
    for bit, kind in netlist.ports:
        if kind == "output" and bit not in scan_outputs:
            result[("port", bit)] = netlist.port_nets[bit]
    return result


def signature(values, net):
    return None if net is None else values[net]


def endpoint_label(key):
    return f"port {key[1]}" if key[0] == "port" else f"{key[0]}/{key[1]}"


# Layout and scan inputs

def read_positions(path):
    components = {}
    pins = {}
    scale = 1000.0
    section = None
    statement = ""
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("NETS ") and components:
                    break
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement = stripped if stripped.startswith("-") else statement + " " + stripped
            if not statement.endswith(";"):
                continue
            if section == "components":
                match = component.match(statement)
                if match:
                    components[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
            else:
                match = re.match(r"-\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if match:
                    pins[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
            statement = ""
    if not components:
        fail(f"{path} has no placed components")
    return components, pins


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split(maxsplit=4)
        if not fields:
            continue
        if len(fields) < 4 or fields[0] != "chain":
            fail(f"cannot read the chain list line: {line[:80]}")
        names = re.findall(r"\{([^{}]*)\}|(\S+)", fields[4] if len(fields) == 5 else "")
        names = [braced or bare for braced, bare in names]
        if len(names) != int(fields[3]):
            fail(f"chain {fields[1]} lists {len(names)} registers, not {fields[3]}")
        chains.append([int(fields[1]), fields[2], names])
    return chains


# ECO list

def tcl_fields(line):
    fields = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] == "{":
            depth = 0
            start = position + 1
            while position < len(line):
                if line[position] == "{":
                    depth += 1
                elif line[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                raise ValueError("unbalanced braces")
            fields.append(line[start:position])
            position += 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            fields.append(line[position:end])
            position = end
    return fields


def read_eco_list(path):
    records = []
    shapes = {"cell": 6, "net": 3, "connect": 4, "rewire": 6, "remove": 3, "keep": 3}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        try:
            fields = tcl_fields(line)
            if len(fields) == 1:
                fields = tcl_fields(fields[0])
        except ValueError:
            fail(f"{path}:{number}: unbalanced braces")
        if not fields or fields[0] not in shapes or len(fields) != shapes[fields[0]]:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        records.append(fields)
    return records


def write_eco_list(path, records, header):
    lines = [f"# {text}" for text in header]
    for record in records:
        for field in record:
            if "{" in field or "}" in field or "\n" in field or field.endswith("\\"):
                fail(f"field '{field}' cannot be written as a Tcl word")
        lines.append("{" + record[0] + " " + " ".join("{" + field + "}" for field in record[1:]) + "}")
    Path(path).write_text("\n".join(lines) + "\n")


def apply_eco(start, library, records):
    patched = start.copy()
    created = set()

    def net_of(name, record):
        net = patched.find_net(name)
        if net is None:
            fail(f"ECO line '{' '.join(record)}' names net {name}, which does not exist")
        return net

    for record in records:
        kind = record[0]
        if kind == "net":
            if patched.find_net(record[1]) is not None:
                fail(f"ECO net {record[1]} exists already")
            patched.net(record[1])
        elif kind == "cell":
            if record[1] in patched.cells:
                fail(f"ECO cell {record[1]} exists already")
            library.get(record[2], f"ECO cell {record[1]}")
            patched.cells[record[1]] = Cell(record[1], record[2], {})
            created.add(record[1])
        elif kind == "connect":
            if record[1] not in created:
                fail(f"ECO connect names {record[1]}, which is not a new cell")
            cell = patched.cells[record[1]]
            if record[2] not in library.cells[cell.master].direction:
                fail(f"ECO connect names pin {record[2]}, which {cell.master} does not have")
            cell.pins[record[2]] = net_of(record[3], record)
        elif kind == "rewire":
            instance, pin, old, new = record[1:5]
            if instance == "port":
                if pin not in patched.port_nets:
                    fail(f"ECO rewire names port {pin}, which does not exist")
                if patched.port_nets[pin] != net_of(old, record):
                    fail(f"ECO rewire of port {pin}: it is not on {old}")
                patched.port_nets[pin] = net_of(new, record)
            else:
                cell = patched.cells.get(instance)
                if cell is None or cell.pins.get(pin) != net_of(old, record):
                    fail(f"ECO rewire of {instance}/{pin}: the pin is not on {old}")
                cell.pins[pin] = net_of(new, record)
        elif kind == "remove":
            if record[1] not in patched.cells or record[1] in created:
                fail(f"ECO remove names {record[1]}, which is not a start cell")
            del patched.cells[record[1]]
        elif kind == "keep":
            if record[1] not in created:
                fail(f"ECO keep names {record[1]}, which is not a new cell")
    return patched, created


# Derivation

def trace_source(netlist, connection, library, net, through_gates=False):
    inverted = False
    for _ in range(256):
        driver = connection.driver.get(net)
        if driver is None:
            return None, inverted
        if driver[0] is PORT:
            return ("port", driver[1]), inverted
        cell = netlist.cells[driver[0]]
        cell_type = library.cells[cell.master]
        if cell_type.kind == "gate" and not through_gates:
            return ("gate", cell.name), inverted
        if cell_type.kind == "gate":
            net = cell.pins.get(sorted(cell_type.clock_pins)[0])
            continue
        if not (cell_type.is_buffer or cell_type.is_inverter):
            return ("cell", cell.name), inverted
        inverted ^= cell_type.is_inverter
        net = cell.pins[cell_type.inputs[0]]
    return None, inverted


def true_output(cell, cell_type):
    for pin, inverted in cell_type.state_outputs.items():
        if not inverted and pin in cell.pins:
            return cell.pins[pin]
    return None


class Derivation:
    def __init__(self, options, library, scan_ports, scan_outputs):
        self.options = options
        self.library = library
        self.scan_ports = scan_ports
        self.scan_outputs = scan_outputs
        self.max_fanout = options.max_fanout
        self.constants = {}
        for item in filter(None, options.constant.split(",")):
            name, _, level = item.partition("=")
            self.constants[name.strip()] = int(level)
        self.twins = dict(item.split("=", 1) for item in filter(None, options.scan_twins.split(",")))
        self.near = []
        for item in options.near:
            for pair in filter(None, item.split(",")):
                new_glob, _, anchor_glob = pair.partition("=")
                if not anchor_glob:
                    fail(f"--near takes NEW_GLOB=ANCHOR_GLOB, not '{pair}'")
                self.near.append((new_glob, anchor_glob))
        self.first_stage = [glob_pattern(g) for g in options.first_stage]

    def is_first_stage(self, name):
        return any(p.match(plain_name(name)) for p in self.first_stage)

    def rtl_ties(self, new, start):
        read = set(new.port_nets.values())
        for cell in new.cells.values():
            outputs = self.library.cells[cell.master].outputs
            read.update(net for pin, net in cell.pins.items() if pin not in outputs)
        ties = {}
        for name, cell in new.cells.items():
            if self.library.cells[cell.master].kind == "tie" and not SYNTHESIS_NAME.fullmatch(name) \
                    and name not in start.cells and any(net in read for net in cell.pins.values()):
                ties[name] = name
        return ties

    @staticmethod
    def copy_name(source, taken):
        base = "eco_" + re.sub(r"[^\w.]", "_", plain_name(source))
        name = base
        suffix = 1
        while name in taken:
            name = f"{base}_{suffix}"
            suffix += 1
        taken.add(name)
        return name

    def tie_names(self, ties, start):
        # Keep the RTL's own instance names, which the plan and the interface notes cite
        taken = set(start.cells)
        names = {}
        for source in sorted(ties):
            name = source if source not in taken else self.copy_name(source, taken)
            taken.add(name)
            names[name] = source
        return names

    @staticmethod
    def buffered_port(start, connection, library, net):
        # An input port with its own buffer keeps it as the only load, so new logic reads the buffer's output
        for instance, pin in connection.loads.get(net, []):
            if instance is not PORT and library.cells[start.cells[instance].master].is_buffer:
                return True
        return False

    # Start netlist structure

    def analyse_start(self, start, values):
        library = self.library
        connection = Connectivity(start, library)
        self.start_connection = connection
        mask = self.patterns.mask

        # Collect the clock network backwards from every clock pin
        clock_nets = set()
        pending = []
        self.leaf_clock_nets = set()
        self.enable_nets = set()
        for cell in start.cells.values():
            cell_type = library.cells[cell.master]
            for pin in cell_type.clock_pins:
                if pin in cell.pins:
                    pending.append(cell.pins[pin])
                    if cell_type.kind == "register":
                        self.leaf_clock_nets.add(cell.pins[pin])
            if cell_type.kind == "register" and cell_type.scan_enable in cell.pins:
                self.enable_nets.add(cell.pins[cell_type.scan_enable])
        while pending:
            net = pending.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            driver = connection.driver.get(net)
            if driver is None or driver[0] is PORT:
                continue
            cell = start.cells[driver[0]]
            cell_type = library.cells[cell.master]
            if cell_type.kind == "logic":
                pending += [cell.pins[p] for p in cell_type.inputs]
            elif cell_type.kind == "gate":
                pending += [cell.pins[p] for p in cell_type.clock_pins if p in cell.pins]

        # Find nets that serve only the scan path
        scan_only = {}

        def serves_scan_only(net, depth=0):
            if net in scan_only:
                return scan_only[net]
            loads = connection.loads.get(net, [])
            result = bool(loads) and depth < 64
            for instance, pin in loads:
                if not result:
                    break
                if instance is PORT:
                    result = pin in self.scan_outputs
                    continue
                cell = start.cells[instance]
                cell_type = library.cells[cell.master]
                if pin in cell_type.scan_pins:
                    continue
                if cell_type.kind == "logic":
                    result = all(serves_scan_only(cell.pins[o], depth + 1) for o in cell_type.outputs if o in cell.pins)
                else:
                    result = False
            scan_only[net] = result
            return result

        # Index start nets by signature, leaving out port buffers
        port_nets = set()
        for bit, kind in start.ports:
            driver = connection.driver.get(start.port_nets[bit])
            if kind == "output" and driver and driver[0] is not PORT \
                    and library.cells[start.cells[driver[0]].master].kind == "logic":
                port_nets.add(start.port_nets[bit])
        self.clock_nets = clock_nets
        self.output_port_nets = port_nets
        self.serves_scan_only = serves_scan_only
        self.table = defaultdict(list)
        for net in range(len(start.net_names)):
            value = values[net]
            if value is None or value == 0 or value == mask or net in clock_nets or net in port_nets:
                continue
            driver = connection.driver.get(net)
            if driver is None:
                continue
            if driver[0] is PORT and self.buffered_port(start, connection, library, net):
                continue
            if driver[0] is not PORT:
                if library.cells[start.cells[driver[0]].master].kind == "logic":
                    if not connection.loads.get(net) or serves_scan_only(net):
                        continue
            self.table[value].append(net)

        # Follow each input port through buffers
        self.port_trees = {}
        for bit, kind in start.ports:
            if kind != "input":
                continue
            tree = []
            pending = [start.port_nets[bit]]
            while pending:
                net = pending.pop()
                if net in clock_nets or net in port_nets:
                    continue
                tree.append(net)
                for instance, pin in connection.loads.get(net, []):
                    if instance is PORT:
                        continue
                    cell = start.cells[instance]
                    cell_type = library.cells[cell.master]
                    if cell_type.is_buffer:
                        pending.append(cell.pins[cell_type.outputs[0]])
            self.port_trees[bit] = tree
        self.load_count = {net: len(loads) for net, loads in connection.loads.items()}

    def clock_root(self, netlist, connection, net):
        return trace_source(netlist, connection, self.library, net)[0]

    def clock_port(self, netlist, connection, net):
        root = trace_source(netlist, connection, self.library, net, through_gates=True)[0]
        return root[1] if root and root[0] == "port" else None

    # Positions

    def instance_position(self, name):
        if name in self.positions:
            return self.positions[name]
        return self.estimates.get(name)

    def net_position(self, net):
        driver = self.start_connection.driver.get(net)
        if driver is None:
            return None
        if driver[0] is PORT:
            return self.pin_positions.get(driver[1])
        return self.positions.get(driver[0])

    def owner_position(self, owner):
        if owner[0] == "port":
            return self.pin_positions.get(owner[1])
        return self.instance_position(owner[1])

    def reader_position(self, reader):
        if reader[0] == "copy":
            return self.copy_positions.get(reader[1])
        return self.owner_position(reader[1])

    # Cone walking

    def taint(self, sources):
        tainted = set()
        pending = list(sources)
        while pending:
            net = pending.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for instance, _ in self.new_connection.loads.get(net, []):
                if instance is PORT:
                    continue
                cell = self.new.cells[instance]
                cell_type = self.library.cells[cell.master]
                if cell_type.kind == "logic":
                    pending += [cell.pins[o] for o in cell_type.outputs if o in cell.pins]
        return tainted

    def classify(self, net):
        if net in self.roles:
            return self.roles[net]
        new = self.new
        name = new.net_names[net]
        value = self.new_values[net]
        mask = self.patterns.mask
        driver = self.new_connection.driver.get(net)
        role = None
        if name in CONSTANT_NETS:
            role = ("constant", CONSTANT_NETS[name])
        elif driver is None:
            fail(f"net {name} of the new netlist has no driver")
        elif driver[0] is PORT:
            if driver[1] not in self.port_trees:
                fail(f"input port {driver[1]} of the new netlist is not in the start netlist")
            role = ("cut", self.port_trees[driver[1]])
        else:
            cell = new.cells[driver[0]]
            kind = self.library.cells[cell.master].kind

            # Cut only where a start net carries the same function on the deep patterns too
            if net not in self.tainted and value not in (0, mask) and value in self.table:
                deep = self.deep_new.value(net)
                candidates = [c for c in self.table[value] if self.deep_start.value(c) == deep]
                spare = [c for c in candidates if self.load_count.get(c, 0) < self.max_fanout]
                self.rejected += len(self.table[value]) - len(candidates)
                if spare or (candidates and kind != "logic"):
                    role = ("cut", spare or candidates)
            if role is None:
                if kind in ("logic", "tie"):
                    role = ("copy", cell.name)
                elif kind == "register" and cell.name in self.new_registers:
                    role = ("register", cell.name)
                else:
                    fail(f"net {name} comes from {kind} {cell.name}, and no start net carries its function")
        self.roles[net] = role
        return role

    def explore(self, owner, net):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            role = self.classify(net)
            if role[0] != "copy":
                continue
            cell = self.new.cells[role[1]]
            self.owners[cell.name].add(owner)
            for input_pin in self.library.cells[cell.master].inputs:
                input_net = cell.pins[input_pin]
                self.readers[input_net].add(("copy", cell.name))
                pending.append(input_net)

    # Patches on old drivers

    def fixed_start_nets(self):
        start = self.start
        fixed = {start.find_net(name) for name in CONSTANT_NETS} - {None}
        for bit, kind in start.ports:
            if kind == "input" and self.constants.get(bit, self.constants.get(bit.split("[")[0])) is not None:
                fixed.update(self.port_trees.get(bit, []))
        return fixed

    def inside_nets(self, seeds):
        start, library, connection = self.start, self.library, self.start_connection
        inside = set(seeds)
        pending = list(seeds)
        while pending:
            net = pending.pop()
            for instance, _ in connection.loads.get(net, []):
                if instance is PORT:
                    continue
                cell = start.cells[instance]
                cell_type = library.cells[cell.master]
                if cell_type.kind != "logic":
                    continue
                if all(cell.pins.get(p) in inside or cell.pins.get(p) in self.fixed_nets for p in cell_type.inputs):
                    for pin in cell_type.outputs:
                        output = cell.pins.get(pin)
                        if output is not None and output not in inside:
                            inside.add(output)
                            pending.append(output)
        return inside

    def is_repeater(self, net):
        driver = self.start_connection.driver.get(net)
        if driver is None or driver[0] is PORT:
            return False
        cell_type = self.library.cells[self.start.cells[driver[0]].master]
        return cell_type.is_buffer or cell_type.is_inverter

    def literal_pool(self, keys, space):
        start, library, connection = self.start, self.library, self.start_connection
        pool = {}
        seeds = []
        for leaf in keys:
            if leaf[0] == "state" and leaf[1] in self.new_registers:
                pool[("new", self.register_output(leaf[1]))] = space.values[leaf]
            elif leaf[0] == "tie":
                cell = self.new.cells[leaf[1]]
                pool[("new", cell.pins[library.cells[cell.master].outputs[0]])] = space.values[leaf]
            elif leaf[0] == "port":
                if leaf[1] in start.port_nets:
                    seeds.append(start.port_nets[leaf[1]])
            elif leaf[1] in start.cells:
                cell = start.cells[leaf[1]]
                pins = [leaf[2]] if leaf[0] in ("gate", "macro") else library.cells[cell.master].outputs
                seeds += [cell.pins[p] for p in pins if p in cell.pins]

        # Give every start net inside the support its table, one source for each function
        simulator = ConeSimulator(start, connection, library, space, self.constants, {})
        classes = defaultdict(list)
        for net in sorted(self.inside_nets(seeds)):
            if net in self.clock_nets or net in self.output_port_nets:
                continue
            driver = connection.driver.get(net)
            if driver is None:
                continue
            if driver[0] is PORT and self.buffered_port(start, connection, library, net):
                continue
            if driver[0] is not PORT and library.cells[start.cells[driver[0]].master].kind == "logic" \
                    and (not connection.loads.get(net) or self.serves_scan_only(net)):
                continue
            try:
                table = simulator.value(net)
            except OutsideSupport:
                continue
            if table not in (0, space.mask):
                classes[table].append(net)
        for table, nets in classes.items():
            representative = min(nets, key=lambda n: (self.is_repeater(n), start.net_names[n]))
            self.literal_members[representative].update(nets)
            pool[("start", representative)] = table
        return pool

    @staticmethod
    def cover(on, off, literals, mask):
        terms = []
        remaining = on
        while remaining:
            if len(terms) == PATCH_TERMS:
                return None
            seed = (remaining & -remaining).bit_length() - 1
            options = []
            for source, table in literals:
                positive = (table >> seed) & 1 == 1
                options.append(((source, positive), table if positive else mask ^ table))
            product = mask
            chosen = []

            # Add the literal that clears most of the off-set, keeping the onset where it can
            while product & off:
                if len(chosen) == PATCH_LITERALS:
                    return None
                best = None
                onset = product & remaining
                for literal, table in options:
                    removed = (product & off & (mask ^ table)).bit_count()
                    if not removed:
                        continue
                    kept = onset & table
                    rank = (kept != onset, -removed, -kept.bit_count())
                    if best is None or rank < best[0]:
                        best = (rank, literal, table)
                if best is None:
                    return None
                chosen.append((best[1], best[2]))
                product &= best[2]

            # Drop literals that the others make redundant
            for item in list(chosen):
                rest = mask
                for other in chosen:
                    if other is not item:
                        rest &= other[1]
                if not rest & off:
                    chosen.remove(item)
                    product = rest
            terms.append(tuple(sorted((literal for literal, _ in chosen), key=repr)))
            remaining &= mask ^ product
        return terms

    def single_gate(self, base, operation, terms, positive):
        signals, table, mask = expression_table(base, operation, terms)
        if table is None:
            return None
        entry = self.gate_table.find(len(signals), table if positive else mask ^ table)
        if entry is None:
            return None
        if len(entry) == 4:
            return {"master": entry[1], "area": entry[0], "pins": {pin: signals[i] for pin, i in entry[2]}}
        return {"master": entry[1], "area": entry[0], "pins": dict(zip(entry[2], signals))}

    def realize(self, base, operation, terms, output):
        gates = []
        terms = [tuple(term) for term in terms]
        for _ in range(16):
            gate = self.single_gate(base, operation, terms, True)
            if gate:
                gate["output"] = output
                return gates + [gate]

            # Fold part of one term, or all terms, into one gate and look one step ahead
            self.signal_counter += 1
            signal = ("gate", self.signal_counter)
            best = None
            for index, term in enumerate(terms):
                for size in range(2, min(4, len(term)) + 1):
                    for group in itertools.combinations(term, size):
                        for positive in (True, False):
                            gate = self.single_gate(None, "sum", [group], positive)
                            if gate is None:
                                continue
                            folded = tuple(literal for literal in term if literal not in group) + ((signal, positive),)
                            following = terms[:index] + [folded] + terms[index + 1:]
                            rank = (self.single_gate(base, operation, following, True) is None,
                                    len(expression_table(base, operation, following)[0]), gate["area"], gate["master"])
                            if best is None or rank < best[0]:
                                best = (rank, gate, following)
            if base is not None and len(terms) > 1:
                for positive in (True, False):
                    gate = self.single_gate(None, "sum", terms, positive)
                    if gate is None:
                        continue
                    following = [((signal, positive),)]
                    rank = (self.single_gate(base, operation, following, True) is None, 1, gate["area"], gate["master"])
                    if best is None or rank < best[0]:
                        best = (rank, gate, following)
            # Invert one literal on its own where no gate of the library takes it as it stands
            if best is None:
                for index, term in enumerate(terms):
                    for literal in term:
                        if literal[1]:
                            continue
                        gate = self.single_gate(None, "sum", [(literal,)], True)
                        if gate is None:
                            continue
                        folded = tuple(other for other in term if other != literal) + ((signal, True),)
                        following = terms[:index] + [folded] + terms[index + 1:]
                        rank = (self.single_gate(base, operation, following, True) is None,
                                len(expression_table(base, operation, following)[0]), gate["area"], gate["master"])
                        if best is None or rank < best[0]:
                            best = (rank, gate, following)
            if best is None:
                return None
            best[1]["output"] = signal
            gates.append(best[1])
            terms = best[2]
        return None

    def copy_cost(self, net):
        pending = [net]
        seen = set()
        count = 0
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            role = self.classify(net)
            if role[0] != "copy":
                continue
            count += role[1] not in self.owners
            cell = self.new.cells[role[1]]
            pending += [cell.pins[p] for p in self.library.cells[cell.master].inputs]
        return count

    def patch_endpoint(self, key, old_net, new_net, ties):
        library = self.library

        # Find the leaves of both drivers and tabulate them exactly, ties free
        recorder = RecordingPatterns()
        ConeSimulator(self.new, self.new_connection, library, recorder, self.constants, ties).value(new_net)
        if old_net is not None:
            ConeSimulator(self.start, self.start_connection, library, recorder, self.constants, {}).value(old_net)
        keys = sorted(recorder.keys, key=repr)
        copies = self.copy_cost(new_net)
        if not copies:
            return "cone copy, which needs no cell"
        if len(keys) > EXACT_SUPPORT:
            return f"cone copy, {len(keys)} leaves are too many to tabulate"
        space = ExhaustivePatterns(keys)
        mask = space.mask
        new_table = ConeSimulator(self.new, self.new_connection, library, space, self.constants, ties).value(new_net)
        pool = self.literal_pool(keys, space)
        literals = sorted(pool.items(), key=lambda item: repr(item[0]))

        # Build a new register's input from start nets alone where few literals do
        candidates = []
        if old_net is None:
            old_table = None
            candidates.append(("sum", self.cover(new_table, mask ^ new_table, literals, mask)))
        else:
            old_simulator = ConeSimulator(self.start, self.start_connection, library, space, self.constants, {})
            old_table = old_simulator.value(old_net)
            lost = old_table & (mask ^ new_table)
            gained = new_table & (mask ^ old_table)

            # Try an OR, an AND and an XOR on the old driver
            if not lost:
                candidates.append(("or", self.cover(gained, mask ^ new_table, literals, mask)))
            if not gained:
                candidates.append(("andnot", self.cover(lost, new_table, literals, mask)))
            candidates.append(("xor", self.cover(lost | gained, mask ^ (lost | gained), literals, mask)))
        ranked = []
        for order, (kind, terms) in enumerate(candidates):
            if terms is None:
                continue
            gates = self.realize(None if kind == "sum" else ("old", key), kind, terms, ("patch", key))
            if gates is None:
                continue
            sources = {literal[0] for term in terms for literal in term}
            ties_needed = sum(1 for s in sources if s[0] == "new" and self.classify(s[1])[0] == "copy")
            ranked.append((len(gates) + ties_needed, order, kind, terms, sources))
        if not ranked:
            return "cone copy, no patch of few literals fits"
        ranked.sort(key=lambda item: item[:2])
        if ranked[0][0] > copies:
            return f"cone copy, {copies} cells against {ranked[0][0]} for a patch"
        used = set().union(*(item[4] for item in ranked))
        return {"candidates": [item[2:] for item in ranked], "old": old_net, "old_table": old_table,
                "new_table": new_table, "mask": mask, "tables": {s: pool[s] for s in used}, "leaves": len(keys)}

    def find_patches(self, changed, start_points, new_points, ties):
        masters = set(filter(None, self.options.patch_cells.split(",")))
        for master in masters:
            self.library.get(master, "--patch-cells")
        self.gate_table = GateTable(self.library, masters)
        self.fixed_nets = self.fixed_start_nets()
        self.literal_members = defaultdict(set)
        self.signal_counter = 0
        self.patch_notes = {}
        patches = {}
        for key in changed:
            if key[0] == "port" or new_points[key] is None:
                continue
            if key[0] in self.new_registers:
                old_net = None
            elif start_points.get(key) is not None:
                old_net = start_points[key]
            else:
                continue
            found = self.patch_endpoint(key, old_net, new_points[key], ties)
            if isinstance(found, str):
                self.patch_notes[key] = found
            else:
                patches[key] = found
        return patches

    @staticmethod
    def share_terms(selection):
        cubes = []
        for key in sorted(selection):
            for index, term in enumerate(selection[key][1]):
                cubes.append((key, index, set(term)))
        nodes = []

        # Pull out the largest product that several terms have in common
        while True:
            best = None
            for first, second in itertools.combinations(range(len(cubes)), 2):
                common = cubes[first][2] & cubes[second][2]
                if len(common) < 2:
                    continue
                users = sum(1 for cube in cubes if common <= cube[2])
                rank = (-(len(common) - 1) * (users - 1), -len(common), repr(sorted(common, key=repr)))
                if best is None or rank < best[0]:
                    best = (rank, frozenset(common))
            if best is None:
                break
            node = (("node", len(nodes)), True)
            nodes.append(tuple(sorted(best[1], key=repr)))
            for cube in cubes:
                if best[1] <= cube[2]:
                    cube[2].difference_update(best[1])
                    cube[2].add(node)
        terms = defaultdict(list)
        for key, index, cube in cubes:
            terms[key].append(tuple(sorted(cube, key=repr)))
        return nodes, terms

    def build_gates(self, selection):
        nodes, terms = self.share_terms(selection)
        gates = []
        node_gates = []
        for index, literals in enumerate(nodes):
            built = self.realize(None, "sum", [literals], ("node", index))
            if built is None:
                return None
            node_gates.append(built)
            gates += built
        for key in sorted(selection):
            base = None if selection[key][0] == "sum" else ("old", key)
            built = self.realize(base, selection[key][0], terms[key], ("patch", key))
            if built is None:
                return None
            gates += built
        return gates, node_gates, nodes

    def select_patches(self):
        self.patch_gates = []
        self.node_gates = []
        self.patch_nodes = []
        if not self.patches:
            return

        # Start from each endpoint's cheapest patch, then try the others with the sharing that they allow
        selection = {key: patch["candidates"][0] for key, patch in self.patches.items()}
        built = self.build_gates(selection)
        if built is None:
            fail("the patches cannot be built from the library after sharing")
        for key in sorted(self.patches):
            for candidate in self.patches[key]["candidates"][1:]:
                trial = dict(selection)
                trial[key] = candidate
                result = self.build_gates(trial)
                if result is not None and len(result[0]) < len(built[0]):
                    selection, built = trial, result
        for key, (kind, terms, sources) in selection.items():
            self.patches[key].update(kind=kind, terms=terms, sources=sources)
        self.patch_gates, self.node_gates, self.patch_nodes = built

    def build_patches(self, start_points):
        library, start = self.library, self.start
        self.patch_loads = defaultdict(int)
        self.patch_over = []
        nodes, node_gates = self.patch_nodes, self.node_gates

        # Copy a shared product where it would drive more loads than the limit
        for index in reversed(range(len(nodes))):
            signal = ("node", index)
            readers = [(gate, pin) for gate in self.patch_gates
                       for pin, source in sorted(gate["pins"].items()) if source == signal]
            for chunk in range(1, (len(readers) + self.max_fanout - 1) // self.max_fanout):
                renamed = {}
                for gate in node_gates[index]:
                    self.signal_counter += 1
                    renamed[gate["output"]] = ("gate", self.signal_counter)
                for gate in node_gates[index]:
                    clone = {"master": gate["master"], "area": gate["area"], "output": renamed[gate["output"]],
                             "pins": {p: renamed.get(s, s) for p, s in gate["pins"].items()}}
                    self.patch_gates.append(clone)
                for gate, pin in readers[chunk * self.max_fanout:(chunk + 1) * self.max_fanout]:
                    gate["pins"][pin] = renamed[signal]

        # Prove every patched endpoint against the new netlist on its own exact tables
        producers = {gate["output"]: gate for gate in self.patch_gates}
        for key, patch in sorted(self.patches.items()):
            values = dict(patch["tables"])
            if patch["old"] is not None:
                values[("old", key)] = patch["old_table"]
            used = set()

            def evaluate(signal):
                if signal not in values:
                    gate = producers[signal]
                    used.add(id(gate))
                    cell_type = library.cells[gate["master"]]
                    inputs = [evaluate(gate["pins"][p]) for p in cell_type.inputs]
                    values[signal] = cell_type.functions[cell_type.outputs[0]](inputs, patch["mask"])
                return values[signal]

            if evaluate(("patch", key)) != patch["new_table"]:
                fail(f"patch of {endpoint_label(key)} differs from the new netlist on its exact tables")
            patch["gates"] = used
            patch["tables"] = patch["old_table"] = patch["new_table"] = None
        for gate in self.patch_gates:
            gate["serves"] = sorted(k for k, p in self.patches.items() if id(gate) in p["gates"])
        self.position_patches(start_points)

    def position_patches(self, start_points):
        # Put each patch gate at its endpoints, which for a new register is known only once it is placed
        start = self.start
        self.patch_loads = defaultdict(int)
        self.patch_over = []
        for gate in self.patch_gates:
            owners = [("inst", k[0]) for k in gate["serves"]]
            gate["where"] = centroid([self.owner_position(o) for o in owners])

        # Give each start literal the member of its class with spare fanout nearest the gate
        added = defaultdict(int)
        for _, _, old_net in self.rewired:
            added[old_net] -= 1
        for gate in self.patch_gates:
            gate["nets"] = {}
            for pin, signal in sorted(gate["pins"].items()):
                if signal[0] == "start":
                    best = None
                    for net in sorted(self.literal_members[signal[1]]):
                        load = self.load_count.get(net, 0) + added[net]
                        rank = (load + 1 > self.max_fanout, distance(gate["where"], self.net_position(net)),
                                start.net_names[net])
                        if best is None or rank < best[0]:
                            best = (rank, net)
                    net = best[1]
                    if best[0][0]:
                        self.patch_over.append(start.net_names[net])
                elif signal[0] == "old":
                    net = start_points[signal[1]]
                else:
                    continue
                gate["nets"][pin] = net
                added[net] += 1
                self.patch_loads[net] += 1

    def choice(self, key):
        if key in self.patches:
            patch = self.patches[key]
            own = sum(1 for gate in self.patch_gates if gate["serves"] == [key])
            shared = sum(1 for gate in self.patch_gates if key in gate["serves"] and len(gate["serves"]) > 1)
            kind = PATCH_KINDS[patch["kind"]]
            return f"{kind}, {own} own and {shared} shared cells, exact on {patch['leaves']} leaves"
        return self.patch_notes.get(key, "cone copy")

    def choose(self, candidates, where, added):
        best = None
        for net in candidates:
            load = self.load_count.get(net, 0) + added[net]
            key = (load + 1 > self.max_fanout, distance(where, self.net_position(net)), self.start.net_names[net])
            if best is None or key < best[0]:
                best = (key, net)
        added[best[1]] += 1
        return best[1], best[0][0]

    def reader_belongs(self, reader, register):
        if reader[0] == "endpoint":
            return reader[1] == ("inst", register)
        return ("inst", register) in self.owners[reader[1]]

    def place(self):
        cuts = sorted(((net, reader) for net, role in self.roles.items() if role[0] == "cut"
                       for reader in self.readers[net]), key=lambda pair: (self.new.net_names[pair[0]], str(pair[1])))
        self.choices = {}
        self.copy_positions = {}
        previous = None
        for iteration in range(1, 21):

            # Estimate unanchored registers from their neighbours, copies from their endpoints
            for name in self.free_registers:
                points = []
                for reader in sorted(self.readers.get(self.register_output(name), ()), key=str):
                    if reader[0] == "copy" and self.owners[reader[1]] == {("inst", name)}:
                        continue
                    points.append(self.reader_position(reader))
                for net, reader in cuts:
                    if self.reader_belongs(reader, name):
                        if (net, reader) in self.choices:
                            points.append(self.net_position(self.choices[(net, reader)]))
                        else:
                            points.append(centroid([self.net_position(c) for c in self.roles[net][1]]))
                estimate = centroid(points)
                if estimate is None:
                    fail(f"new register {name} has no placed neighbour, give it --near")
                self.estimates[name] = estimate
            self.copy_positions = {}
            for name, owners in self.owners.items():
                self.copy_positions[name] = centroid([self.owner_position(o) for o in sorted(owners)])

            # Give each reader of a cut the nearest start net with spare fanout
            added = defaultdict(int)
            for _, _, old_net in self.rewired:
                added[old_net] -= 1
            for net, count in self.patch_loads.items():
                added[net] += count
            self.over_fanout = list(self.patch_over)
            for net, reader in cuts:
                chosen, over = self.choose(self.roles[net][1], self.reader_position(reader), added)
                if over:
                    self.over_fanout.append(self.start.net_names[chosen])
                self.choices[(net, reader)] = chosen
            self.added_loads = added
            state = (dict(self.choices), {k: (round(v[0], 1), round(v[1], 1)) for k, v in self.estimates.items()})
            if state == previous:
                break
            previous = state
        self.iterations = iteration

    def register_output(self, name):
        cell = self.new.cells[name]
        net = true_output(cell, self.library.cells[cell.master])
        if net is None:
            fail(f"new register {name} has no true output connected")
        return net

    # Main steps

    def derive(self, start, new, positions, pin_positions, chains):
        library = self.library
        self.start, self.new = start, new
        self.positions, self.pin_positions = positions, pin_positions
        self.estimates = {}

        # Simulate both netlists on shared leaves
        self.patterns = Patterns(self.options.patterns, self.options.seed)
        ties = self.rtl_ties(new, start)
        say(f"simulating {self.options.patterns} patterns, {len(ties)} tie cells from the RTL held free")
        start_values = simulate(start, library, self.patterns, self.constants, {})
        self.new_values = simulate(new, library, self.patterns, self.constants, ties)
        self.analyse_start(start, start_values)
        self.new_connection = Connectivity(new, library)
        self.deep = Patterns(self.options.deep_patterns, self.options.seed + 2)
        self.deep_new = ConeSimulator(new, self.new_connection, library, self.deep, self.constants, ties)
        self.deep_start = ConeSimulator(start, self.start_connection, library, self.deep, self.constants, {})
        self.rejected = 0

        # Sort out new and dropped cells
        self.new_registers = {}
        for name, cell in new.cells.items():
            kind = library.cells[cell.master].kind
            start_kind = library.cells[start.cells[name].master].kind if name in start.cells else None
            if start_kind == kind or (start_kind and kind in ("logic", "tie")):
                continue
            if start_kind in ("register", "gate", "macro"):
                fail(f"{name} is a {kind} in the new netlist but a {start_kind} in the start netlist")
            if kind in ("gate", "macro"):
                fail(f"new {kind} {name} cannot be added by this ECO")
            if kind == "register":
                twin = cell.master if self.options.off_chain else self.twins.get(cell.master)
                if twin is None:
                    fail(f"new register {name} is a {cell.master}, which has no --scan-twins entry")
                library.get(twin, f"scan twin of {cell.master}")
                self.new_registers[name] = twin

        # Mark logic that reads a new register or a tie from the RTL, which no start net can carry
        sources = [self.register_output(name) for name in self.new_registers]
        sources += [new.cells[name].pins[o] for name in ties for o in library.cells[new.cells[name].master].outputs
                    if o in new.cells[name].pins]
        self.tainted = self.taint(sources)

        # Compare endpoints
        start_points = endpoints(start, library, self.scan_outputs)
        new_points = endpoints(new, library, self.scan_outputs)
        changed = []
        for key in sorted(new_points):
            net = new_points[key]
            if key not in start_points or net in self.tainted or \
                    signature(start_values, start_points[key]) != signature(self.new_values, net):
                changed.append(key)
        self.changed = changed
        self.dropped = sorted(k for k in start_points if k not in new_points)
        self.dropped_registers = sorted({k[0] for k in self.dropped if k[0] != "port"
                                         and library.cells[start.cells[k[0]].master].kind == "register"})
        for key in self.dropped:
            if key[0] not in self.dropped_registers:
                fail(f"endpoint {endpoint_label(key)} is not in the new netlist")
        say(f"{len(changed)} of {len(new_points)} endpoints changed")

        # Walk the cones of changed endpoints
        self.roles = {}
        self.readers = defaultdict(set)
        self.owners = defaultdict(set)
        self.rewired = []
        self.patches = self.find_patches(changed, start_points, new_points, ties)
        self.select_patches()
        say(f"{len(self.patches)} endpoints take a patch instead of a cone copy")
        for key in changed:
            owner = ("port", key[1]) if key[0] == "port" else ("inst", key[0])
            net = new_points[key]
            if net is None:
                fail(f"endpoint {endpoint_label(key)} is not connected in the new netlist")
            if key in self.patches:
                for source in sorted(self.patches[key]["sources"]):
                    if source[0] == "new":
                        self.readers[source[1]].add(("endpoint", owner, key[1]))
                        self.explore(owner, source[1])
                if key[0] not in self.new_registers:
                    self.rewired.append((owner, key[1], start_points[key]))
                continue
            self.readers[net].add(("endpoint", owner, key[1]))
            self.explore(owner, net)
            if key[0] == "port":
                self.rewired.append((owner, key[1], start.port_nets[key[1]]))
            elif key[0] not in self.new_registers:
                self.rewired.append((owner, key[1], start_points[key]))
        self.build_patches(start_points)

        # Place anchored registers beside their anchors
        self.anchors = {}
        for name in self.new_registers:
            for new_glob, anchor_glob in self.near:
                if glob_pattern(new_glob).match(plain_name(name)):
                    self.anchors[name] = self.find_anchor(name, new_glob, anchor_glob)
                    self.estimates[name] = positions.get(self.anchors[name])
                    break
        self.free_registers = sorted(n for n in self.new_registers if n not in self.anchors)
        self.place()
        self.position_patches(start_points)
        self.place()

        # Copy the driver of a cut that no start net can take without passing the fanout limit
        for _ in range(8):
            crowded = sorted({net for (net, reader), chosen in self.choices.items()
                              if self.start.net_names[chosen] in self.over_fanout
                              and self.new_connection.driver[net][0] is not PORT
                              and library.cells[new.cells[self.new_connection.driver[net][0]].master].kind == "logic"})
            if not crowded:
                break
            for net in crowded:
                self.roles[net] = ("copy", self.new_connection.driver[net][0])
                owners = set()
                for reader in self.readers[net]:
                    owners |= self.owners[reader[1]] if reader[0] == "copy" else {reader[1]}
                for owner in owners:
                    self.explore(owner, net)
            self.place()
        say(f"placement estimates settled after {self.iterations} passes")
        return self.records(chains, new_points)

    def find_anchor(self, name, new_glob, anchor_glob):
        matches = [n for n, c in self.start.cells.items()
                   if self.library.cells[c.master].kind == "register" and glob_pattern(anchor_glob).match(plain_name(n))]
        if not matches:
            fail(f"--near anchor {anchor_glob} matches no start register")
        if len(matches) == 1:
            return matches[0]

        # Pair by the part that the globs leave open, then without the synthesis suffix
        plain = plain_name(name)
        prefix = new_glob.split("*")[0]
        if plain.startswith(prefix):
            wanted = anchor_glob.split("*")[0] + plain[len(prefix):]
            for candidate in matches:
                if plain_name(candidate) == wanted:
                    return candidate
            for candidate in matches:
                if plain_name(candidate).split("$")[0] == wanted.split("$")[0]:
                    return candidate
        fail(f"--near anchor {anchor_glob} matches {len(matches)} registers and none pairs with {name}")

    def records(self, chains, new_points):
        library, start, new = self.library, self.start, self.new
        self.lines = defaultdict(list)
        self.taken_cells = set(start.cells) | set(self.new_registers)
        self.taken_nets = set(start.net_ids) | set(start.aliases) | {b for b, _ in start.ports}
        self.net_names = {}
        self.net_counter = 0
        self.constant_ties = {}
        self.added_masters = defaultdict(int)

        # Name the copies, ties first so that the check can pair them by name
        ties = self.rtl_ties(new, start)
        tie_copies = {source: copy for copy, source in self.tie_names(ties, start).items()}
        self.taken_cells |= set(tie_copies.values())
        self.copy_names = {}
        for name in sorted(self.owners):
            self.copy_names[name] = tie_copies.get(name) or self.copy_name(name, self.taken_cells)

        # Copy cone cells
        for name in sorted(self.owners):
            cell = new.cells[name]
            cell_type = library.cells[cell.master]
            where = self.copy_positions[name]
            copy = self.copy_names[name]
            targets = sorted(plain_name(o[1]) for o in self.owners[name])
            reason = f"synthesized {plain_name(name)}, logic of {', '.join(targets[:2])}"
            if len(targets) > 2:
                reason += f" and {len(targets) - 2} more"
            self.add_cell(copy, cell.master, where, reason)
            for pin in cell_type.inputs:
                self.lines["connect"].append(["connect", copy, pin, self.resolve(cell.pins[pin], ("copy", name))])
            for pin in cell_type.outputs:
                if pin in cell.pins:
                    self.lines["connect"].append(["connect", copy, pin, self.new_net(cell.pins[pin], f"output of {copy}")])
            if name in ties:
                self.lines["keep"].append(["keep", copy, "tie cell of the RTL, kept as its own cell for one bit"])

        # Add the patch gates
        signal_nets = self.signal_nets = {}
        counter = 0
        for gate in self.patch_gates:
            counter += 1
            while f"eco_patch_{counter}" in self.taken_cells:
                counter += 1
            gate["name"] = f"eco_patch_{counter}"
            self.taken_cells.add(gate["name"])
            signal_nets[gate["output"]] = self.new_net(None, f"output of {gate['name']}")
        for gate in self.patch_gates:
            targets = [plain_name(k[0]) for k in gate["serves"]]
            reason = f"patch of {', '.join(targets[:2])}"
            if len(targets) > 2:
                reason += f" and {len(targets) - 2} more"
            if gate["where"] is None:
                fail(f"patch cell {gate['name']} has no position")
            self.add_cell(gate["name"], gate["master"], gate["where"], reason)
            reader = ("endpoint", ("inst", gate["serves"][0][0]), gate["serves"][0][1])
            cell_type = library.cells[gate["master"]]
            for pin in cell_type.inputs:
                signal = gate["pins"][pin]
                if pin in gate["nets"]:
                    net = start.net_names[gate["nets"][pin]]
                elif signal[0] == "new":
                    net = self.resolve(signal[1], reader)
                else:
                    net = signal_nets[signal]
                self.lines["connect"].append(["connect", gate["name"], pin, net])
            self.lines["connect"].append(["connect", gate["name"], cell_type.outputs[0], signal_nets[gate["output"]]])

        # Rewire changed endpoints of start cells and ports
        for owner, pin, old_net in self.rewired:
            key = ("port", pin) if owner[0] == "port" else (owner[1], pin)
            if key in self.patches:
                target = signal_nets[("patch", key)]
            else:
                target = self.resolve(new_points[key], ("endpoint", owner, pin))
            instance = "port" if owner[0] == "port" else owner[1]
            self.lines["rewire"].append(["rewire", instance, pin, start.net_names[old_net], target, "function changed"])

        # Add new registers on their clocks and in the scan chains
        self.add_registers()
        self.scan_insertions = []
        if not self.options.off_chain:
            self.insert_scan(chains)

        # Sweep start cells left without loads, unless the change may remove none
        if self.options.keep_unloaded:
            return self.collect()
        records = self.collect()
        patched, _ = apply_eco(start, library, records)
        self.lines["remove"] += self.sweep(patched)
        return self.collect()

    def collect(self):
        return [line for kind in ("net", "cell", "connect", "rewire", "remove", "keep") for line in self.lines[kind]]

    def add_cell(self, name, master, where, reason):
        where = where or (0.0, 0.0)
        self.lines["cell"].append(["cell", name, master, f"{where[0]:.2f}", f"{where[1]:.2f}", reason])
        self.added_masters[master] += 1

    def new_net(self, source_net, reason):
        if source_net in self.net_names:
            return self.net_names[source_net]
        source = self.new.net_names[source_net] if source_net is not None else ""
        if source and not SYNTHESIS_NAME.fullmatch(source) and source not in self.taken_nets \
                and source not in CONSTANT_NETS and source not in self.new.port_nets:
            name = source
        else:
            self.net_counter += 1
            while f"eco_net_{self.net_counter}" in self.taken_nets:
                self.net_counter += 1
            name = f"eco_net_{self.net_counter}"
        self.taken_nets.add(name)
        self.lines["net"].append(["net", name, reason])
        if source_net is not None:
            self.net_names[source_net] = name
        return name

    def resolve(self, net, reader):
        role = self.classify(net)
        if role[0] == "cut":
            return self.start.net_names[self.choices[(net, reader)]]
        if role[0] == "constant":
            level = role[1]
            if level not in self.constant_ties:
                master = next((n for n, t in sorted(self.library.cells.items()) if t.kind == "tie"
                               and t.functions[t.outputs[0]]([], 1) == level), None)
                if master is None:
                    fail(f"no tie cell gives constant {level}")
                tie = self.copy_name(f"tie_{level}", self.taken_cells)
                output = self.new_net(None, f"constant {level} of the ECO logic")
                self.add_cell(tie, master, self.reader_position(reader), f"constant {level} of the ECO logic")
                self.lines["connect"].append(["connect", tie, self.library.cells[master].outputs[0], output])
                self.constant_ties[level] = output
            return self.constant_ties[level]
        source = self.copy_names.get(role[1], role[1])
        return self.new_net(net, f"output of {plain_name(source)}")

    def add_registers(self):
        library, start, new = self.library, self.start, self.new
        connection = self.start_connection
        added = self.added_loads
        self.clock_choices = {}
        self.register_outputs = {}
        self.scan_places = {}

        # Sort the start clock leaves by root
        leaf_roots = defaultdict(list)
        for net in self.leaf_clock_nets:
            leaf_roots[self.clock_root(start, connection, net)].append(net)

        def nearest(candidates, where):
            best = None
            for net in candidates:
                load = self.load_count.get(net, 0) + added[net]
                key = (load + 1 > self.max_fanout, distance(where, self.net_position(net)), start.net_names[net])
                if best is None or key < best[0]:
                    best = (key, net)
            if best is None:
                return None
            added[best[1]] += 1
            if best[0][0]:
                self.over_fanout.append(start.net_names[best[1]])
            return best[1]

        for name in sorted(self.new_registers):
            cell = new.cells[name]
            twin = self.new_registers[name]
            twin_type = library.cells[twin]
            synthesized = library.cells[cell.master]
            where = self.estimates[name]
            anchor = self.anchors.get(name)
            reason = "new register, off the scan chains" if self.options.off_chain else f"new register, scan twin of {cell.master}"
            if anchor:
                reason += f", beside {plain_name(anchor)}"
            self.add_cell(name, twin, where, reason)

            # Take the clock from the anchor's leaf, else from the nearest leaf of the same root
            clock_pin = sorted(synthesized.clock_pins)[0]
            root = self.clock_root(new, self.new_connection, cell.pins[clock_pin])
            if root is None or root[0] == "cell":
                fail(f"the clock of new register {name} does not trace to a port or a clock gate")
            clock = None
            if anchor:
                anchor_cell = start.cells[anchor]
                anchor_clock = anchor_cell.pins[sorted(library.cells[anchor_cell.master].clock_pins)[0]]
                anchor_root = self.clock_root(start, connection, anchor_clock)
                if anchor_root != root:
                    fail(f"new register {name} is clocked from {root[1]}, its anchor {anchor} from {anchor_root[1]}")
                if self.load_count.get(anchor_clock, 0) + added[anchor_clock] < self.max_fanout:
                    clock = anchor_clock
                    added[clock] += 1
            if clock is None:
                clock = nearest(leaf_roots.get(root, []), where)
            if clock is None:
                fail(f"no start clock leaf comes from {root[1]} for new register {name}")
            self.clock_choices[name] = (root[1], start.net_names[clock])
            pins = {clock_pin: start.net_names[clock]}

            # Connect the functional pins through their cones, the scan enable to the nearest spare net
            for pin in synthesized.endpoint_pins:
                if pin not in twin_type.direction:
                    fail(f"scan twin {twin} has no pin {pin}")
                if (name, pin) in self.patches:
                    pins[pin] = self.signal_nets[("patch", (name, pin))]
                else:
                    pins[pin] = self.resolve(cell.pins[pin], ("endpoint", ("inst", name), pin))
            if not self.options.off_chain:
                enable = nearest(self.enable_nets, where)
                if enable is None:
                    fail("no scan enable net is left in the start netlist")
                pins[twin_type.scan_enable] = start.net_names[enable]
            for pin, inverted in twin_type.state_outputs.items():
                if pin in cell.pins:
                    pins[pin] = self.new_net(cell.pins[pin], f"output of {plain_name(name)}")
                elif not inverted:
                    pins[pin] = self.new_net(None, f"scan output of {plain_name(name)}")
                if not inverted:
                    self.register_outputs[name] = pins[pin]
            for pin in sorted(pins):
                self.lines["connect"].append(["connect", name, pin, pins[pin]])
            port = self.clock_port(new, self.new_connection, cell.pins[clock_pin])
            self.scan_places[name] = (port, where)

    def insert_scan(self, chains):
        library, start = self.library, self.start
        original = {chain[0]: list(chain[2]) for chain in chains}
        scan_feed = {}
        for chain in chains:
            for member in chain[2]:
                member_cell = start.cells.get(member)
                if member_cell is None:
                    fail(f"chain {chain[0]} names {member}, which is not in the start netlist")
                scan_feed[member] = member_cell.pins.get(library.cells[member_cell.master].scan_in)

        # Pair new first stages with the new register that their output feeds
        pending = self.scan_places
        second_stages = {}
        for name in pending:
            if self.is_first_stage(name):
                for instance, _ in self.new_connection.loads.get(self.register_output(name), []):
                    if instance in pending and instance != name and not self.is_first_stage(instance):
                        second_stages[name] = instance

        # Put each other new register after the nearest chain register of its clock port
        for name in sorted(pending):
            if name in second_stages:
                continue
            port, where = pending[name]
            best = None
            for chain in chains:
                if chain[1] != port:
                    continue
                for member in chain[2]:
                    if member in pending or self.is_first_stage(member):
                        continue
                    key = (distance(where, self.positions.get(member)), member)
                    if best is None or key < best[0]:
                        best = (key, chain, member)
            if best is None:
                fail(f"no scan chain on {port} takes new register {name}")
            chain, member = best[1], best[2]
            chain[2].insert(chain[2].index(member) + 1, name)
        for name, second in sorted(second_stages.items()):
            chain = next(c for c in chains if second in c[2])
            chain[2].insert(chain[2].index(second), name)

        # Bridge chains over dropped registers
        for name in self.dropped_registers:
            for chain in chains:
                if name in chain[2]:
                    chain[2].remove(name)
            self.lines["remove"].append(["remove", name, "register not in the new netlist"])

        # Connect scan inputs where the predecessor changed
        self.scan_insertions = []
        for chain in chains:
            before = original[chain[0]]
            members = chain[2]
            scan_out = f"{self.scan_ports[1]}[{chain[0]}]"
            for index, member in enumerate(members + [scan_out]):
                previous = members[index - 1] if index else None
                if member in pending:
                    feed = self.scan_feed_net(previous, before, scan_feed, chain)
                    pin = library.cells[self.new_registers[member]].scan_in
                    self.lines["connect"].append(["connect", member, pin, feed])
                    self.scan_insertions.append((member, chain[0], previous or "the scan input"))
                    continue
                if member == scan_out:
                    old_previous = before[-1] if before else None
                else:
                    position = before.index(member)
                    old_previous = before[position - 1] if position else None
                if previous == old_previous:
                    continue
                feed = self.scan_feed_net(previous, before, scan_feed, chain)
                if member == scan_out:
                    old = start.net_names[start.port_nets[scan_out]]
                    self.lines["rewire"].append(["rewire", "port", scan_out, old, feed,
                                                 f"scan chain ends on {plain_name(previous) if previous else 'its input'}"])
                else:
                    member_cell = start.cells[member]
                    pin = library.cells[member_cell.master].scan_in
                    self.lines["rewire"].append(["rewire", member, pin, start.net_names[member_cell.pins[pin]], feed,
                                                 f"scan chain follows {plain_name(previous) if previous else 'its input'}"])

    def scan_feed_net(self, previous, before, scan_feed, chain):
        start = self.start
        if previous is None:
            return start.net_names[start.port_nets[f"{self.scan_ports[0]}[{chain[0]}]"]]
        if previous in self.register_outputs:
            return self.register_outputs[previous]

        # Reuse the old feed of the old successor, which keeps any hold buffers on the scan path
        position = before.index(previous)
        if position + 1 < len(before):
            successor = before[position + 1]
            if successor in scan_feed and successor not in self.dropped_registers:
                return start.net_names[scan_feed[successor]]
        cell = start.cells[previous]
        return start.net_names[true_output(cell, self.library.cells[cell.master])]

    def sweep(self, patched):
        library = self.library
        connection = Connectivity(patched, library)
        before = self.start_connection
        lines = []
        removed = set()
        pending = [net for net in before.loads if not connection.loads.get(net)]
        while pending:
            net = pending.pop()
            if connection.loads.get(net):
                continue
            driver = connection.driver.get(net)
            if driver is None or driver[0] is PORT or driver[0] in removed or driver[0] not in self.start.cells:
                continue
            cell = patched.cells[driver[0]]
            cell_type = library.cells[cell.master]
            outputs = [cell.pins[p] for p in cell_type.outputs if p in cell.pins]
            if any(connection.loads.get(o) for o in outputs) or not any(before.loads.get(o) for o in outputs):
                continue

            # Remove the cell with any antenna diode on its output, and look again at its inputs
            removed.add(cell.name)
            lines.append(["remove", cell.name, f"drives only {patched.net_names[net]}, which lost its loads"])
            for output in outputs:
                for diode in connection.passive.get(output, []):
                    if diode not in removed:
                        removed.add(diode)
                        lines.append(["remove", diode, f"antenna diode on {patched.net_names[output]}"])
            for pin, input_net in cell.pins.items():
                if pin in cell_type.outputs:
                    continue
                connection.loads[input_net] = [load for load in connection.loads.get(input_net, [])
                                               if load[0] != cell.name]
                pending.append(input_net)
        return lines


# Checks

def check_eco(options, library, start, new, records, derivation, chains):
    patched, created = apply_eco(start, library, records)
    problems = []

    # Pair the tie copies by their given names
    ties = derivation.rtl_ties(new, start)
    patched_ties = {}
    for copy, source in derivation.tie_names(ties, start).items():
        if copy in patched.cells:
            patched_ties[copy] = source
        else:
            problems.append(f"tie cell {source} of the RTL has no copy {copy}")

    # Compare every endpoint on fresh patterns
    patterns = Patterns(options.patterns, options.seed + 1)
    constants = derivation.constants
    patched_values = simulate(patched, library, patterns, constants, patched_ties)
    new_values = simulate(new, library, patterns, constants, ties)
    patched_points = endpoints(patched, library, derivation.scan_outputs)
    new_points = endpoints(new, library, derivation.scan_outputs)
    mismatches = []
    for key in sorted(new_points):
        if key not in patched_points:
            mismatches.append(f"{endpoint_label(key)} is missing")
        elif signature(patched_values, patched_points[key]) != signature(new_values, new_points[key]):
            mismatches.append(f"{endpoint_label(key)} differs")
    mismatches += [f"{endpoint_label(k)} is not in the new netlist" for k in sorted(patched_points)
                   if k not in new_points]
    say(f"check: {len(new_points)} endpoints compared on {options.patterns} fresh patterns, "
        f"{len(mismatches)} mismatches")
    problems += mismatches

    # Compare again with every tie at its own level, as the layout has it
    patched_values = simulate(patched, library, patterns, constants, {})
    new_values = simulate(new, library, patterns, constants, {})
    mismatches = [f"{endpoint_label(key)} differs with the ties at their levels" for key in sorted(new_points)
                  if key in patched_points
                  and signature(patched_values, patched_points[key]) != signature(new_values, new_points[key])]
    say(f"check: {len(new_points)} endpoints compared with the ties at their levels, {len(mismatches)} mismatches")
    problems += mismatches

    # Compare the endpoints that the list touches again on the deep patterns, cone by cone
    connection = Connectivity(patched, library)
    touched = set()
    pending = [net for name in created for pin, net in patched.cells[name].pins.items()
               if pin in library.cells[patched.cells[name].master].outputs]
    while pending:
        net = pending.pop()
        if net in touched:
            continue
        touched.add(net)
        for instance, pin in connection.loads.get(net, []):
            if instance is not PORT and library.cells[patched.cells[instance].master].kind == "logic":
                cell = patched.cells[instance]
                pending += [cell.pins[o] for o in library.cells[cell.master].outputs if o in cell.pins]
    rewired = {(r[1], r[2]) for r in records if r[0] == "rewire"}
    deep_keys = [key for key in sorted(new_points) if key in patched_points and
                 (patched_points[key] in touched or key in rewired or (key[0] == "port" and ("port", key[1]) in rewired)
                  or key[0] in created)]
    deep = Patterns(options.deep_patterns, options.seed + 3)
    deep_patched = ConeSimulator(patched, connection, library, deep, constants, patched_ties)
    deep_new = ConeSimulator(new, Connectivity(new, library), library, deep, constants, ties)
    deep_mismatches = [f"{endpoint_label(key)} differs on the deep patterns" for key in deep_keys
                       if patched_points[key] is None or new_points[key] is None
                       or deep_patched.value(patched_points[key]) != deep_new.value(new_points[key])]
    say(f"check: {len(deep_keys)} touched endpoints compared on {options.deep_patterns} patterns, "
        f"{len(deep_mismatches)} mismatches")
    problems += deep_mismatches

    # Walk the chains through the patched netlist
    walked = walk_chains(patched, library, connection, chains, derivation.scan_ports, problems)
    scan_registers = {name for name, cell in patched.cells.items()
                      if library.cells[cell.master].kind == "register" and library.cells[cell.master].scan_in}
    on_chains = [name for members in walked.values() for name in members]
    missing = sorted(scan_registers - set(on_chains))
    if missing:
        problems.append(f"{len(missing)} scan registers are on no chain, first {missing[0]}")
    if len(on_chains) != len(set(on_chains)):
        problems.append("a register appears twice on the chains")
    for chain in chains:
        for name in walked.get(chain[0], []):
            cell = patched.cells[name]
            port = derivation.clock_port(patched, connection, cell.pins[sorted(library.cells[cell.master].clock_pins)[0]])
            if port != chain[1]:
                problems.append(f"chain {chain[0]} on {chain[1]} holds {name}, which is clocked from {port}")
                break
    say(f"check: {len(walked)} chains walked, {len(on_chains)} registers")

    # Hold new registers to their synthesized clock roots and to the start's scan enable source
    start_connection = Connectivity(start, library)
    enable_sources = set()
    for cell in start.cells.values():
        cell_type = library.cells[cell.master]
        if cell_type.kind == "register" and cell_type.scan_enable in cell.pins:
            enable_sources.add(trace_source(start, start_connection, library, cell.pins[cell_type.scan_enable]))
    new_connection = Connectivity(new, library)
    for name in sorted(created):
        cell = patched.cells[name]
        cell_type = library.cells[cell.master]
        if cell_type.kind != "register":
            continue
        source = new.cells.get(name)
        if source is None:
            problems.append(f"new register {name} is not in the new netlist")
            continue
        for pin in sorted(cell_type.clock_pins):
            patched_root = derivation.clock_root(patched, connection, cell.pins.get(pin))
            new_root = derivation.clock_root(new, new_connection, source.pins.get(pin))
            if patched_root != new_root:
                problems.append(f"new register {name} is clocked from {patched_root}, not {new_root}")
        if cell_type.scan_enable:
            found = trace_source(patched, connection, library, cell.pins.get(cell_type.scan_enable))
            if found not in enable_sources:
                problems.append(f"scan enable of new register {name} does not come from the scan enable tree")

    # Hold every net that the list loads more to the fanout limit
    crowded = [f"net {patched.net_names[net]} has {len(loads)} loads, above {options.max_fanout}"
               for net, loads in sorted(connection.loads.items())
               if len(loads) > options.max_fanout and len(loads) > len(start_connection.loads.get(net, []))]
    say(f"check: {len(crowded)} nets loaded beyond the fanout limit")
    if options.buffer_crowded:
        for note in crowded:
            say(f"  {note}, left to a buffer of the next step")
    else:
        problems += crowded
    return patched, problems


def walk_chains(netlist, library, connection, chains, scan_ports, problems):
    walked = {}
    for chain in chains:
        index = chain[0]
        net = netlist.port_nets.get(f"{scan_ports[0]}[{index}]")
        end = f"{scan_ports[1]}[{index}]"
        members = []
        seen = set()
        while True:
            scan_loads = set()
            reaches_end = False
            pending = [(net, False)]
            visited = set()

            # Follow buffers and inverter pairs, which timing repair may share with functional paths
            while pending:
                current, inverted = pending.pop()
                if (current, inverted) in visited:
                    continue
                visited.add((current, inverted))
                for instance, pin in connection.loads.get(current, []):
                    if instance is PORT:
                        reaches_end |= pin == end and not inverted
                        continue
                    cell = netlist.cells[instance]
                    cell_type = library.cells[cell.master]
                    if cell_type.kind == "register" and pin == cell_type.scan_in and not inverted:
                        scan_loads.add(instance)
                    elif cell_type.is_buffer or cell_type.is_inverter:
                        pending.append((cell.pins[cell_type.outputs[0]], inverted ^ cell_type.is_inverter))
            scan_loads = sorted(scan_loads)
            if len(scan_loads) + reaches_end != 1:
                problems.append(f"chain {index} forks or stops after {members[-1] if members else 'its input'}")
                break
            if reaches_end:
                break
            name = scan_loads[0]
            if name in seen:
                problems.append(f"chain {index} loops at {name}")
                break
            seen.add(name)
            members.append(name)
            cell = netlist.cells[name]
            cell_type = library.cells[cell.master]
            net = cell.pins[next(p for p, inverted in cell_type.state_outputs.items() if not inverted)]
        walked[index] = members
    return walked


# Patched netlist writing

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", name):
        return name
    return "\\" + plain_name(name) + " "


def write_netlist(path, netlist, library):
    declared = set()
    lines = [f"module {netlist.top} ({', '.join(verilog_name(d[0]) for d in netlist.declarations)});"]
    for name, kind, high, low in netlist.declarations:
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f" {kind}{width} {verilog_name(name)};")
        declared.add(name)
    for name, (high, low) in sorted(netlist.vectors.items()):
        if name not in declared:
            lines.append(f" wire [{high}:{low}] {verilog_name(name)};")
            declared.add(name)
    used = set()
    for cell in netlist.cells.values():
        used.update(cell.pins.values())
    used.update(netlist.port_nets.values())
    for net in sorted(used):
        name = netlist.net_names[net]
        base = name.split("[")[0] if re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", name) else name
        if name in CONSTANT_NETS or base in declared or name in netlist.port_nets:
            continue
        lines.append(f" wire {verilog_name(name)};")

    def reference(net):
        return netlist.net_names[net] if netlist.net_names[net] in CONSTANT_NETS else verilog_name(netlist.net_names[net])

    for bit, kind in netlist.ports:
        net = netlist.port_nets[bit]
        if netlist.net_names[net] != bit:
            if kind == "output":
                lines.append(f" assign {verilog_name(bit)} = {reference(net)};")
            else:
                lines.append(f" assign {reference(net)} = {verilog_name(bit)};")
    for cell in netlist.cells.values():
        cell_type = library.cells[cell.master]
        connections = []
        done = set()
        for pin in cell_type.order:
            bus = next((b for b, members in cell_type.buses.items() if pin in members), None)
            if bus:
                if bus in done:
                    continue
                done.add(bus)
                members = cell_type.buses[bus]
                if any(m in cell.pins for m in members):
                    if not all(m in cell.pins for m in members):
                        fail(f"bus {bus} of {cell.name} is connected in part")
                    connections.append(f".{bus}({{{', '.join(reference(cell.pins[m]) for m in members)}}})")
            elif pin in cell.pins:
                connections.append(f".{pin}({reference(cell.pins[pin])})")
        lines.append(f" {cell.master} {verilog_name(cell.name)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Command line

def summary(derivation, records, elapsed):
    counts = defaultdict(int)
    for record in records:
        counts[record[0]] += 1
    say(f"endpoints changed: {len(derivation.changed)}")
    for key in derivation.changed:
        say(f"  {endpoint_label(key)}: {derivation.choice(key)}")
    shared = sum(1 for gate in derivation.patch_gates if len(gate["serves"]) > 1)
    say(f"patches: {len(derivation.patches)} endpoints, {len(derivation.patch_gates)} cells of which {shared} shared")
    say(f"cone copies: {len(derivation.changed) - len(derivation.patches)} endpoints, "
        f"{len(derivation.owners)} cells copied from the new netlist, the patches' ties included")
    if derivation.dropped_registers:
        say(f"registers dropped: {', '.join(derivation.dropped_registers)}")
    masters = ", ".join(f"{m} {n}" for m, n in sorted(derivation.added_masters.items())) or "none"
    say(f"cells added: {counts['cell']} ({masters})")
    say(f"cut points: {len(set(derivation.choices.values()))} start nets read by {len(derivation.choices)} pins, "
        f"{derivation.rejected} candidates rejected on the deep patterns")
    say(f"new nets: {counts['net']}, rewires: {counts['rewire']}, removals: {counts['remove']}, kept: {counts['keep']}")
    for name, (root, leaf) in sorted(derivation.clock_choices.items()):
        say(f"  clock of {plain_name(name)}: leaf {leaf} of {root}")
    say(f"scan insertions: {len(derivation.scan_insertions)}")
    for name, index, after in derivation.scan_insertions:
        say(f"  {plain_name(name)} into chain {index} after {plain_name(after)}")
    if derivation.over_fanout:
        say(f"nets taken beyond the fanout limit: {', '.join(sorted(set(derivation.over_fanout)))}")
    say(f"simulation patterns: {derivation.options.patterns}, run time {elapsed:.1f} s")


def match_register_names(start, new, library):
    # Synthesis names a register after its signal and its inferred kind ($_DFF_ or $_DFFE_), so a register
    # that gains or loses a hold keeps its signal name but not its cell name. Give such a new register the
    # start register's name, so that the change patches its data pin instead of replacing the cell.
    def base(name):
        return name.split("$_", 1)[0] if "$_" in name else None

    def registers(netlist):
        found = defaultdict(list)
        for name, cell in netlist.cells.items():
            cell_type = library.cells.get(cell.master)
            if cell_type is not None and cell_type.kind == "register" and base(name):
                found[base(name)].append(name)
        return found

    start_registers = registers(start)
    renamed = 0
    for stem, names in sorted(registers(new).items()):
        old = start_registers.get(stem, [])
        if len(names) != 1 or len(old) != 1 or names[0] == old[0] or old[0] in new.cells:
            continue
        cell = new.cells.pop(names[0])
        cell.name = old[0]
        new.cells[old[0]] = cell
        renamed += 1
        say(f"  new register {names[0]} takes the start name {old[0]}")
    say(f"{renamed} new registers renamed to their start names")


def main():
    parser = argparse.ArgumentParser(description="Derive a functional ECO list from a routed netlist and a "
                                                 "resynthesized one")
    parser.add_argument("--start", required=True, help="routed netlist of the frozen release")
    parser.add_argument("--def", dest="layout", help="routed DEF of the same layout")
    parser.add_argument("--chains", required=True, help="scan chain list of the same layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", required=True, action="append", help="Liberty file, given once for each")
    parser.add_argument("--cell-models", action="append", default=[],
                        help="Verilog models that give port order for positional connections")
    parser.add_argument("--out", help="ECO list to write")
    parser.add_argument("--check", metavar="LIST", help="only check an existing ECO list")
    parser.add_argument("--patched-out", help="write the start netlist with the ECO applied")
    parser.add_argument("--near", action="append", default=[], help="NEW_GLOB=ANCHOR_GLOB")
    parser.add_argument("--scan-twins", default="", help="MASTER=SCAN_MASTER,...")
    parser.add_argument("--off-chain", action="store_true",
                        help="new registers keep their synthesized master and stay off the scan chains")
    parser.add_argument("--ignore", action="append", default=[],
                        help="glob of start cells that the change leaves alone, such as spare cells")
    parser.add_argument("--buffer-crowded", action="store_true",
                        help="nets loaded beyond the fanout limit are noted for the next step to buffer, not failed")
    parser.add_argument("--patch-cells", default="", help="MASTER,... that patch gates may use (default: any)")
    parser.add_argument("--first-stage", action="append", default=[], help="glob of synchronizer first stages")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--constant", default="scan_en=0,test_mode=0", help="PORT=LEVEL,... held in functional mode")
    parser.add_argument("--scan-ports", default="scan_in,scan_out", help="scan input and output buses")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--deep-patterns", type=int, default=65536,
                        help="patterns for checking cut points and touched endpoints cone by cone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-self-check", action="store_true")
    parser.add_argument("--match-register-kinds", action="store_true",
                        help="give a new register whose inferred kind changed its start register's name")
    parser.add_argument("--keep-unloaded", action="store_true",
                        help="leave start cells that lose their loads in place, unconnected at the output")
    options = parser.parse_args()
    if not options.first_stage:
        options.first_stage = ["*stage1_q*"]
    if options.patterns < 4096:
        parser.error("--patterns must be at least 4096")
    if bool(options.out) == bool(options.check):
        parser.error("give exactly one of --out and --check")
    if options.out and not options.layout:
        parser.error("--out needs --def")
    began = time.time()
    for path in [options.start, options.new, options.chains, options.layout, options.check, *options.lib]:
        if path and not Path(path).is_file():
            fail(f"{path} does not exist")

    # Read the inputs
    say(f"reading {len(options.lib)} Liberty files")
    library = Library(options.lib)

    # Take port order for positional connections from the kit's Verilog models
    library.model_paths = list(options.cell_models)
    for lib in options.lib:
        library.model_paths += sorted(str(p) for p in (Path(lib).parent.parent / "verilog").glob("*.v"))
    say(f"reading {options.start}")
    start = read_netlist(options.start, library)
    for glob in options.ignore:
        pattern = glob_pattern(glob)
        ignored = [name for name in start.cells if pattern.match(plain_name(name))]
        for name in ignored:
            del start.cells[name]
        say(f"{len(ignored)} start cells left alone as {glob}")
    say(f"reading {options.new}")
    new = read_netlist(options.new, library)
    if options.match_register_kinds:
        match_register_names(start, new, library)
    chains = read_chains(options.chains)
    scan_ports = options.scan_ports.split(",")
    if len(scan_ports) != 2:
        parser.error("--scan-ports takes INPUT_BUS,OUTPUT_BUS")
    scan_outputs = {f"{scan_ports[1]}[{chain[0]}]" for chain in chains}
    say(f"start {len(start.cells)} instances, new {len(new.cells)} instances, {len(chains)} scan chains")

    # Hold the chain list to the start netlist
    problems = []
    walked = walk_chains(start, library, Connectivity(start, library), chains, scan_ports, problems)
    for chain in chains:
        if walked.get(chain[0]) != chain[2]:
            problems.append(f"chain {chain[0]} in the netlist differs from the chain list")
    if problems:
        fail("; ".join(problems))

    derivation = Derivation(options, library, scan_ports, scan_outputs)
    if options.check:
        records = read_eco_list(options.check)
        say(f"checking {options.check}, {len(records)} lines")
    else:
        positions, pin_positions = read_positions(options.layout)
        say(f"{len(positions)} placed instances in {options.layout}")
        records = derivation.derive(start, new, positions, pin_positions, [[c[0], c[1], list(c[2])] for c in chains])
        header = [f"ECO list from {options.start} to {options.new}",
                  f"{len(derivation.changed)} endpoints changed, {len(records)} lines"]

        # Write the list under a temporary name until it passes its check
        unchecked = options.out if options.no_self_check else options.out + ".unchecked"
        write_eco_list(unchecked, records, header)
        say(f"wrote {unchecked}, {len(records)} lines")
        summary(derivation, records, time.time() - began)
        records = read_eco_list(unchecked)

    # Apply the list to the start netlist and compare it with the new one
    if options.no_self_check:
        patched, problems = apply_eco(start, library, records)[0], []
        say("self-check skipped")
    else:
        patched, problems = check_eco(options, library, start, new, records, derivation, chains)
    if options.patched_out:
        write_netlist(options.patched_out, patched, library)
        say(f"wrote {options.patched_out}")
    if problems:
        for problem in problems[:20]:
            say(f"  {problem}")
        fail(f"self-check found {len(problems)} problems, first: {problems[0]}")
    if not options.no_self_check:
        if options.out:
            Path(options.out + ".unchecked").replace(options.out)
            say(f"renamed the list to {options.out}")
        say(f"self-check PASS in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
