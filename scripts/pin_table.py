#!/usr/bin/env python3
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def fail(message):
    sys.exit(f"pin_table: {message}")


# Only the sections ahead of the nets are read, because the wiring makes up most of a routed DEF.
def read_def(path):
    text = []
    with open(path) as source:
        for line in source:
            if re.match(r"(SPECIALNETS|NETS)\b", line):
                break
            text.append(line)
    return "".join(text)


def bus_range(bits):
    if bits == [None]:
        return ""
    bits = sorted(bits)
    runs = []
    first = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append(f"{previous}:{first}" if previous != first else f"{first}")
        if bit is not None:
            first = previous = bit
    return "[" + ",".join(reversed(runs)) + "]"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_table.py DEF")
    text = read_def(sys.argv[1])

    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die_match = re.search(r"^DIEAREA\s+" + POINT + r"\s*" + POINT + r"\s*;", text, re.M)
    if not units_match or not die_match:
        fail("no UNITS or rectangular DIEAREA")
    units = int(units_match.group(1))
    die = [int(value) / units for value in die_match.groups()]
    die_left, die_bottom, die_right, die_top = die

    # notch: the hard placement blockage in the die's northwest corner
    notch = None
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    for entry in re.findall(r"-\s+PLACEMENT\b([^;]*);", blockages.group(0) if blockages else ""):
        if re.search(r"\+\s*(SOFT|PARTIAL)", entry):
            continue
        for rectangle in re.findall(r"RECT\s*" + POINT + r"\s*" + POINT, entry):
            left, bottom, right, top = (int(value) / units for value in rectangle)
            if left == die_left and top == die_top:
                notch = (right, bottom)
    if notch is None:
        fail("no placement blockage in the northwest corner of the die")
    notch_x, notch_y = notch

    # edges of the L, each with the coordinate that runs along it
    edges = [
        ("south edge", lambda x, y: abs(y - die_bottom), lambda x, y: x),
        ("east edge", lambda x, y: abs(x - die_right), lambda x, y: y),
        ("north edge", lambda x, y: abs(y - die_top) if x >= notch_x else None, lambda x, y: x),
        ("notch east face", lambda x, y: abs(x - notch_x) if y >= notch_y else None, lambda x, y: y),
        ("notch south face", lambda x, y: abs(y - notch_y) if x <= notch_x else None, lambda x, y: x),
        ("west edge", lambda x, y: abs(x - die_left) if y <= notch_y else None, lambda x, y: y),
    ]

    # pins
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail("no PINS section")
    pins = []
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"\+\s*LAYER\s+(\w+)\s*" + POINT + r"\s*" + POINT, entry)
        placed = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*" + POINT + r"\s*(\w+)", entry)
        if not layers or not placed:
            fail(f"pin {name} has no placed shape")
        origin_x, origin_y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orientation not in ORIENTATIONS:
            fail(f"pin {name} has orientation {orientation}")
        centres = []
        for _, left, bottom, right, top in layers:
            offset = ORIENTATIONS[orientation]((int(left) + int(right)) / 2, (int(bottom) + int(top)) / 2)
            centres.append(((origin_x + offset[0]) / units, (origin_y + offset[1]) / units))
        supply = re.search(r"\+\s*USE\s+(POWER|GROUND)", entry)
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "layer": layers[0][0],
            "centres": centres,
            "x": centres[0][0],
            "y": centres[0][1],
            "supply": bool(supply),
        })

    for pin in pins:
        distances = [(reach(pin["x"], pin["y"]), index) for index, (_, reach, _) in enumerate(edges)]
        distance, index = min((d, i) for d, i in distances if d is not None)
        pin["edge"] = index
        pin["along"] = edges[index][2](pin["x"], pin["y"])

    # ports by edge
    groups = {}
    for pin in pins:
        if pin["supply"]:
            continue
        match = re.fullmatch(r"(.*?)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (pin["edge"], base, pin["layer"], pin["direction"])
        groups.setdefault(key, []).append((bit, pin["along"]))
    rows = []
    for (edge, base, layer, direction), members in groups.items():
        alongs = [along for _, along in members]
        rows.append((edge, min(alongs), [
            f"``{base}{bus_range([bit for bit, _ in members])}``",
            direction,
            edges[edge][0],
            layer,
            f"{min(alongs):.3f}",
            f"{max(alongs):.3f}",
        ]))
    rows.sort(key=lambda row: (row[0], row[1]))
    supply_rows = [
        [f"``{pin['name']}``", pin["direction"], f"{len(pin['centres'])} straps, at x", pin["layer"],
         f"{min(x for x, _ in pin['centres']):.3f}", f"{max(x for x, _ in pin['centres']):.3f}"]
        for pin in pins if pin["supply"]
    ]
    print(table(["Port", "Dir.", "Edge", "Layer", "From (um)", "To (um)"], [row[2] for row in rows] + supply_rows))
    print()

    # abutment pairs: an input on the south edge and the output of the same name on the north edge
    by_name = {pin["name"]: pin for pin in pins}
    pairs = []
    for pin in pins:
        if pin["supply"] or edges[pin["edge"]][0] != "south edge" or pin["direction"] != "input":
            continue
        partner_name = pin["name"].replace("_in", "_out", 1)
        partner = by_name.get(partner_name)
        if partner is None or edges[partner["edge"]][0] != "north edge":
            fail(f"{pin['name']} has no partner {partner_name} on the north edge")
        pairs.append((pin, partner))
    pairs.sort(key=lambda pair: pair[0]["x"])
    print(table(
        ["South input", "North output", "Layer", "x south (um)", "x north (um)"],
        [[f"``{south['name']}``", f"``{north['name']}``", south["layer"], f"{south['x']:.3f}", f"{north['x']:.3f}"]
         for south, north in pairs],
    ))


if __name__ == "__main__":
    main()
