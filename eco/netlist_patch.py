"""Derives a functional ECO from two gate netlists of the same block.

The start netlist is the routed one, the target is the changed RTL's synthesis. Both are simulated on the same
random register states, inputs and macro outputs (scan enable held at 0). A register, clock gate, macro input
or output port whose next value differs, or that only the target has, is changed. The target's fan-in cone of
each changed point is copied into the start netlist, stopping at every net whose simulated value equals a net
that the start netlist already has. Writes the edits as Tcl commands for eco/rebind.tcl and a summary.

usage: netlist_patch.py START.v TARGET.v EDITS.tcl SUMMARY.txt LIBERTY...
"""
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
PREFIX = "rebind_"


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


def main():
    start_path, target_path, edits_path, summary_path = sys.argv[1:5]
    cells = parse_liberty(sys.argv[5:])
    seeds = random.Random(1)
    drawn = {}

    def stimulus(kind, name):
        key = (kind, name)
        if key not in drawn:
            sparse = seeds.getrandbits(SEGMENT) & seeds.getrandbits(SEGMENT)
            even = seeds.getrandbits(SEGMENT)
            dense = seeds.getrandbits(SEGMENT) | seeds.getrandbits(SEGMENT)
            drawn[key] = sparse | (even << SEGMENT) | (dense << (2 * SEGMENT))
        return drawn[key]

    start = Model(Netlist(start_path), cells, stimulus)
    target = Model(Netlist(target_path), cells, stimulus)

    # changed points
    changed = []
    for point, net in sorted(target.points.items()):
        if point.startswith("port scan_out"):
            continue
        if point not in start.points:
            changed.append((point, net, "new"))
        elif target.value(net) != start.value(start.points[point]):
            changed.append((point, net, "changed"))

    # Start nets by value, for reuse. Of several with one value (a net and its buffered copies), the one with
    # the fewest loads takes the new ones, so that no start path gains much load; nets behind hold delay cells
    # and those that only feed scan inputs or delay cells are left out.
    loads = {}
    functional = set()
    for name, (master, pins) in start.netlist.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is None or cell["pins"].get(bus_pin(pin), ("input",))[0] != "output":
                loads[net] = loads.get(net, 0) + 1
                if pin != "SI" and not master.startswith("HB"):
                    functional.add(net)
    by_value = {}
    for net in list(start.sources) + list(start.driver):
        if net not in functional:
            continue
        if net in start.driver and start.netlist.instances[start.driver[net][0]][0].startswith("HB"):
            continue
        value = start.value(net)
        ones = bin(value).count("1")
        if not ENTROPY <= ones <= WIDTH - ENTROPY:
            continue
        rank = (loads.get(net, 0), net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)
    by_value = {value: net for value, (rank, net) in by_value.items()}

    new_registers = [point.split(" ", 1)[1] for point, net, kind in changed
                     if kind == "new" and point.startswith("register ")]
    mapped = {}
    copied = {}
    order = []

    def map_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            source = target.sources.get(current)
            if source is not None:
                if source[0] == "register" and source[1] in new_registers:
                    mapped[current] = PREFIX + "net_" + sanitize(current)
                elif source[0] == "port":
                    mapped[current] = source[1]
                else:
                    twin = start_source(start, source)
                    if twin is None:
                        raise ValueError("no start net for %s" % (source,))
                    mapped[current] = twin
                stack.pop()
                continue
            value = target.value(current)
            if value in by_value:
                mapped[current] = by_value[value]
                stack.pop()
                continue
            if current not in target.driver:
                raise ValueError("undriven target net " + current)
            name, pin = target.driver[current]
            master, pins = target.netlist.instances[name]
            pending = [net_in for pin_in, net_in in pins.items()
                       if target.cells[master]["pins"].get(pin_in, ("input",))[0] == "input" and net_in not in mapped]
            if pending:
                stack.extend(pending)
                continue
            if name not in copied:
                connections = {}
                for pin_any, net_any in pins.items():
                    direction = target.cells[master]["pins"].get(pin_any, ("input",))[0]
                    if direction == "output":
                        connections[pin_any] = PREFIX + "net_" + sanitize(net_any)
                    else:
                        connections[pin_any] = mapped[net_any]
                copied[name] = (master, connections)
                order.append(name)
                for pin_any, net_any in pins.items():
                    if target.cells[master]["pins"].get(pin_any, ("input",))[0] == "output":
                        mapped.setdefault(net_any, PREFIX + "net_" + sanitize(net_any))
            stack.pop()

    for point, net, kind in changed:
        map_net(net)

    # edits
    with open(edits_path, "w") as edits:
        edits.write("# written by eco/netlist_patch.py from %s and %s\n" % (start_path, target_path))
        for name in order:
            master, connections = copied[name]
            pairs = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(connections.items()))
            edits.write("rebind_cell %s {%s%s} {%s}\n" % (master, PREFIX, sanitize(name), pairs))
        for point, net, kind in changed:
            what, name = point.split(" ", 1)
            if what == "register" and kind == "new":
                master, pins = target.netlist.instances[name]
                outputs = {pin: PREFIX + "net_" + sanitize(out) for pin, out in pins.items()
                           if target.cells[master]["pins"].get(pin, ("input",))[0] == "output"}
                pairs = " ".join("%s {%s}" % (pin, value) for pin, value in sorted(outputs.items()))
                edits.write("rebind_register %s {%s} {%s} {%s} {%s}\n"
                            % (master, name, mapped[net], pairs, peer_of(name, start, target)))
            elif what == "register":
                master, pins = start.netlist.instances[name]
                pin = "ENA" if "ENA" in pins else "D"
                edits.write("rebind_rewire {%s} %s {%s}\n" % (name, pin, mapped[net]))
            elif what == "macro":
                instance, pin = name.split("/")
                edits.write("rebind_rewire {%s} %s {%s}\n" % (instance, pin, mapped[net]))
            else:
                raise ValueError("output port %s changed; the edit script does not drive ports" % name)

    with open(summary_path, "w") as summary:
        summary.write("simulated patterns %d\n" % WIDTH)
        summary.write("changed points %d\n" % len([c for c in changed if c[2] == "changed"]))
        summary.write("new points %d\n" % len([c for c in changed if c[2] == "new"]))
        summary.write("copied cells %d\n" % len(order))
        counts = {}
        for name in order:
            counts[copied[name][0]] = counts.get(copied[name][0], 0) + 1
        for master, count in sorted(counts.items(), key=lambda item: -item[1]):
            summary.write("  %s %d\n" % (master, count))
        for point, net, kind in changed:
            summary.write("%s %s\n" % (kind, point))


def sanitize(name):
    return re.sub(r"[^\w.$]", "_", name)


def start_source(start, source):
    kind = source[0]
    if kind == "register":
        name, pin = source[1], source[2]
        if name in start.netlist.instances:
            master, pins = start.netlist.instances[name]
            return pins.get(pin)
        return None
    if kind == "macro":
        instance, pin = source[1].split("/")
        if instance in start.netlist.instances:
            return start.netlist.instances[instance][1].get(pin)
    return None


def peer_of(name, start, target):
    """An existing register of the same unit and clock, gated or not, whose clock leaf the new one takes: one on
    the leaf that clocks most of the line's registers where there is a line, else the register whose name shares
    the longest start."""
    unit = name.split(".")[0]
    gated = clock_gated(target, name)
    candidates = sorted(other for other, (master, pins) in start.netlist.instances.items()
                        if other.startswith(unit + ".") and "CLK" in pins and "SE" in pins
                        and clock_gated(start, other) == gated)
    # A line's registers: the leaf that clocks most of them is the line's own.
    index = first_index(name)
    mates = [other for other in candidates if ".line_" in other and index is not None and first_index(other) == index]
    if mates:
        leaves = {}
        for other in mates:
            leaves.setdefault(start.netlist.instances[other][1]["CLK"], []).append(other)
        home = max(leaves.values(), key=lambda group: (len(group), sorted(group)[0]))
        return sorted(home)[0]
    if candidates:
        return max(candidates, key=lambda other: (common_length(name, other), other))
    raise ValueError("no peer register for " + name)


def clock_gated(model, name):
    net = model.netlist.instances[name][1]["CLK"]
    while True:
        source = model.sources.get(net)
        if source is not None:
            return source[0] == "register" and model.netlist.instances[source[1]][0].startswith("ICG")
        driver = model.driver.get(net)
        if driver is None:
            return False
        master, pins = model.netlist.instances[driver[0]]
        if not master.startswith(("BUF", "INV", "CKINV")):
            return False
        net = pins["A"]


def first_index(name):
    index = re.search(r"\\?\[(\d+)\\?\]", name)
    return index.group(1) if index else None


def common_length(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return length


if __name__ == "__main__":
    main()
