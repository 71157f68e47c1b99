#!/usr/bin/env python3
import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

LANE = re.compile(r"^u_core\.u_lane_array\.g_group\[(\d+)\]\.u_group\.g_lane\[(\d+)\]\.")
GROUP_REGISTER = re.compile(r"^u_core\.u_cmd_dist\.group_command\[(\d+)\]")
COMMAND_TREE = re.compile(r"^u_core\.u_cmd_dist\.(root|mid)_command\[")
CHAIN = re.compile(r"^(u_cfg\.u_(in|out)_stage|u_res)\.")
SAMPLE = re.compile(r"^u_core\.u_sample_in\.")
CONTROL = re.compile(r"^(u_core\.(u_sequencer|u_cmd_dist|u_feed|u_training|u_scaler|u_tap_store|u_drain)|u_cfg|u_regs)\.")
SPARE = re.compile(r"^(spare_[a-z]+_\d+)_")
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
SRAM_ROLE = [(re.compile(r"g_capture\[(\d+)\]"), "cap"), (re.compile(r"u_tap_store\..*\[(\d+)\]"), "tap"),
             (re.compile(r"u_training\."), "train")]

# Scan and clock pins join cells across the whole block, so connectivity leaves them out.
IGNORED_PINS = {"SI", "SE", "CLK", "GCLK"}
LARGEST_NET = 40

GROUP_COLORS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948, 0xb07aa1, 0xff9da7]

# Layer, legend words, caption words, fill and frame color, from the bottom layer up.
UNITS = [
    ("other", "clock, scan, other", "clock tree, scan enable tree and logic joined to no unit", 0xdcdcdc, 0xdcdcdc),
    ("control", "control cluster", "sequencer, feed, training reads, command tree, scaler, tap store, drain, configuration and registers",
     0x8c6d5a, 0x8c6d5a),
    ("sample", "sample input", "sample input registers and gather registers", 0x4d4d4d, 0x4d4d4d),
    ("chain", "chain stages", "configuration in- and out-stages, result chain stages and arbiter", 0x000000, 0x000000),
]
MARKERS = [
    ("sram", "SRAM", "SRAM macro, fakeram_256x128", 0xd7d7ef, 0x4d4d80),
    ("sram text", None, None, 0x4d4d80, 0x4d4d80),
    ("line", "lane order", "lanes 0 to 95 joined in shift-line order, head and tail numbered", 0x000000, 0x000000),
    ("register frame", "group register", "group command register bits, at their centroid in their group's color",
     0x000000, 0x000000),
    ("root frame", "command root", "command root register bits", 0x000000, 0x000000),
    ("root", None, None, 0xffffff, 0xffffff),
    ("mid frame", "mid registers", "mid command register bits", 0x000000, 0x000000),
    ("mid", None, None, 0xffffff, 0xffffff),
    ("spare", "spare group", "spare cell group of 14 cells, at its centroid", 0xd000d0, 0x000000),
    ("pin", "pin", "signal pin", 0xc00000, 0xc00000),
    ("halo", None, None, 0xffffff, 0xffffff),
    ("label", None, None, 0x000000, 0x000000),
]


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_layout(path, sizes):
    units = 1000.0
    die = None
    cells = {}
    nets = []
    pins = []
    section = None
    statement = ""
    connections = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    left, bottom = int(x) / units, int(y) / units
                    cells[name.replace("\\", "")] = (master, (left, bottom, left + width, bottom + height))
            elif section == "PINS":
                statement += line
                if ";" in line:
                    if "+ SPECIAL" not in statement and "+ USE POWER" not in statement and "+ USE GROUND" not in statement:
                        name = statement.split()[1].replace("\\", "")
                        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                        if placed:
                            pins.append((name, int(placed.group(1)) / units, int(placed.group(2)) / units))
                    statement = ""
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    connections = []
                    nets.append(connections)
                if connections is not None:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+", 1)[0]):
                        if instance != "PIN":
                            connections.append((instance.replace("\\", ""), pin))
                    if "+" in line or ";" in line:
                        connections = None
    return die, cells, nets, pins


def classify(cells, nets):
    labels = {}
    lanes = collections.defaultdict(list)
    group_bits = []
    for name, (master, box) in cells.items():
        if PHYSICAL.match(master):
            continue
        lane = LANE.match(name)
        register = GROUP_REGISTER.match(name)
        if lane:
            labels[name] = int(lane.group(1))
            lanes[(int(lane.group(1)), int(lane.group(2)))].append(box)
        elif register:
            group_bits.append((int(register.group(1)), name))
        elif CHAIN.match(name):
            labels[name] = "chain"
        elif SAMPLE.match(name):
            labels[name] = "sample"
        elif CONTROL.match(name) or "." in name:
            # The reset pipeline and the drain strobe have no unit of their own here.
            labels[name] = "control"

    # The group command is a packed array, so group g holds an equal slice of its bits from
    # bit 0 up.
    groups = sorted({group for group, lane in lanes})
    width = len(group_bits) // len(groups)
    registers = collections.defaultdict(list)
    for bit, name in group_bits:
        labels[name] = bit // width
        registers[bit // width].append(cells[name][1])

    # Flat cells take the label most common among the cells they share nets with, a ring of
    # neighbors at a time. Clock tree and scan cells stay unassigned.
    neighbors = collections.defaultdict(list)
    for connections in nets:
        members = [instance for instance, pin in connections if pin not in IGNORED_PINS and instance in cells]
        if 2 <= len(members) <= LARGEST_NET:
            for member in members:
                neighbors[member].append(members)
    free = [name for name, (master, box) in cells.items()
            if name not in labels and not PHYSICAL.match(master) and not name.startswith(("clkbuf", "clk_trunk"))]
    for _ in range(12):
        found = {}
        for name in free:
            votes = collections.Counter()
            for members in neighbors[name]:
                for member in members:
                    if member in labels:
                        votes[labels[member]] += 1
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
        free = [name for name in free if name not in found]
    return labels, lanes, registers, groups


def center(boxes):
    return (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
            sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))


def sram_name(name):
    for pattern, role in SRAM_ROLE:
        match = pattern.search(name)
        if match:
            return role + (match.group(1) if match.groups() else "")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--picture", nargs=2, action="append", metavar=("PNG", "WIDTH"), required=True)
    parser.add_argument("--caption", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells, nets, pins = read_layout(arguments.layout, sizes)
    labels, lanes, registers, groups = classify(cells, nets)
    if not lanes or len(groups) != len(GROUP_COLORS):
        raise SystemExit("floorplan picture: found %d lane groups, and the legend has %d colors"
                         % (len(groups), len(GROUP_COLORS)))
    lanes_per_group = len(lanes) // len(groups)
    command_tree = collections.defaultdict(list)

    # LAYOUT OF BOXES
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def box(key, x1, y1, x2, y2):
        top.shapes(layer(key)).insert(db.DBox(x1, y1, x2, y2))

    def square(key, x, y, half):
        box(key, x - half, y - half, x + half, y + half)

    def text(key, string, x, y, height, anchor="left", halo=0):
        region = db.TextGenerator.default_generator().text(string, layout.dbu, height)
        bounds = region.bbox()
        shift = {"left": 0, "center": bounds.width() // 2}[anchor]
        region.move(int(x / layout.dbu) - shift - bounds.left, int(y / layout.dbu) - bounds.height() // 2 - bounds.bottom)
        if halo:
            top.shapes(layer("halo")).insert(region.sized(int(halo / layout.dbu)))
        top.shapes(layer(key)).insert(region)

    left, bottom, right, top_edge = die
    box("die", left, bottom, right, top_edge)
    for name, (master, (x1, y1, x2, y2)) in cells.items():
        if PHYSICAL.match(master):
            continue
        if sizes[master][1] > 10:
            box("sram", x1, y1, x2, y2)
            text("sram text", sram_name(name), (x1 + x2) / 2, y1 + 8, 4.5, "center")
        elif COMMAND_TREE.match(name):
            command_tree[COMMAND_TREE.match(name).group(1)].append((x1, y1, x2, y2))
        else:
            box(labels.get(name, "other"), x1, y1, x2, y2)

    # Lanes in shift-line order, head and tail numbered.
    points = [center(lanes[(group, index)]) for group in groups for index in range(lanes_per_group)]
    top.shapes(layer("line")).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.7))
    for lane in (0, len(points) - 1):
        x, y = points[lane]
        square("line", x, y, 1.6)
        text("label", str(lane), x, y - 5.5, 4.5, "center", 0.6)

    # Group names, group registers and the command tree.
    for group in groups:
        x, y = center([cell for (owner, index), boxes in lanes.items() if owner == group for cell in boxes])
        text("label", "G%d" % group, x, y, 7.0, "center", 0.8)
        x, y = center(registers[group])
        square("register frame", x, y, 2.2)
        square(("register", group), x, y, 1.4)
    for cell in command_tree["root"]:
        x, y = center([cell])
        square("root frame", x, y, 2.2)
        square("root", x, y, 1.2)
    for cell in command_tree["mid"]:
        x, y = center([cell])
        square("mid frame", x, y, 1.3)
        square("mid", x, y, 0.6)

    spares = collections.defaultdict(list)
    for name, (master, cell) in cells.items():
        if SPARE.match(name):
            spares[SPARE.match(name).group(1)].append(cell)
    for boxes in spares.values():
        x, y = center(boxes)
        square("spare", x, y, 1.8)

    for name, x, y in pins:
        square("pin", x, y, 0.9)

    # LEGEND
    entries = [(group, "G%d lanes %d-%d" % (group, group * lanes_per_group, (group + 1) * lanes_per_group - 1),
                "group %d, lanes %d to %d" % (group, group * lanes_per_group, (group + 1) * lanes_per_group - 1),
                GROUP_COLORS[group]) for group in groups]
    entries += [(key, words, caption, fill) for key, words, caption, fill, frame in UNITS + MARKERS if words]
    columns = 4
    column_width = (right - left) / columns
    row_height = 8.0
    for index, (key, words, caption, fill) in enumerate(entries):
        x = left + (index % columns) * column_width
        y = bottom - 9 - (index // columns) * row_height
        if key == "line":
            top.shapes(layer("line")).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + 6, y)], 0.7))
        elif key == "register frame":
            square("register frame", x + 3, y, 2.2)
            square(("register", groups[0]), x + 3, y, 1.4)
        elif key == "root frame":
            square("root frame", x + 3, y, 2.2)
            square("root", x + 3, y, 1.2)
        elif key == "mid frame":
            square("mid frame", x + 3, y, 1.3)
            square("mid", x + 3, y, 0.6)
        elif key == "pin":
            square("pin", x + 3, y, 1.0)
        elif key == "spare":
            square("spare", x + 3, y, 1.8)
        else:
            box(key, x, y - 2.2, x + 6, y + 2.2)
        text("label", words, x + 8, y, 4.0)
    legend_bottom = bottom - 9 - ((len(entries) - 1) // columns + 1) * row_height

    # VIEW
    colors = {"die": (0xffffff, 0x000000)}
    for key, words, caption, fill, frame in UNITS:
        colors[key] = (fill, frame)
    for group in groups:
        colors[group] = (GROUP_COLORS[group], GROUP_COLORS[group])
        colors[("register", group)] = colors[group]
    for key, words, caption, fill, frame in MARKERS:
        colors[key] = (fill, frame)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    # Layers later in the list are drawn on top.
    order = ["die"] + [unit[0] for unit in UNITS] + list(groups) + [marker[0] for marker in MARKERS[:4]] + \
        [("register", group) for group in groups] + [marker[0] for marker in MARKERS[4:]]
    for key in order:
        if key not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layers[key]).layer, index + 1)
        properties.fill_color, properties.frame_color = colors[key]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    target = db.DBox(left - 3, legend_bottom, right + 3, top_edge + 3)
    for path, width in arguments.picture:
        width = int(width)
        height = int(width * target.height() / target.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, target, False)

    unassigned = sum(1 for name, (master, cell) in cells.items()
                     if name not in labels and not PHYSICAL.match(master) and sizes[master][1] <= 10)
    with open(arguments.caption, "w") as caption:
        caption.write("Final layout, every cell colored by its unit, %d lane groups of %d lanes.\n"
                      % (len(groups), lanes_per_group))
        for key, words, words_in_full, fill in entries:
            caption.write("  #%06x  %s\n" % (fill, words_in_full))
        caption.write("Registers and clock gates take their color from their names. A combinational cell takes\n"
                      "the color most common among the cells it shares nets with, and %d cells stayed unassigned.\n"
                      % unassigned)


main()
