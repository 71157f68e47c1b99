#!/usr/bin/env python3
import re
import sys

BEGIN = ".. Generated pin table begins"
END = ".. Generated pin table ends"
TWINS = [("cfg_in_", "cfg_out_"), ("res_in_", "res_out_")]


def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for statement in section.split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("-") or "+ SPECIAL" in statement:
            continue
        name = statement.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1).lower()
        if placed.group(3) != "N":
            sys.exit("pin %s is placed %s, and only N is read" % (name, placed.group(3)))
        left, bottom, right, top = (int(value) for value in layer.groups()[1:])
        x = (int(placed.group(1)) + (left + right) / 2) / units
        y = (int(placed.group(2)) + (bottom + top) / 2) / units
        pins[name] = {"layer": layer.group(1), "x": x, "y": y, "direction": direction}
    return die, pins


def edge_of(pin, die):
    distances = {
        "west": abs(pin["x"] - die[0]),
        "east": abs(pin["x"] - die[2]),
        "south": abs(pin["y"] - die[1]),
        "north": abs(pin["y"] - die[3]),
    }
    return min(distances, key=distances.get)


def offset_of(pin, edge, die):
    if edge in ("west", "east"):
        return pin["y"] - die[1]
    return pin["x"] - die[0]


def bit_order(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or -1))


def simple_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py FINAL.def pin_order.rst")
    die, pins = read_pins(sys.argv[1])
    for pin in pins.values():
        pin["edge"] = edge_of(pin, die)
        pin["offset"] = offset_of(pin, pin["edge"], die)

    # CHAIN PINS
    errors = []
    chain_rows = []
    for west_prefix, east_prefix in TWINS:
        for name in sorted((name for name in pins if name.startswith(west_prefix)), key=bit_order):
            west = pins[name]
            twin = east_prefix + name[len(west_prefix):]
            east = pins.get(twin)
            if west["edge"] != "west":
                errors.append("%s is on the %s edge, not the west edge" % (name, west["edge"]))
            if east is None:
                errors.append("%s has no east twin %s" % (name, twin))
                continue
            if east["edge"] != "east":
                errors.append("%s is on the %s edge, not the east edge" % (twin, east["edge"]))
            if east["layer"] != west["layer"] or abs(east["offset"] - west["offset"]) > 0.0005:
                errors.append("%s (%s, %.3f um) and its east twin %s (%s, %.3f um) differ" % (
                    name, west["layer"], west["offset"], twin, east["layer"], east["offset"]))
            chain_rows.append((west["offset"], name, twin, west["layer"], "%.3f" % west["offset"]))
    chain_rows.sort(reverse=True)

    # SOUTH AND NORTH PINS
    edge_rows = {"south": [], "north": []}
    for name, pin in pins.items():
        if pin["edge"] in edge_rows:
            edge_rows[pin["edge"]].append((pin["offset"], name, pin["direction"], pin["layer"], "%.3f" % pin["offset"]))
    chained = {row[1] for row in chain_rows} | {row[2] for row in chain_rows}
    for name, pin in pins.items():
        if pin["edge"] in ("west", "east") and name not in chained:
            errors.append("%s is on the %s edge but belongs to no chain" % (name, pin["edge"]))

    # DOCUMENT
    lines = [
        BEGIN,
        "",
        "West and east",
        "-------------",
        "",
        "Offsets are measured up from the south edge of the die (%.3f um by %.3f um)." % (die[2] - die[0], die[3] - die[1]),
        "",
    ]
    lines += simple_table(["West pin", "East pin", "Layer", "Offset (um)"], [row[1:] for row in chain_rows])
    for edge in ("south", "north"):
        rows = sorted(edge_rows[edge])
        lines += [
            "",
            edge.capitalize(),
            "-" * len(edge),
            "",
            "Offsets are measured east from the west edge of the die.",
            "",
        ]
        lines += simple_table(["Pin", "Direction", "Layer", "Offset (um)"], [row[1:] for row in rows])
    lines += ["", END]

    document = open(sys.argv[2]).read()
    start = document.index(BEGIN)
    end = document.index(END) + len(END)
    open(sys.argv[2], "w").write(document[:start] + "\n".join(lines) + document[end:])
    print("pin table: %d chain pairs, %d south and %d north pins" % (
        len(chain_rows), len(edge_rows["south"]), len(edge_rows["north"])))
    for error in errors:
        print("FAIL " + error)
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
