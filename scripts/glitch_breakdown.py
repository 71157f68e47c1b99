#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timed_activity import Unparsed, netlist_cells, read_part

LANE_REGISTER = re.compile(r"u_core\.u_lane_array\.g_group\[(\d+)\]\.u_group\.g_lane\[(\d+)\]\.u_lane\."
                           r"(lane_command|sample|sum_i|sum_q|carry_i|carry_q)(?:\[(\d+)\])?\$_DFF")
REGISTER = re.compile(r"(SDF|DFF)")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)")
SUM_CELL = re.compile(r"(XOR|XNOR)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
COMMAND_FIELDS = {5: "symbol", 4: "symbol", 3: "shift", 2: "accumulate", 1: "first", 0: "drain"}
CLASSES = ["broadcast symbol", "broadcast enables", "sign select outputs", "first-cycle load",
           "lower adder sums", "lower adder carries", "upper adder sums", "upper adder carries",
           "accumulator inputs", "lane register outputs", "rest of the lanes", "outside the lanes"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro, pin = None, None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return directions


def lane_register(name):
    match = LANE_REGISTER.match(name)
    if not match:
        return None
    group, lane, kind, bit = match.groups()
    lane_id = int(group) * 12 + int(lane)
    if kind == "lane_command":
        kind = COMMAND_FIELDS[int(bit)]
    return lane_id, kind, int(bit) if bit is not None else 0


# NETLIST GRAPH
class Netlist:
    def __init__(self, path, lefs):
        directions = lef_directions(lefs)
        self.ports, instances = netlist_cells(path, "guahayona_ce")
        self.cell, self.driver, self.loads, self.inputs, self.outputs = {}, {}, collections.defaultdict(list), {}, {}
        self.pin_net = {}
        for master, name, pins in instances:
            if master not in directions:
                raise Unparsed("cell %s of %s is in no LEF" % (master, name))
            self.cell[name] = master
            self.inputs[name], self.outputs[name] = [], []
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise Unparsed("pin %s of %s has no direction in the LEF" % (pin, master))
                self.pin_net[(name, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))

    def combinational(self, name):
        master = self.cell[name]
        return not (REGISTER.match(master) or master.startswith(("ICG", "fakeram")) or PHYSICAL.match(master))


# SOURCES OF A NET
# The lane registers that reach a net through logic, each as (lane, kind, bit). Any other
# register, macro or port is "outside".
def sources_of(netlist):
    sources = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in sources:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or re.fullmatch(r"\d*'[bB][01]", current):
                sources[current] = frozenset() if driver is None and current not in netlist.ports else frozenset({"outside"})
                stack.pop()
                continue
            name = driver[0]
            if not netlist.combinational(name):
                register = lane_register(name)
                sources[current] = frozenset({register}) if register else frozenset({"outside"})
                stack.pop()
                continue
            pending = [input_net for pin, input_net in netlist.inputs[name] if input_net not in sources]
            if pending:
                stack.extend(pending)
                continue
            found = set()
            for pin, input_net in netlist.inputs[name]:
                found |= sources[input_net]
            sources[current] = frozenset(found)
            stack.pop()

    for net in list(netlist.driver) + list(netlist.ports):
        visit(net)
    return sources


# CLASS OF A NET
def classify(netlist, sources):
    accumulator_regs = {"sum_i", "sum_q", "carry_i", "carry_q"}
    classes = {}
    accumulator_inputs, sample_inputs = set(), set()
    for name, master in netlist.cell.items():
        register = lane_register(name)
        if not register or register[1] not in accumulator_regs | {"sample"}:
            continue
        found = accumulator_inputs if register[1] in accumulator_regs else sample_inputs
        net = netlist.pin_net.get((name, "D"))
        # buffers in front of the D pin carry the same net's value
        while net is not None:
            found.add(net)
            driver = netlist.driver.get(net)
            if not driver or not PASS_THROUGH.match(netlist.cell[driver[0]]) or len(netlist.loads[net]) != 1:
                break
            net = netlist.inputs[driver[0]][0][1]

    def own(found):
        return [token for token in found if token != "outside"]

    def adder_kind(name, pin, net):
        master = netlist.cell[name]
        if master.startswith(("FA", "HA")):
            return "sums" if pin == "SN" else "carries"
        if PASS_THROUGH.match(master):
            return None
        return "sums" if SUM_CELL.match(master) else "carries"

    pending = []
    for net in list(netlist.driver) + list(netlist.ports):
        if net in netlist.ports and net not in netlist.driver:
            classes[net] = "outside the lanes"
            continue
        name, pin = netlist.driver[net]
        register = lane_register(name)
        found = sources[net]
        tokens = own(found)
        if net in accumulator_inputs:
            classes[net] = "accumulator inputs"
        elif net in sample_inputs and not register:
            classes[net] = "rest of the lanes"
        elif register:
            if register[1] == "symbol":
                classes[net] = "broadcast symbol"
            elif register[1] in ("shift", "accumulate", "first", "drain"):
                classes[net] = "broadcast enables"
            else:
                classes[net] = "lane register outputs"
        elif not netlist.combinational(name):
            lane_cell = name.startswith("u_core.u_lane_array.")
            classes[net] = "rest of the lanes" if lane_cell else "outside the lanes"
        elif not tokens or "outside" in found:
            classes[net] = "rest of the lanes" if tokens else "outside the lanes"
        else:
            kinds = {token[1] for token in tokens}
            lanes = {token[0] for token in tokens}
            accumulator = {token for token in tokens if token[1] in accumulator_regs}
            if kinds <= {"symbol"}:
                classes[net] = "broadcast symbol"
            elif kinds <= {"symbol", "shift", "accumulate", "first", "drain"}:
                classes[net] = "broadcast enables"
            elif "sample" in kinds and not accumulator:
                classes[net] = "sign select outputs"
            elif len(lanes) > 1 and kinds <= accumulator_regs | {"drain"}:
                classes[net] = "rest of the lanes"
            elif len(accumulator) == 1 and kinds <= accumulator_regs:
                classes[net] = "lane register outputs"
            elif len(accumulator) == 1 and kinds <= accumulator_regs | {"first"}:
                classes[net] = "first-cycle load"
            else:
                part = "lower" if kinds & {"sample", "symbol"} else "upper"
                kind = adder_kind(name, pin, net)
                if kind is None:
                    pending.append((net, part))
                else:
                    classes[net] = "%s adder %s" % (part, kind)
    # An inverter or buffer in the adder takes the class of the net it follows.
    for net, part in pending:
        seen = set()
        current = net
        while current not in classes and current not in seen:
            seen.add(current)
            name = netlist.driver[current][0]
            current = netlist.inputs[name][0][1]
        classes[net] = classes.get(current, "%s adder carries" % part)
        if not classes[net].startswith(part):
            classes[net] = "%s adder %s" % (part, classes[net].rsplit(" ", 1)[1])
    for net in netlist.loads:
        classes.setdefault(net, "outside the lanes")
    return classes


# ACTIVITY FILES
def read_activity(path):
    lines = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Unparsed("%s line %d: not an activity line: %r" % (path, number, line[:60]))
            lines.append((match.group(1), line))
    if not lines:
        raise Unparsed("%s: no activity" % path)
    return lines


def net_of_entry(netlist, entry):
    name = re.sub(r"\\(.)", r"\1", entry)
    if name in netlist.ports:
        return name
    instance, _, pin = name.rpartition(".")
    if (instance, pin) not in netlist.pin_net:
        raise Unparsed("activity entry %s is no pin of the netlist" % name)
    return netlist.pin_net[(instance, pin)]


def mixed_activity(netlist, classes, zero, timed, directory):
    if [entry for entry, _ in zero] != [entry for entry, _ in timed]:
        raise Unparsed("the zero-delay and timed activity files list other pins")
    files = {}
    for name in CLASSES:
        path = os.path.join(directory, name.replace(" ", "_").replace("-", "_"), "activity.tcl")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        files[name] = path
    outputs = {name: open(path, "w") for name, path in files.items()}
    for (entry, zero_line), (_, timed_line) in zip(zero, timed):
        net = net_of_entry(netlist, entry)
        owner = classes.get(net, "outside the lanes") if not re.fullmatch(r"\d*'[bB][01]", net) else None
        for name, output in outputs.items():
            output.write(timed_line if owner == name else zero_line)
    for output in outputs.values():
        output.close()
    return files


# POWER OF ONE ACTIVITY FILE
def run_power(command, environment, activity, table):
    settings = dict(os.environ, POWER_ACTIVITY=activity, POWER_TABLE=table, **environment)
    with open(table + ".log", "w") as log:
        status = subprocess.call(shlex.split(command), env=settings, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(table + ".json"):
        raise Unparsed("power analysis of %s ended with %d, see %s.log" % (activity, status, table))
    return read_power(table + ".json")


def read_power(path):
    logic, macros = [0.0, 0.0, 0.0], 0.0
    for item in json.load(open(path)):
        values = (item["internal"], item["switching"], item["leakage"])
        if ".u_macro" in item["name"]:
            macros += sum(values)
        else:
            logic = [total + value for total, value in zip(logic, values)]
    return {"internal": logic[0], "switching": logic[1], "leakage": logic[2], "logic": sum(logic), "macros": macros}


# ARRIVALS
def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        header = source.readline()
        if not header.startswith("arrivals: ps after the rising edge at clk"):
            raise Unparsed("%s: no header line" % path)
        count = None
        for number, line in enumerate(source, 2):
            words = line.split()
            if words[:1] == ["arrivals:"] and len(words) == 3 and words[2] == "pins":
                count = int(words[1])
                continue
            if len(words) != 5 or not all(re.fullmatch(r"-?\d+\.\d|none", word) for word in words[1:]):
                raise Unparsed("%s line %d: not a pin's arrivals: %r" % (path, number, line[:60]))
            values = [None if word == "none" else float(word) for word in words[1:]]
            arrivals[words[0]] = values
    if count is None or count != len(arrivals):
        raise Unparsed("%s: %d pins, the last line says %s (file cut short?)" % (path, len(arrivals), count))
    return arrivals


def percentiles(values, points=(5, 25, 50, 75, 95, 100)):
    values = sorted(values)
    if not values:
        return [None] * len(points)
    return [values[min(len(values) - 1, int(round(point / 100 * (len(values) - 1))))] for point in points]


def table_row(label, values, width=34):
    text = "%-*s" % (width, label)
    for value in values:
        text += " %8s" % ("" if value is None else ("%.1f" % value if isinstance(value, float) else value))
    return text


def main():
    parser = argparse.ArgumentParser(description="Glitch power of the lane array by net class, from the timed and "
                                                 "zero-delay activity of one window, with the arrival spread of each class.")
    parser.add_argument("--netlist", required=True, help="the simulated netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for the pin directions")
    parser.add_argument("--timed", nargs=3, required=True, metavar=("COUNTS", "LOG", "ACTIVITY"),
                        help="net counts, run log and activity file of the timed run")
    parser.add_argument("--zero", nargs=3, required=True, metavar=("COUNTS", "LOG", "ACTIVITY"),
                        help="the same of the zero-delay run")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--power-command", required=True, help="runs the power analysis script")
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--arrivals", required=True, help="pin arrivals from the timer at TT without derates")
    parser.add_argument("--signoff", required=True, help="sign-off's zero-delay breakdown of the same layout")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--output", required=True, help="folder for the class files and power runs")
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.database, args.parasitics, args.arrivals, args.signoff] + args.lef + args.timed + args.zero:
            if not os.path.exists(path):
                raise Unparsed("no file %s" % path)
        signoff = [float(match.group(1)) for match in re.finditer(r"^logic\s+([0-9.]+)\s", open(args.signoff).read(), re.M)]
        if len(signoff) != 1:
            raise Unparsed("%s: no logic line in its group table" % args.signoff)
        timed_part = read_part(args.timed[0], args.timed[1])
        zero_part = read_part(args.zero[0], args.zero[1])
        if (timed_part["start"], timed_part["end"]) != (zero_part["start"], zero_part["end"]):
            raise Unparsed("the timed and zero-delay counts cover other windows")
        if set(timed_part["nets"]) != set(zero_part["nets"]):
            raise Unparsed("the timed and zero-delay counts hold other nets")
        netlist = Netlist(args.netlist, args.lef)
        strangers = sorted(set(timed_part["nets"]) - set(netlist.driver) - set(netlist.loads) - set(netlist.ports))
        if strangers:
            raise Unparsed("%d nets of the runs are not in %s, such as %s" % (len(strangers), args.netlist, strangers[0]))
        sources = sources_of(netlist)
        classes = classify(netlist, sources)
        arrivals = read_arrivals(args.arrivals)
        os.makedirs(args.output, exist_ok=True)
        files = mixed_activity(netlist, classes, read_activity(args.zero[2]), read_activity(args.timed[2]), args.output)
    except (Unparsed, OSError, ValueError) as error:
        print("glitch breakdown FAILED: %s" % error)
        return 1

    cycles = (timed_part["end"] - timed_part["start"]) * timed_part["tick"] * 1e-15 / (args.period_ns * 1e-9)
    with open(os.path.join(args.output, "classes.txt"), "w") as out:
        for net in sorted(timed_part["nets"]):
            out.write("%s %s\n" % (net, classes.get(net, "outside the lanes").replace(" ", "_")))

    # PRICING
    # Each class is priced by the power script on the zero-delay activity with the pins of
    # that class's nets given their timed activity, against the zero-delay activity alone.
    environment = {"CLOCK_PERIOD_PS": "%g" % (args.period_ns * 1000), "PLATFORM_DIR": args.platform,
                   "POWER_DATABASE": args.database, "POWER_PARASITICS": args.parasitics}
    runs = {"zero": args.zero[2], "timed": args.timed[2]}
    runs.update(files)
    try:
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            futures = {name: pool.submit(run_power, args.power_command, environment, path,
                                         os.path.join(os.path.dirname(path) if name in files else args.output,
                                                      "power" if name in files else name))
                       for name, path in runs.items()}
            power = {name: future.result() for name, future in futures.items()}
    except Unparsed as error:
        print("glitch breakdown FAILED: %s" % error)
        return 1

    nets = collections.Counter()
    toggles = collections.defaultdict(lambda: [0, 0])
    for net, values in timed_part["nets"].items():
        name = classes.get(net, "outside the lanes")
        nets[name] += 1
        toggles[name][0] += zero_part["nets"][net]["TC"]
        toggles[name][1] += values["TC"]

    base = power["zero"]
    whole = power["timed"]["logic"] - base["logic"]
    print("Glitch power by net class, %.0f cycles at %.3f ns, TT" % (cycles, args.period_ns))
    print()
    print("%-26s %6s %10s %10s %10s %8s %8s %8s %7s" % ("class", "nets", "zero/cyc", "timed/cyc", "extra/cyc",
                                                        "switch", "internal", "mW", "share"))
    totals = [0, 0, 0, 0.0, 0.0, 0.0]
    for name in CLASSES:
        zero_count, timed_count = toggles[name]
        run = power[name]
        switching = (run["switching"] - base["switching"]) * 1e3
        internal = (run["internal"] - base["internal"]) * 1e3
        added = (run["logic"] - base["logic"]) * 1e3
        print("%-26s %6d %10.1f %10.1f %10.1f %8.3f %8.3f %8.3f %6.1f%%" % (
            name, nets[name], zero_count / cycles, timed_count / cycles, (timed_count - zero_count) / cycles,
            switching, internal, added, 100 * added / (whole * 1e3)))
        for position, value in enumerate([nets[name], zero_count, timed_count, switching, internal, added]):
            totals[position] += value
    print("%-26s %6d %10.1f %10.1f %10.1f %8.3f %8.3f %8.3f %6.1f%%" % (
        "sum of the classes", totals[0], totals[1] / cycles, totals[2] / cycles, (totals[2] - totals[1]) / cycles,
        totals[3], totals[4], totals[5], 100 * totals[5] / (whole * 1e3)))
    print("%-26s %6s %10s %10s %10s %8.3f %8.3f %8.3f %7s" % (
        "timed against zero-delay", "", "", "", "", (power["timed"]["switching"] - base["switching"]) * 1e3,
        (power["timed"]["internal"] - base["internal"]) * 1e3, whole * 1e3, ""))
    print()
    print("glitch breakdown: logic %.3f mW at zero delay and %.3f mW under delays, %+.3f mW; classes sum to %+.3f mW "
          "(%.1f%%); SRAM macros %+.3f mW" % (base["logic"] * 1e3, power["timed"]["logic"] * 1e3, whole * 1e3,
                                             totals[5], 100 * totals[5] / (whole * 1e3),
                                             (power["timed"]["macros"] - base["macros"]) * 1e3))
    print("glitch breakdown: against sign-off's zero-delay %.3f mW the timed run adds %+.3f mW; sign-off's figure "
          "plus the method's own difference is %.3f mW" % (signoff[0], power["timed"]["logic"] * 1e3 - signoff[0],
                                                          signoff[0] + whole * 1e3))
    print()

    # BIT POSITIONS
    # Toggles of the accumulator inputs (the nets on the sum registers' D pins), by bit,
    # over the 192 sums, with the median earliest and latest arrival at the D pin, counted
    # from the mean clock arrival at the lane registers.
    clock = [arrivals[name + ".CLK"][0] for name in netlist.cell if lane_register(name) and name + ".CLK" in arrivals]
    if not clock:
        print("glitch breakdown FAILED: no clock arrival at the lane registers in %s" % args.arrivals)
        return 1
    edge = sum(clock) / len(clock)
    print("Accumulator inputs by bit, toggles a cycle a sum, and arrival at the D pin (ps)")
    print()
    print("%-6s %8s %8s %8s %9s %9s" % ("bit", "zero", "timed", "extra", "earliest", "latest"))
    by_bit = collections.defaultdict(lambda: [0, 0, 0, [], []])
    for name in netlist.cell:
        register = lane_register(name)
        if register and register[1] in ("sum_i", "sum_q", "carry_i", "carry_q"):
            net = netlist.pin_net[(name, "D")]
            bit = register[2] if register[1].startswith("sum") else "carry"
            by_bit[bit][0] += zero_part["nets"][net]["TC"]
            by_bit[bit][1] += timed_part["nets"][net]["TC"]
            by_bit[bit][2] += 1
            values = arrivals.get(name + ".D", [None] * 4)
            if None not in values:
                by_bit[bit][3].append(min(values[2:]) - edge)
                by_bit[bit][4].append(max(values[:2]) - edge)
    for bit in list(range(20)) + ["carry"]:
        zero_count, timed_count, count, earliest, latest = by_bit[bit]
        print("%-6s %8.3f %8.3f %8.3f %9.1f %9.1f" % (bit, zero_count / cycles / count, timed_count / cycles / count,
                                                      (timed_count - zero_count) / cycles / count,
                                                      percentiles(earliest, (50,))[0], percentiles(latest, (50,))[0]))
    print()

    # ARRIVAL SPREAD
    # Each class's driving cells: the latest arrival at each input pin, and the spread
    # between a cell's earliest and latest input, counted from the same mean clock arrival.
    print("Arrival at the lanes, ps after the mean clock arrival at the lane registers (%.1f ps after clk)" % edge)
    print()
    print(table_row("latest arrival of the nets", ["p5", "p25", "p50", "p75", "p95", "max"]))
    for name in CLASSES[:9]:
        settled = []
        for net, owner in classes.items():
            driver = netlist.driver.get(net)
            values = arrivals.get("%s.%s" % driver) if owner == name and driver else None
            if values and None not in values[:2]:
                settled.append(max(values[:2]) - edge)
        print(table_row(name, percentiles(settled)))
    print()
    print(table_row("latest arrival at the inputs", ["p5", "p25", "p50", "p75", "p95", "max"]))
    spreads = {}
    for name in CLASSES[:9]:
        latest, spread = [], []
        for net, owner in classes.items():
            if owner != name or net not in netlist.driver:
                continue
            cell = netlist.driver[net][0]
            if not netlist.combinational(cell):
                continue
            times = []
            for pin, input_net in netlist.inputs[cell]:
                values = arrivals.get("%s.%s" % (cell, pin))
                if values is None or values[0] is None:
                    continue
                times.append(max(value for value in values[:2] if value is not None) - edge)
            if times:
                latest.extend(times)
                spread.append(max(times) - min(times))
        spreads[name] = spread
        print(table_row(name, percentiles(latest)))
    print()
    print(table_row("spread of a cell's inputs", ["p5", "p25", "p50", "p75", "p95", "max"]))
    for name in CLASSES[:9]:
        print(table_row(name, percentiles(spreads[name])))
    print()
    print(table_row("lane register outputs", ["p5", "p25", "p50", "p75", "p95", "max"]))
    outputs = collections.defaultdict(list)
    for name in netlist.cell:
        register = lane_register(name)
        values = [value for value in arrivals.get(name + ".QN", [None, None])[:2] if value is not None]
        if register and values:
            kind = register[1].split("_")[0]
            outputs[kind].append(max(values) - edge)
    for kind in ["symbol", "shift", "accumulate", "first", "drain", "sample", "sum", "carry"]:
        print(table_row(kind, percentiles(outputs[kind])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
