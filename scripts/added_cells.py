#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout, read_lef_sizes

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
KINDS = ["synthesized", "port buffers", "repair buffers", "scan enable tree", "clock tree", "hold buffers", "spare cells"]


def buffer_tree(layout, port):
    net_of = {}
    for net, members in layout.nets.items():
        for member in members:
            net_of[member] = net
    found, queue = set(), [net_of.get(("PIN", port))]
    while queue:
        net = queue.pop()
        for inst, pin in layout.nets.get(net, []):
            master = layout.components.get(inst, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|INV|HB)", master) and inst not in found:
                found.add(inst)
                queue.append(net_of.get((inst, "Y")))
    return found


# Each hold buffer is counted once, by the first pin past the buffers and inverters that it
# delays.
def hold_causes(layout):
    net_of = {}
    for net, members in layout.nets.items():
        for member in members:
            net_of[member] = net
    causes = {}
    for name, item in layout.components.items():
        if not name.startswith("hold"):
            continue
        inst, pin = name, "Y"
        while inst.startswith("hold") or re.match(r"(BUF|INV)", layout.components.get(inst, {}).get("master", "")):
            loads = [member for member in layout.nets.get(net_of.get((inst, "Y")), []) if member != (inst, "Y")]
            if not loads:
                break
            inst, pin = loads[0]
        master = layout.components.get(inst, {}).get("master", "")
        if inst == "PIN":
            causes[name] = "output port"
        elif master.startswith("fakeram"):
            causes[name] = "SRAM input"
        elif pin == "SI":
            causes[name] = "scan input of a flop"
        elif ".u_sample_in." in inst:
            causes[name] = "sample input register"
        elif re.match(r"u_(cfg|res)\.u_(in|out)_stage", inst):
            causes[name] = "chain port register"
        else:
            causes[name] = "other register or gate"
    return causes


def hold_targets(layout):
    return collections.Counter(hold_causes(layout).values())


def kind_of(name, scan_tree):
    if name.startswith("spare_"):
        return "spare cells"
    if name in scan_tree:
        return "scan enable tree"
    if re.match(r"(clkbuf_|clk_trunk_|sram_clock_)", name):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output|scan_out_buffer_)\d", name):
        return "port buffers"
    if re.match(r"(rebuffer|split|load_slew|fanout|wire|max_cap|max_length|remap|gate_clone)\d", name):
        return "repair buffers"
    return "synthesized"


def main():
    parser = argparse.ArgumentParser(description="Counts the cells that each layout stage adds, by kind, with their area.")
    parser.add_argument("stages", nargs="+", help="STAGE=DEF, in flow order")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))

    previous = None
    rows = []
    for entry in args.stages:
        stage, path = entry.split("=", 1)
        layout = Layout(path, sizes)
        scan_tree = buffer_tree(layout, "scan_en")
        cells = {name: item["master"] for name, item in layout.components.items()
                 if not PHYSICAL.match(item["master"]) and item["master"] in sizes}
        counts = collections.Counter()
        areas = collections.Counter()
        for name, master in cells.items():
            kind = kind_of(name, scan_tree)
            counts[kind] += 1
            areas[kind] += sizes[master][0] * sizes[master][1]
        resized = 0
        resized_area = 0.0
        if previous:
            for name, master in cells.items():
                if name in previous and previous[name] != master:
                    resized += 1
                    resized_area += sizes[master][0] * sizes[master][1] - sizes[previous[name]][0] * sizes[previous[name]][1]
        rows.append((stage, len(cells), sum(areas.values()), counts, areas, resized, resized_area))
        previous = cells

    stages = [row[0] for row in rows]
    print("%-20s" % "kind" + "".join("%20s" % stage for stage in stages))
    for kind in KINDS:
        print("%-20s" % kind + "".join("%8d %7.1f um2" % (row[3][kind], row[4][kind]) for row in rows))
    print("%-20s" % "resized" + "".join("%8d %+7.1f um2" % (row[5], row[6]) for row in rows))
    print("%-20s" % "total" + "".join("%8d %7.1f um2" % (row[1], row[2]) for row in rows))
    print()
    print("hold buffers of the last stage, by the pin that each delays:")
    for target, count in hold_targets(layout).most_common():
        print("  %-26s %6d" % (target, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
