"""Maps a functional change onto the spare cells of a routed netlist.

usage: spare_patch.py START.v START.def TARGET.v RECIPE EDITS.tcl RECORD.txt LIBERTY...

START is the routed netlist with its DEF, TARGET the changed RTL's synthesis. The recipe names values by register
outputs, new gates on spare kinds, and rewires of every start cell that drives a value. Every net is found by
its simulated value, so buffered and cloned copies made by repair are found too. The script stops unless the
patched start netlist gives the target's next state at every register, clock gate, macro input and output port
on two independent sets of random patterns.
"""
import os
import random
import re
import sys

import netlist_values as nv

SPARE_KINDS = {
    "INV": "INVx1_ASAP7_75t_R",
    "BUF": "BUFx3_ASAP7_75t_R",
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "AOI221": "AOI221x1_ASAP7_75t_R",
    "OAI22": "OAI22x1_ASAP7_75t_R",
    "XOR2": "XOR2x1_ASAP7_75t_R",
    "AO22": "AO22x1_ASAP7_75t_R",
}


class Value:
    """A simulated value that Python's operators combine bit by bit."""

    def __init__(self, bits):
        self.bits = bits

    def __and__(self, other):
        return Value(self.bits & other.bits)

    def __or__(self, other):
        return Value(self.bits | other.bits)

    def __xor__(self, other):
        return Value(self.bits ^ other.bits)

    def __invert__(self):
        return Value(nv.MASK ^ self.bits)


def stimulus_source(seed):
    seeds = random.Random(seed)
    drawn = {}

    def stimulus(kind, name):
        key = (kind, name)
        if key not in drawn:
            sparse = seeds.getrandbits(nv.SEGMENT) & seeds.getrandbits(nv.SEGMENT)
            even = seeds.getrandbits(nv.SEGMENT)
            dense = seeds.getrandbits(nv.SEGMENT) | seeds.getrandbits(nv.SEGMENT)
            drawn[key] = sparse | (even << nv.SEGMENT) | (dense << (2 * nv.SEGMENT))
        return drawn[key]

    return stimulus


def register_name(netlist, name):
    """The instance of a register named as in the RTL, such as u_ring_node.words[12]."""
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    found = [inst for inst in netlist.instances if inst == escaped or inst.startswith(escaped + "$")]
    if len(found) != 1:
        raise ValueError("register %s matches %d instances" % (name, len(found)))
    return found[0]


def read_recipe(path):
    values, gates, rewires = [], [], []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        word = line.split()[0]
        if word == "value":
            name, expression = line[len("value"):].split("=", 1)
            values.append((name.strip(), expression.strip()))
        elif word == "gate":
            fields = line.split()
            pins = dict(field.split("=", 1) for field in fields[3:])
            gates.append((fields[1], fields[2], pins))
        elif word == "rewire":
            driven, rest = line[len("rewire"):].split(":", 1)
            old, new = rest.split("->", 1)
            rewires.append((driven.strip(), old.strip(), new.strip()))
        else:
            raise ValueError("%s:%d: unknown line" % (path, number))
    return values, gates, rewires


def evaluate_values(model, values):
    """Recipe values for one model, keyed by name."""
    table = {}

    def register_value(name):
        instance = register_name(model.netlist, name)
        return Value(model.stimulus("register", instance))

    for name, expression in values:
        text = re.sub(r"\b(u_[\w.\[\]]+)", lambda match: "R(%r)" % match.group(1), expression)
        table[name] = eval(text, {"R": register_value}, dict(table))
    return table


def evaluate(expression, table, gate_values):
    text = re.sub(r"\b(u_[\w.\[\]]+)", lambda match: "R(%r)" % match.group(1), expression)
    scope = dict(table)
    scope.update(gate_values)
    return eval(text, {"R": None}, scope).bits


def read_def_places(path):
    """Lower left corners in um of every component, and the DEF's unit."""
    places = {}
    unit = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                name, master = fields[1], fields[2]
                if "(" in fields:
                    at = fields.index("(")
                    places[name] = (master, int(fields[at + 1]) / unit, int(fields[at + 2]) / unit)
    return places


def main():
    start_path, def_path, target_path, recipe_path, edits_path, record_path = sys.argv[1:7]
    cells = nv.parse_liberty(sys.argv[7:])
    values, gates, rewires = read_recipe(recipe_path)
    places = read_def_places(def_path)

    start_netlist = nv.Netlist(start_path)
    target_netlist = nv.Netlist(target_path)
    stimulus = stimulus_source(1)
    start = nv.Model(start_netlist, cells, stimulus)
    start.stimulus = stimulus
    table = evaluate_values(start, values)

    # start nets by value
    loads = {}
    for name, (master, pins) in start_netlist.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is None or cell["pins"].get(nv.bus_pin(pin), ("input",))[0] != "output":
                loads.setdefault(net, []).append((name, pin))
    # Port nets are left out: a port drives or is driven by its own buffer alone.
    port_nets = set(start_netlist.inputs) | set(start_netlist.outputs)
    by_value = {}
    for net in list(start.sources) + list(start.driver):
        if net in port_nets:
            continue
        if net in start.driver and start_netlist.instances[start.driver[net][0]][0].startswith(("HB", "TIE")):
            continue
        by_value.setdefault(start.value(net), []).append(net)

    def place_of(instance):
        entry = places.get(instance)
        if entry is None:
            raise ValueError("no place for " + instance)
        return entry[1], entry[2]

    def driver_place(net):
        if net in start.driver:
            return place_of(start.driver[net][0])
        source = start.sources.get(net)
        if source is not None and source[0] == "register":
            return place_of(source[1])
        return None

    # rewires, each resolved on the start netlist as it was
    moves = []
    for driven, old, new in rewires:
        driven_value = evaluate(driven, table, {})
        old_value = evaluate(old, table, {})
        found = 0
        for net in by_value.get(driven_value, []):
            if net not in start.driver:
                continue
            instance, output = start.driver[net]
            master, pins = start_netlist.instances[instance]
            for pin, pin_net in sorted(pins.items()):
                if pin == output or cells[master]["pins"].get(pin, ("input",))[0] != "input":
                    continue
                if start.value(pin_net) == old_value:
                    moves.append((instance, pin, pin_net, new))
                    found += 1
        if not found:
            raise ValueError("rewire '%s : %s' matches no start cell" % (driven, old))

    # spare cells that are free: inputs on tie nets, output open
    spares = {}
    for name, (master, pins) in start_netlist.instances.items():
        if master not in SPARE_KINDS.values():
            continue
        free = True
        for pin, net in pins.items():
            direction = cells[master]["pins"].get(pin, ("input",))[0]
            if direction == "output":
                free = free and not loads.get(net)
            else:
                driver = start.driver.get(net)
                free = free and driver is not None and start_netlist.instances[driver[0]][0].startswith("TIE")
        if free:
            spares.setdefault(master, []).append(name)

    # gates, loads first: each takes the nearest free spare of its kind to the cells that it joins
    gate_names = [gate[0] for gate in gates]
    gate_loads = {name: [] for name in gate_names}
    for instance, pin, old_net, new in moves:
        if new in gate_loads:
            gate_loads[new].append(place_of(instance))
    order = []
    pending = list(gates)
    while pending:
        for gate in pending:
            name = gate[0]
            later = [other for other in pending if other is not gate and name in other[2].values()]
            if not later:
                order.append(gate)
                pending.remove(gate)
                break
        else:
            raise ValueError("gates form a loop")
    # order now runs from the last loads back to the first gates
    chosen = {}
    gate_nets = {}
    gate_values = {}
    for name, kind, pins in order:
        master = SPARE_KINDS[kind]
        sites = list(gate_loads[name])
        if not sites:
            raise ValueError("gate %s drives nothing" % name)
        site = (sum(x for x, y in sites) / len(sites), sum(y for x, y in sites) / len(sites))
        free = [spare for spare in spares.get(master, []) if spare not in chosen.values()]
        if not free:
            raise ValueError("no free %s spare left" % master)
        spare = min(free, key=lambda other: (abs(place_of(other)[0] - site[0]) + abs(place_of(other)[1] - site[1]),
                                             other))
        chosen[name] = spare
        for pin, expression in pins.items():
            if expression in gate_loads:
                gate_loads[expression].append(place_of(spare))
    # inputs: the copy of each value whose driver is nearest the spare
    connections = {}
    for name, kind, pins in reversed(order):
        spare = chosen[name]
        master = SPARE_KINDS[kind]
        here = place_of(spare)
        inputs = {}
        for pin, expression in pins.items():
            if expression in chosen:
                inputs[pin] = expression
                continue
            value = evaluate(expression, table, {})
            candidates = [net for net in by_value.get(value, []) if driver_place(net) is not None]
            if not candidates:
                raise ValueError("gate %s pin %s: no start net carries %s" % (name, pin, expression))
            inputs[pin] = min(candidates, key=lambda net: (
                abs(driver_place(net)[0] - here[0]) + abs(driver_place(net)[1] - here[1]), net))
        output = [pin for pin in cells[master]["pins"] if cells[master]["pins"][pin][0] == "output"][0]
        connections[name] = (spare, master, inputs, output, name)

    # rewires to nets: a gate's output, or the copy of a value nearest the cell
    resolved = []
    for instance, pin, old_net, new in moves:
        if new in chosen:
            resolved.append((instance, pin, old_net, new))
            continue
        value = evaluate(new, table, {})
        candidates = [net for net in by_value.get(value, []) if driver_place(net) is not None]
        if not candidates:
            raise ValueError("rewire to %s: no start net carries it" % new)
        here = place_of(instance)
        net = min(candidates, key=lambda net: (
            abs(driver_place(net)[0] - here[0]) + abs(driver_place(net)[1] - here[1]), net))
        resolved.append((instance, pin, old_net, net))

    # the patched start netlist against the target, on two sets of patterns
    patched_instances = {name: (master, dict(pins)) for name, (master, pins) in start_netlist.instances.items()}
    tie_nets = []
    for name, (spare, master, inputs, output, net) in connections.items():
        pins = patched_instances[spare][1]
        for pin, input_net in inputs.items():
            tie_nets.append((pins[pin], spare, pin))
            pins[pin] = input_net
        pins[output] = net
    for instance, pin, old_net, net in resolved:
        patched_instances[instance][1][pin] = net
    start_netlist.instances = patched_instances
    mismatches = []
    for seed in (1, 2):
        stimulus = stimulus_source(seed)
        patched = nv.Model(start_netlist, cells, stimulus)
        target = nv.Model(target_netlist, cells, stimulus)
        for point, net in sorted(target.points.items()):
            if point.startswith("port scan_out"):
                continue
            if point not in patched.points:
                mismatches.append("seed %d: %s only in the new synthesis" % (seed, point))
            elif target.value(net) != patched.value(patched.points[point]):
                mismatches.append("seed %d: %s differs" % (seed, point))
    # the points that the change moved, for the record
    changed = set()
    for seed in (1, 2):
        stimulus = stimulus_source(seed)
        before = nv.Model(nv.Netlist(start_path), cells, stimulus)
        target = nv.Model(target_netlist, cells, stimulus)
        changed |= {point for point, net in target.points.items()
                    if point in before.points and not point.startswith("port scan_out")
                    and target.value(net) != before.value(before.points[point])}
    changed = sorted(changed)

    # gates left without a load
    patched_loads = {}
    for name, (master, pins) in start_netlist.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is None or cell["pins"].get(nv.bus_pin(pin), ("input",))[0] != "output":
                patched_loads[net] = patched_loads.get(net, 0) + 1
    unloaded = sorted({start.driver[old_net][0] for instance, pin, old_net, net in resolved
                       if old_net in start.driver and not patched_loads.get(old_net) and old_net not in port_nets})

    with open(record_path, "w") as record:
        record.write("# written by eco/spare_patch.py from %s, %s and %s\n" % (start_path, target_path, recipe_path))
        record.write("points whose next state the new synthesis changes, on two sets of patterns: %d\n" % len(changed))
        for point in changed:
            record.write("  %s\n" % point)
        record.write("spares used: %d\n" % len(connections))
        for name, kind, pins in order:
            spare, master, inputs, output, net = connections[name]
            x, y = place_of(spare)
            joined = [place_of(instance) for instance, pin, old_net, new_net in resolved if new_net == net]
            joined += [place_of(connections[other][0]) for other, (s, m, i, o, n) in connections.items()
                       if net in i.values()]
            joined += [driver_place(input_net) for input_net in inputs.values() if driver_place(input_net)]
            distance = max(abs(px - x) + abs(py - y) for px, py in joined)
            record.write("  %s %s at (%.2f, %.2f) for %s, farthest joined cell %.1f um: %s -> %s\n" % (
                spare, master, x, y, name, distance,
                " ".join("%s=%s" % item for item in sorted(inputs.items())), net))
        record.write("pins moved: %d\n" % len(resolved))
        for instance, pin, old_net, net in resolved:
            record.write("  %s/%s %s -> %s\n" % (instance, pin, old_net, net))
        record.write("tie nets that lose a pin: %d\n" % len(tie_nets))
        for net, spare, pin in tie_nets:
            record.write("  %s (%s/%s)\n" % (net, spare, pin))
        record.write("gates left without a load: %d\n" % len(unloaded))
        for instance in unloaded:
            record.write("  %s %s\n" % (instance, start_netlist.instances[instance][0]))
        record.write("points that differ from the new synthesis after the patch: %d\n" % len(mismatches))
        for line in mismatches:
            record.write("  %s\n" % line)

    with open(edits_path, "w") as edits:
        edits.write("# written by eco/spare_patch.py from %s, %s and %s\n" % (start_path, target_path, recipe_path))
        for name, kind, pins in order:
            spare, master, inputs, output, net = connections[name]
            edits.write("surface_net {%s}\n" % net)
        for name, kind, pins in order:
            spare, master, inputs, output, net = connections[name]
            edits.write("surface_connect {%s} %s {%s}\n" % (spare, output, net))
            for pin, input_net in sorted(inputs.items()):
                edits.write("surface_connect {%s} %s {%s}\n" % (spare, pin, input_net))
        for instance, pin, old_net, net in resolved:
            edits.write("surface_connect {%s} %s {%s}\n" % (instance, pin, net))

    with open(os.path.join(os.path.dirname(edits_path), "points.txt"), "w") as points:
        for point in changed:
            points.write(point.split(" ", 1)[1] + "\n")
    print(open(record_path).read())
    if mismatches:
        sys.exit("the patched netlist differs from the new synthesis at %d points" % len(mismatches))


if __name__ == "__main__":
    main()
