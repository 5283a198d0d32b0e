"""Liberty functions, gate netlists and their simulated values on random register states, inputs and macro
outputs (scan enable held at 0), for matching two netlists of one block by value."""
import gzip
import random
import re
import sys

# Each source gets 4,096 patterns at each of three densities of ones (1/4, 1/2, 3/4), so that wide ANDs and ORs,
# such as a line's allocation, are still seen both ways.
SEGMENT = 4096
WIDTH = 3 * SEGMENT
MASK = (1 << WIDTH) - 1
# a net must be seen both ways this often to stand in for another
ENTROPY = 8


# liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def block_at(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced liberty group")


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!'*&+|^]|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        term = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            term = ("or", term, right)
        return term

    def parse_xor():
        term = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            term = ("xor", term, right)
        return term

    def parse_and():
        term = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_not()
            term = ("and", term, right)
        return term

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        term = parse_atom()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def parse_atom():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise ValueError("bad function " + expression)
            return term
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError("bad function " + expression)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# netlist

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        instance = re.compile(r"^\s*([\w]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in instance.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    parts = [part.strip() for part in net[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins["%s[%d]" % (pin, index)] = clean(part)
                else:
                    pins[pin] = clean(net)
            self.instances[odb_name(name)] = (master, pins)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def odb_name(name):
    """An escaped identifier as the database holds it, with its brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def bus_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Model:
    """Simulated values of every net of one netlist."""

    def __init__(self, netlist, cells, stimulus):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.values = {}
        self.sources = {}
        self.points = {}
        for port in netlist.inputs:
            self.values[port] = 0 if port == "scan_en" else stimulus("port", port)
            self.sources[port] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                # a macro: outputs are free, inputs are compared
                for pin, net in pins.items():
                    if bus_pin(pin).endswith("_out"):
                        self.values[net] = stimulus("macro", name + "/" + pin)
                        self.sources[net] = ("macro", name + "/" + pin)
                    elif bus_pin(pin) not in ("clk", "wclk", "rclk"):
                        self.points["macro " + name + "/" + pin] = net
                continue
            if cell["sequential"]:
                state = stimulus("register", name)
                for pin, net in pins.items():
                    direction, function = cell["pins"].get(bus_pin(pin), ("input", None))
                    if direction == "output":
                        inverted = pin.startswith("QN") or (function or "").startswith(("!", "IQN"))
                        self.values[net] = (MASK ^ state) if inverted else state
                        self.sources[net] = ("register", name, pin)
                for pin in ("D", "ENA"):
                    if pin in pins:
                        self.points["register " + name] = pins[pin]
                continue
            for pin, net in pins.items():
                direction, function = cell["pins"].get(pin, ("input", None))
                if direction == "output":
                    self.driver[net] = (name, pin)
        for port in netlist.outputs:
            self.points["port " + port] = port
        self.trees = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                # undriven: reads 0
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            missing = [pins[input_pin] for input_pin in self.inputs_of(master, pin)
                       if pins.get(input_pin) is not None and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.values.get(pins.get(input_pin), 0) for input_pin in self.inputs_of(master, pin)}
            self.values[current] = evaluate(self.tree(master, pin), values)
            stack.pop()
        return self.values[net]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.cells[master]["pins"][pin][1]
            if function is None:
                raise ValueError("%s/%s has no function" % (master, pin))
            self.trees[key] = compile_function(function)
        return self.trees[key]

    def inputs_of(self, master, pin):
        pins = set()
        stack = [self.tree(master, pin)]
        while stack:
            node = stack.pop()
            if node[0] == "pin":
                pins.add(node[1])
            elif node[0] != "const":
                stack.extend(node[1:])
        return sorted(pins)


