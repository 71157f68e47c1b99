#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from added_cells import buffer_tree, hold_causes, kind_of
from check_floorplan import Layout, read_lef_sizes

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"(SDF|DFF)")
GROUPS = ["clock tree buffers", "clock gates", "register clock pins", "register data", "combinational logic",
          "repair buffers", "port buffers", "scan enable tree", "hold buffers", "leakage"]
UNITS = ["lane array", "sample line", "command distribution", "capture and sample input", "control and scaler",
         "tap store and drain", "chains", "spare cells"]


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("u_core.u_lane_array."):
        leaf = name.rsplit(".", 2)
        if re.match(r"(sample|u_sample_gate)", leaf[-1]) or leaf[-2] == "u_sample_gate":
            return "sample line"
        return "lane array"
    match = re.match(r"u_core\.(u_\w+|g_capture)", name)
    if match:
        return {"u_feed": "sample line", "u_cmd_dist": "command distribution", "u_sample_in": "capture and sample input",
                "g_capture": "capture and sample input", "u_sequencer": "control and scaler",
                "u_scaler": "control and scaler", "u_training": "control and scaler",
                "u_tap_store": "tap store and drain", "u_drain": "tap store and drain"}.get(match.group(1))
    if name.startswith("u_core.lane_drain"):
        return "tap store and drain"
    match = re.match(r"(u_\w+)\.", name)
    if match:
        return {"u_cfg": "chains", "u_res": "chains", "u_regs": "control and scaler",
                "u_reset": "control and scaler"}.get(match.group(1))
    return None


def read_power(path):
    power = {}
    for item in json.load(open(path)):
        power[plain(item["name"])] = (item["internal"], item["switching"], item["leakage"])
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser(description="Power of a layout by group and by unit, clock gate and SRAM duty, hold buffers by cause.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="per-instance power (JSON)")
    parser.add_argument("--clock", required=True, help="per-instance power of registers and clock gates with data held still (JSON)")
    parser.add_argument("--activity", required=True, help="workload activity")
    parser.add_argument("--macro-mw", type=float, required=True, help="power added to each SRAM macro (mW)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--estimate", action="store_true",
                        help="cells that the workload's netlist did not have may lack activity")
    parser.add_argument("--signoff-def", help="the layout that sign-off's run read, which must hold the same cells")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
                           + glob.glob(os.path.join(platform, "fakeram_256x128.lef")))
    layout = Layout(args.def_file, sizes)
    power = read_power(args.power)
    clock_power = read_power(args.clock)
    activity = read_activity(args.activity)

    cells = {name: item["master"] for name, item in layout.components.items() if not PHYSICAL.match(item["master"])}
    if args.signoff_def:
        signoff = Layout(args.signoff_def, sizes)
        read = {name: item["master"] for name, item in signoff.components.items() if not PHYSICAL.match(item["master"])}
        if read != cells:
            print("power breakdown FAILED: sign-off's run read another layout (%d cells, %d here)" % (len(read), len(cells)))
            return 1
    missing = [name for name in cells if name not in power]
    if missing:
        print("power breakdown FAILED: %d cells have no power, such as %s" % (len(missing), missing[0]))
        return 1

    # CONNECTIVITY
    drives = collections.defaultdict(list)
    for net, members in layout.nets.items():
        outputs = [inst for inst, pin in members if inst != "PIN" and (pin in OUTPUT_PINS or pin.startswith("rd_out"))]
        loads = [(inst, pin) for inst, pin in members if (inst, pin) not in [(o, p) for o, p in members if o in outputs]]
        for inst in outputs:
            drives[inst].extend(load for load in loads if load[0] != inst)

    # Each cell without a unit in its name takes the unit of the named cells that it feeds,
    # the most common one within a short search forward.
    def unit_forward(name):
        seen, queue, found = {name}, [name], collections.Counter()
        while queue and len(seen) < 400:
            inst = queue.pop(0)
            for load, _ in drives.get(inst, []):
                unit = unit_of(load)
                if unit:
                    found[unit] += 1
                elif load != "PIN" and load not in seen:
                    seen.add(load)
                    queue.append(load)
            if found and len(seen) > 40:
                break
        return found.most_common(1)[0][0] if found else "control and scaler"

    # GROUPS AND UNITS
    scan_tree = buffer_tree(layout, "scan_en")
    by_group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    sram_rows = []
    leakage_total = 0.0
    for name, master in sorted(cells.items()):
        internal, switching, leakage = power[name]
        if master.startswith("fakeram"):
            ce = activity.get(name + ".ce_in", (None, None))[1]
            we = activity.get(name + ".we_in", (None, None))[1]
            sram_rows.append((name, internal + switching + leakage, ce, we))
            continue
        leakage_total += leakage
        by_group["leakage"] += leakage
        unit = unit_of(name) or unit_forward(name)
        kind = kind_of(name, scan_tree)
        if REGISTER.match(master):
            clock = clock_power[name][0]
            parts = {"register clock pins": clock, "register data": internal - clock + switching}
        elif master.startswith("ICG"):
            parts = {"clock gates": internal + switching}
        elif kind == "clock tree":
            parts = {"clock tree buffers": internal + switching}
        elif kind in ("repair buffers", "port buffers", "scan enable tree", "hold buffers"):
            parts = {kind: internal + switching}
        else:
            parts = {"combinational logic": internal + switching}
        for group, value in parts.items():
            by_group[group] += value
            by_unit[unit][group] += value
        by_unit[unit]["leakage"] += leakage

    logic = sum(by_group.values())
    macros = sum(row[1] for row in sram_rows)
    macro_added = args.macro_mw * 1e-3 * len(sram_rows)

    print(args.title)
    print("=" * len(args.title))
    print()
    print("Power by group")
    print("--------------")
    print()
    print("%-26s %10s %8s" % ("group", "mW", "share"))
    for group in GROUPS:
        print("%-26s %10.3f %7.1f%%" % (group, by_group[group] * 1e3, 100 * by_group[group] / logic))
    print("%-26s %10.3f %7.1f%%" % ("logic", logic * 1e3, 100.0))
    print("%-26s %10.3f" % ("SRAM macros, model", macros * 1e3))
    print("%-26s %10.3f" % ("SRAM macros, added", macro_added * 1e3))
    print("%-26s %10.3f" % ("total", (logic + macros + macro_added) * 1e3))
    print()

    print("Power by unit (mW)")
    print("------------------")
    print()
    clock_groups = ["clock tree buffers", "clock gates", "register clock pins"]
    print("%-26s %8s %8s %8s %8s %8s %8s" % ("unit", "tree", "gates", "clk pins", "data", "leakage", "total"))
    for unit in UNITS:
        row = by_unit[unit]
        data = sum(value for group, value in row.items() if group not in clock_groups and group != "leakage")
        total = sum(row.values())
        print("%-26s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" % (unit, row["clock tree buffers"] * 1e3, row["clock gates"] * 1e3,
                                                           row["register clock pins"] * 1e3, data * 1e3,
                                                           row["leakage"] * 1e3, total * 1e3))
    print()

    print("Clock gates: enable duty on the workload")
    print("----------------------------------------")
    print()
    gates = collections.defaultdict(list)
    for name, master in cells.items():
        if master.startswith("ICG"):
            duty = activity.get(name + ".ENA", (None, None))[1]
            if duty is None and not args.estimate:
                print("power breakdown FAILED: no workload activity on %s.ENA" % name)
                return 1
            gates[re.sub(r"\[\d+\]", "[*]", name)].append((duty, sum(power[name][:2])))
    print("%-66s %5s %7s %7s %7s %8s" % ("gates", "count", "mean", "min", "max", "mW"))
    for name, rows in sorted(gates.items(), key=lambda item: -sum(row[1] for row in item[1])):
        duties = [row[0] for row in rows if row[0] is not None]
        if len(duties) < len(rows):
            print("%-66s %5d %7s %7s %7s %8.3f" % (name.replace(".u_cell", ""), len(rows), "new", "", "",
                                                 sum(row[1] for row in rows) * 1e3))
            continue
        print("%-66s %5d %7.3f %7.3f %7.3f %8.3f" % (name.replace(".u_cell", ""), len(rows), sum(duties) / len(duties),
                                                   min(duties), max(duties), sum(row[1] for row in rows) * 1e3))
    print()

    print("SRAM macros: power of the model and access duty")
    print("-----------------------------------------------")
    print()
    print("%-48s %8s %8s %8s %8s" % ("macro", "model mW", "with add", "access", "write"))
    for name, value, ce, we in sram_rows:
        if ce is None or we is None:
            print("power breakdown FAILED: no workload activity on the enables of %s" % name)
            return 1
        print("%-48s %8.3f %8.3f %8.4f %8.4f" % (name.replace(".u_macro", ""), value * 1e3, value * 1e3 + args.macro_mw, ce, we))
    print()

    print("Hold buffers by cause")
    print("---------------------")
    print()
    causes = collections.Counter(hold_causes(layout).values())
    cause_power = collections.Counter()
    cause_area = collections.Counter()
    for name, cause in hold_causes(layout).items():
        cause_power[cause] += sum(power[name])
        master = cells[name]
        cause_area[cause] += sizes[master][0] * sizes[master][1]
    print("%-28s %6s %8s %8s" % ("delayed pin", "count", "mW", "um2"))
    for cause, count in causes.most_common():
        print("%-28s %6d %8.3f %8.1f" % (cause, count, cause_power[cause] * 1e3, cause_area[cause]))
    print()
    print("power breakdown: logic %.2f mW, SRAM macros %.2f mW with %.2f mW added, total %.2f mW" %
          (logic * 1e3, macros * 1e3, macro_added * 1e3, (logic + macros + macro_added) * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
