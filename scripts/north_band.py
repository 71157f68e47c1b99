#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UNITS = [
    ("lane array", re.compile(r"^u_core\.u_lane_array\.")),
    ("command distribution", re.compile(r"^u_core\.u_cmd_dist\.")),
    ("sample input", re.compile(r"^u_core\.u_sample_in\.")),
    ("feed and training reads", re.compile(r"^u_core\.(u_feed|u_training)\.")),
    ("sequencer and scaler", re.compile(r"^u_core\.(u_sequencer|u_scaler)\.")),
    ("register file and chains", re.compile(r"^(u_regs|u_cfg|u_res|u_reset)\.")),
    ("tap store and drain", re.compile(r"^u_core\.(u_tap_store|u_drain)\.|^u_core\.lane_drain")),
]
KINDS = [
    ("clock tree", re.compile(r"^(clkbuf|clk_trunk|sram_clock)")),
    ("hold, repair and port buffers", re.compile(r"^((hold|rebuffer|split|wire|input|output|load_slew|max_cap)\d+|scan_out_buffer_)")),
    ("spares", re.compile(r"^spare_")),
]
ROWS = [name for name, pattern in UNITS] + [name for name, pattern in KINDS] + ["other", "taps"]
REGIONS = ["north band", "channels", "pair gaps", "end gaps", "halos"]

# Scan and clock pins join cells across the whole block, so they carry no vote.
IGNORED_PINS = {"SI", "SE", "CLK", "GCLK"}
LARGEST_NET = 40


def fail(message):
    sys.exit("north band: " + message)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        size = None
        kind = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, size, kind = words[1], None, None
            elif name and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                if size:
                    masters[name] = (size, kind)
                name = None
    return masters


def read_def(path, masters):
    units = 1000.0
    rows = []
    cells = {}
    blockages = []
    nets = []
    section = None
    statement = ""
    connections = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif line.startswith(("COMPONENTS", "NETS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
                statement = ""
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in masters:
                    fail("%s has master %s, which no LEF given defines" % (name, master))
                (width, height), kind = masters[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                cells[name.replace("\\", "")] = {
                    "master": master, "kind": kind, "orient": orient,
                    "box": (left, bottom, left + width, bottom + height),
                    "halo": [int(value) / units for value in halo.groups()] if halo else [0.0] * 4}
            elif section == "BLOCKAGES":
                match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blockages.append(tuple(int(value) / units for value in match.groups()))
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
    return rows, cells, blockages, nets


def label_cells(cells, nets):
    labels = {}
    free = []
    for name, cell in cells.items():
        if cell["kind"] in ("BLOCK", "CORE SPACER") or cell["master"].startswith(("DECAP", "FILLER")):
            continue
        if cell["kind"] == "CORE WELLTAP":
            labels[name] = "taps"
            continue
        found = next((unit for unit, pattern in UNITS + KINDS if pattern.match(name)), None)
        if found:
            labels[name] = found
        else:
            free.append(name)

    # Flat cells take the unit most common among the cells they share nets with, a ring of
    # neighbors at a time. Buffers, spares and taps do not vote.
    units = {unit for unit, pattern in UNITS}
    neighbors = collections.defaultdict(list)
    for connections in nets:
        members = [instance for instance, pin in connections if pin not in IGNORED_PINS and instance in cells]
        if 2 <= len(members) <= LARGEST_NET:
            for member in members:
                neighbors[member].append(members)
    for _ in range(12):
        found = {}
        for name in free:
            votes = collections.Counter(labels[member] for members in neighbors[name] for member in members
                                        if labels.get(member) in units)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
        free = [name for name in free if name not in found]
    for name in free:
        labels[name] = "other"
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="core box of the outline that takes the band's cells (um)")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    rows, cells, blockages, nets = read_def(arguments.layout, masters)
    if not rows or not cells:
        fail("%s holds no rows or no placed components" % arguments.layout)
    srams = sorted((cell for cell in cells.values() if cell["kind"] == "BLOCK"), key=lambda cell: cell["box"][0])
    if not srams:
        fail("%s holds no SRAM, so there is no row to measure against" % arguments.layout)
    if len({cell["box"][1] for cell in srams}) != 1:
        fail("the SRAMs of %s do not stand in one row" % arguments.layout)

    # SRAM ROW
    core_left = min(row[0] for row in rows)
    core_right = max(row[2] for row in rows)
    core_bottom = min(row[1] for row in rows)
    heights = sorted({row[1] for row in rows})
    core_top = heights[-1] + min(upper - lower for lower, upper in zip(heights, heights[1:]))
    halo = max(max(cell["halo"]) for cell in srams)
    row_left = srams[0]["box"][0]
    row_right = srams[-1]["box"][2]
    band_bottom = max(cell["box"][3] for cell in srams) + halo

    # A space after a mirrored SRAM is a wrapper channel between pin faces; after an
    # unmirrored one it is a gap between pairs.
    channels = []
    gaps = []
    for west, east in zip(srams, srams[1:]):
        span = (west["box"][2], east["box"][0])
        (channels if west["orient"] in ("FN", "MY") else gaps).append(span)
    if len(channels) != 5 or len(gaps) != 4:
        fail("found %d channels and %d pair gaps where the row has 5 and 4" % (len(channels), len(gaps)))

    def region(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if y >= band_bottom:
            return "north band"
        if x < row_left - halo or x > row_right + halo:
            return "end gaps"
        for left, right in channels:
            if left + halo <= x <= right - halo:
                return "channels"
        for left, right in gaps:
            if left <= x <= right:
                return "pair gaps"
        return "halos"

    labels = label_cells(cells, nets)
    area = collections.defaultdict(float)
    count = collections.Counter()
    for name, unit in labels.items():
        box = cells[name]["box"]
        place = region(box)
        area[(unit, place)] += (box[2] - box[0]) * (box[3] - box[1])
        count[place] += 1

    # TABLE BY UNIT AND REGION
    print("%s: core %.3f %.3f %.3f %.3f, SRAM row %.3f to %.3f um, band from %.3f um, halo %.1f um"
          % (arguments.layout, core_left, core_bottom, core_right, core_top, row_left, row_right, band_bottom, halo))
    print("%-30s" % "area (um2)" + "".join("%12s" % place for place in REGIONS) + "%12s" % "total")
    totals = collections.defaultdict(float)
    for unit in ROWS:
        figures = [area[(unit, place)] for place in REGIONS]
        for place, figure in zip(REGIONS, figures):
            totals[place] += figure
        print("%-30s" % unit + "".join("%12.1f" % figure for figure in figures) + "%12.1f" % sum(figures))
    print("%-30s" % "total" + "".join("%12.1f" % totals[place] for place in REGIONS)
          + "%12.1f" % sum(totals.values()))
    print("%-30s" % "cells" + "".join("%12d" % count[place] for place in REGIONS) + "%12d" % sum(count.values()))
    logic = {place: totals[place] - area[("taps", place)] for place in REGIONS}
    print("cell area without taps %.1f um2" % sum(logic.values()))

    # BAND DENSITY
    band_width = core_right - core_left
    band_height = core_top - band_bottom
    band = band_width * band_height
    blocked = sum(max(0.0, min(right, core_right) - max(left, core_left)) * max(0.0, min(top, core_top) - max(bottom, band_bottom))
                  for left, bottom, right, top in blockages)
    taps = area[("taps", "north band")]
    print("band here: %.2f x %.3f um = %.0f um2, soft blockages %.1f um2, taps %.1f um2, density %.1f%%"
          % (band_height, band_width, band, blocked, taps, 100 * logic["north band"] / (band - blocked - taps)))

    # The derivative keeps the row, its channels and its mouths, so the blockages in its band
    # are these ones; taps scale with the band's area.
    left, bottom, right, top = arguments.core
    target_bottom = bottom + band_bottom - core_bottom
    target_band = (right - left) * (top - target_bottom)
    target_taps = taps * target_band / band
    room = target_band - blocked - target_taps
    end_gap = ((right - left) - (row_right - row_left)) / 2 - halo
    print("band there: %.2f x %.3f um = %.0f um2 (%.0f%% of here), free %.0f um2 after blockages and taps"
          % (top - target_bottom, right - left, target_band, 100 * target_band / band, room))
    print("end gaps there: %.2f um of rows beside each end of the row, %.0f um2 both (here %.2f um, %.0f um2)"
          % (end_gap, 2 * end_gap * (target_bottom - bottom),
             row_left - core_left - halo, (row_left - core_left - halo + core_right - row_right - halo) * (band_bottom - core_bottom)))
    above = logic["north band"]
    print("density there, cells now above the row:          %7.1f um2  %5.1f%%" % (above, 100 * above / room))
    above += logic["channels"] + logic["pair gaps"] + logic["halos"]
    print("density there, and the channel cells:            %7.1f um2  %5.1f%%" % (above, 100 * above / room))
    above += logic["end gaps"]
    print("density there, and the end-gap cells:            %7.1f um2  %5.1f%%" % (above, 100 * above / room))


if __name__ == "__main__":
    main()
