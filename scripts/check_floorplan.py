#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PAIRS = [("cap0", "cap1"), ("cap2", "cap3"), ("train", "tap0"), ("tap1", "tap2"), ("cap4", "cap5")]
CHAINS = 16
TAP_REACH = 30.0
ASPECT_RATIO = 0.5
ROW_HEIGHT = 0.27
OUTLINE_TOLERANCE = 0.001
CHANNEL_WIDTH = (11.0, 13.0)
PAIR_GAP_MIN = 2.0
UTILIZATION_TOLERANCE = 0.5


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(
            r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = die

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            left = float(x) / self.units
            bottom = float(y) / self.units
            self.rows.append((left, bottom, left + int(count) * float(step) / self.units))

        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            name, master = plain(words[1]), words[2]
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            width, height = sizes.get(master, (0.0, 0.0))
            entry = {"master": master, "width": width, "height": height, "placed": placed is not None}
            if placed:
                entry["x"] = float(placed.group(1)) / self.units
                entry["y"] = float(placed.group(2)) / self.units
                entry["orient"] = placed.group(3)
            if halo:
                entry["halo"] = [float(v) / self.units for v in halo.groups()]
            self.components[name] = entry

        self.pins = {}
        for statement in statements(text, "PINS"):
            words = statement.split()
            name = plain(words[1])
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not (layer and placed):
                self.pins[name] = None
                continue
            x0, y0, x1, y1 = [float(v) / self.units for v in layer.groups()[1:]]
            x = float(placed.group(1)) / self.units
            y = float(placed.group(2)) / self.units
            orient = placed.group(3)
            if orient in ("N", "FN"):
                box = (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))
            elif orient in ("S", "FS"):
                box = (x - max(x0, x1), y - max(y0, y1), x - min(x0, x1), y - min(y0, y1))
            else:
                box = (x - max(y0, y1), y + min(x0, x1), x - min(y0, y1), y + max(x0, x1))
            self.pins[name] = {"layer": layer.group(1), "box": box}

        self.blockages = []
        match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
        if match:
            for statement in match.group(1).split(";"):
                if "PLACEMENT" in statement:
                    for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                        self.blockages.append([float(v) / self.units for v in rect.groups()])

        self.nets = {}
        for statement in statements(text, "NETS"):
            name = plain(statement.split()[1])
            members = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.nets[name] = [(plain(inst), plain(pin)) for inst, pin in members]

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d|Pad)\b",
                                             text.split("SPECIALNETS")[1] if "SPECIALNETS" in text else ""))

    def box(self, name):
        entry = self.components[name]
        return (entry["x"], entry["y"], entry["x"] + entry["width"], entry["y"] + entry["height"])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def sram_roles(layout):
    roles = {}
    for name, entry in layout.components.items():
        if entry["master"].startswith("fakeram"):
            for pattern, role in ((r"g_capture\[(\d+)\]", "cap"), (r"u_training\.", "train"), (r"u_tap_store\..*\[(\d+)\]", "tap")):
                match = re.search(pattern, name)
                if match:
                    roles[role + (match.group(1) if match.groups() else "")] = name
                    break
    return roles


def core_of(layout):
    left = min(row[0] for row in layout.rows)
    bottom = min(row[1] for row in layout.rows)
    right = max(row[2] for row in layout.rows)
    top = max(row[1] for row in layout.rows) + ROW_HEIGHT
    return left, bottom, right, top


def box_setting(settings, name):
    return [float(value) for value in settings[name].split()]


# The die must equal DIE_AREA, and the rows must fill CORE_AREA to its edges.
def check_outline(layout, label, settings, faults):
    die = box_setting(settings, "DIE_AREA")
    core = box_setting(settings, "CORE_AREA")
    if any(abs(found - wanted) > OUTLINE_TOLERANCE for found, wanted in zip(layout.die, die)):
        faults.append("%s die is (%.3f %.3f) (%.3f %.3f), not DIE_AREA %s" % ((label,) + tuple(layout.die) + (settings["DIE_AREA"],)))
    rows = core_of(layout)
    if any(abs(found - wanted) > OUTLINE_TOLERANCE for found, wanted in zip(rows, core)):
        faults.append("%s rows span (%.3f %.3f) (%.3f %.3f), not CORE_AREA %s" % ((label,) + rows + (settings["CORE_AREA"],)))
    return rows


def check_floorplan(layout, settings, faults):
    core_left, core_bottom, core_right, core_top = check_outline(layout, "floorplan", settings, faults)
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    core_area = (core_right - core_left) * (core_top - core_bottom)
    used = sum(entry["width"] * entry["height"] for entry in layout.components.values()
               if not entry["master"].startswith("TAPCELL"))
    print("floorplan: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, utilization %.2f%% of cells and macros" %
          (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1], die_area,
           core_right - core_left, core_top - core_bottom, 100.0 * used / core_area))
    # The outline was set from a cell and SRAM area at a starting utilization, each variant its own.
    if "STARTING_UTILIZATION" not in settings or "OUTLINE_CELL_AREA" not in settings:
        faults.append("the flow settings give no STARTING_UTILIZATION and OUTLINE_CELL_AREA")
    else:
        starting = 100.0 * float(settings["OUTLINE_CELL_AREA"]) / core_area
        wanted = float(settings["STARTING_UTILIZATION"])
        print("floorplan: starting utilization %.2f%% of %s um2, against %.0f%%" % (starting, settings["OUTLINE_CELL_AREA"], wanted))
        if abs(starting - wanted) > UTILIZATION_TOLERANCE:
            faults.append("starting utilization is %.2f%%, not %.0f%% within %.1f points" % (starting, wanted, UTILIZATION_TOLERANCE))
    aspect = (core_top - core_bottom) / (core_right - core_left)
    if abs(aspect - ASPECT_RATIO) > 0.02:
        faults.append("core height over width is %.3f, not %.2f" % (aspect, ASPECT_RATIO))
    return core_left, core_bottom, core_right, core_top


def check_macros(layout, settings, core, faults):
    roles = sram_roles(layout)
    wanted = [role for pair in PAIRS for role in pair]
    missing = [role for role in wanted if role not in roles]
    if missing or len(roles) != 10:
        faults.append("SRAMs found %s, missing %s" % (sorted(roles), missing))
        return
    bottoms = set(round(layout.components[name]["y"], 3) for name in roles.values())
    if len(bottoms) != 1 or min(bottoms) - core[1] > 1.0:
        faults.append("SRAMs are not in one row on the south edge (bottoms %s)" % sorted(bottoms))
    halo = float(settings["MACRO_ROWS_HALO_X"])
    for role, name in roles.items():
        entry = layout.components[name]
        if entry["orient"] not in ("N", "FN"):
            faults.append("SRAM %s is placed %s, not R0 or MY" % (role, entry["orient"]))
        if "halo" not in entry or min(entry["halo"]) < halo - 1e-3:
            faults.append("SRAM %s has no halo of %.1f um" % (role, halo))

    previous_right = None
    for west, east in PAIRS:
        west_box = layout.box(roles[west])
        east_box = layout.box(roles[east])
        if layout.components[roles[west]]["orient"] != "FN" or layout.components[roles[east]]["orient"] != "N":
            faults.append("pair %s|%s does not face its pins together" % (west, east))
        channel = (west_box[2], west_box[1], east_box[0], west_box[3])
        width = channel[2] - channel[0]
        if not CHANNEL_WIDTH[0] <= width <= CHANNEL_WIDTH[1]:
            faults.append("channel of %s|%s is %.2f um wide" % (west, east, width))
        mouth = (channel[0], channel[3] - 0.5, channel[2], channel[3] + 0.5)
        if not any(overlaps(mouth, blockage) for blockage in layout.blockages):
            faults.append("channel mouth of %s|%s has no blockage" % (west, east))
        if previous_right is not None:
            gap = (previous_right, west_box[1], west_box[0], west_box[3])
            if gap[2] - gap[0] < PAIR_GAP_MIN:
                faults.append("gap before %s|%s is %.2f um" % (west, east, gap[2] - gap[0]))
            elif not any(overlaps(gap, blockage) for blockage in layout.blockages):
                faults.append("gap before %s|%s has no blockage" % (west, east))
        previous_right = east_box[2]
    return roles


def expected_side(name):
    if name in ("clk", "rst_n") or name.startswith("smp_"):
        return "south", ("M5",)
    if name.startswith("strap_") or name.startswith("scan_"):
        return "north", ("M5",)
    if name.startswith("cfg_in_") or name.startswith("res_in_"):
        return "west", ("M4", "M6")
    if name.startswith("cfg_out_") or name.startswith("res_out_"):
        return "east", ("M4", "M6")
    return None, ()


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pins(layout, roles, faults):
    for name, pin in sorted(layout.pins.items()):
        side, layers = expected_side(name)
        if side is None:
            continue
        if pin is None:
            faults.append("pin %s is not placed" % name)
            continue
        found = side_of(pin["box"], layout.die)
        if found != side or pin["layer"] not in layers:
            faults.append("pin %s is on the %s edge on %s, not the %s edge on %s" %
                          (name, found, pin["layer"], side, "/".join(layers)))
        if side == "west":
            twin = layout.pins.get(name.replace("_in_", "_out_", 1))
            if twin is None:
                faults.append("pin %s has no placed east twin" % name)
            else:
                offset = (pin["box"][1] + pin["box"][3]) / 2
                twin_offset = (twin["box"][1] + twin["box"][3]) / 2
                if abs(offset - twin_offset) > 1e-3 or twin["layer"] != pin["layer"]:
                    faults.append("pin %s (%.3f um, %s) and its east twin (%.3f um, %s) differ" %
                                  (name, offset, pin["layer"], twin_offset, twin["layer"]))
        match = re.match(r"smp_data\[(\d+)\]", name)
        if match and roles:
            capture = int(match.group(1)) // 32
            pair = [pair for pair in PAIRS if "cap%d" % capture in pair][0]
            left = layout.box(roles[pair[0]])[0]
            right = layout.box(roles[pair[1]])[2]
            middle = (pin["box"][0] + pin["box"][2]) / 2
            if not left <= middle <= right:
                faults.append("pin %s is not under SRAM pair %s|%s" % (name, pair[0], pair[1]))


def check_layers(layout, settings, faults):
    top = LAYERS.index(settings["MAX_ROUTING_LAYER"])
    bottom = LAYERS.index(settings["MIN_ROUTING_LAYER"])
    if top > LAYERS.index("M7") or bottom < LAYERS.index("M1"):
        faults.append("routing layers %s to %s leave M1 to M7" % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]))
    for name, pin in layout.pins.items():
        if pin and LAYERS.index(pin["layer"]) > LAYERS.index("M7"):
            faults.append("pin %s is on %s" % (name, pin["layer"]))
    above = sorted(layer for layer in layout.special_layers if LAYERS.index(layer) > LAYERS.index("M7"))
    if above:
        faults.append("supply wires on %s" % ", ".join(above))


def check_taps(layout, faults):
    taps = {}
    for entry in layout.components.values():
        if entry["master"].startswith("TAPCELL") and entry["placed"]:
            taps.setdefault(round(entry["y"], 3), []).append(entry["x"] + entry["width"] / 2)
    bare = 0
    for left, bottom, right in layout.rows:
        inside = sorted(x for x in taps.get(round(bottom, 3), []) if left <= x <= right)
        if not inside:
            bare += 1
            continue
        reach = max([inside[0] - left, right - inside[-1]] + [(b - a) / 2 for a, b in zip(inside, inside[1:])])
        if reach > TAP_REACH:
            bare += 1
    if bare:
        faults.append("%d row pieces have a point more than %.0f um from a tap" % (bare, TAP_REACH))


def check_chains(layout, faults):
    scan_flops = set(name for name, entry in layout.components.items() if entry["master"].startswith("SDFH"))
    net_of = {}
    for net, members in layout.nets.items():
        for member in members:
            net_of[member] = net

    def next_stage(net, end_port):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN" and pin == end_port:
                    found.append(("PIN", pin))
                elif inst in scan_flops and pin == "SI":
                    found.append((inst, pin))
                elif inst in layout.components and re.match(r"(BUF|INV|HB)", layout.components[inst]["master"]) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        start = net_of.get(("PIN", "scan_in[%d]" % chain))
        end_port = "scan_out[%d]" % chain
        length = 0
        net = start
        ended = False
        while net is not None:
            stages = next_stage(net, end_port)
            if len(stages) != 1:
                faults.append("scan chain %d splits or stops after %d flops (%d next stages)" % (chain, length, len(stages)))
                break
            inst, _ = stages[0]
            if inst == "PIN":
                ended = True
                break
            if inst in chained:
                faults.append("scan chain %d loops at %s" % (chain, inst))
                break
            chained.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        if not ended:
            faults.append("scan chain %d does not run from scan_in[%d] to %s" % (chain, chain, end_port))
        lengths.append(length)
    print("scan chains: %s" % " ".join(str(length) for length in lengths))
    if len(scan_flops - chained) > 0:
        faults.append("%d scan flops are in no chain" % len(scan_flops - chained))
    if not lengths or max(lengths) - min(lengths) > 1:
        faults.append("scan chains are not balanced: %s" % lengths)


def check_threshold_mix(layout, limit, faults):
    cells = [entry["master"] for entry in layout.components.values()
             if entry["master"].endswith(("_R", "_L", "_SL")) and not re.match(r"(TAPCELL|FILLER|DECAP)", entry["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    print("threshold mix: %d of %d cells SLVT (%.1f%%)" % (slvt, len(cells), share))
    if share > limit:
        faults.append("SLVT is %.1f%% of cells, over %.0f%%" % (share, limit))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--floorplan", required=True, help="DEF at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement, with the chains stitched")
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes; default the platform's")
    parser.add_argument("--max-slvt-percent", type=float, default=28.0)
    args = parser.parse_args()

    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")) + \
        [os.path.join(platform, "fakeram_256x128.lef")]
    sizes = read_lef_sizes(lefs)

    faults = []
    floorplan = Layout(args.floorplan, sizes)
    core = check_floorplan(floorplan, settings, faults)
    placed = Layout(args.placed, sizes)
    check_outline(placed, "placed", settings, faults)
    roles = check_macros(placed, settings, core, faults)
    check_pins(placed, roles, faults)
    check_layers(placed, settings, faults)
    check_taps(placed, faults)
    check_chains(placed, faults)
    check_threshold_mix(placed, args.max_slvt_percent, faults)

    for fault in faults:
        print("FAIL: %s" % fault)
    print("floorplan check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
