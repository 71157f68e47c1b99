#!/usr/bin/env python3
import argparse
import re
import sys

RECORDER = re.compile(r"activity recorder: (window opens at|window closes at|end of run at) (\d+)$")
HEADER = re.compile(r"activity counts: tick (\S+) fs, window (\d+) (\d+), scope (\S+), (\d+) nets, (\d+) changes$")


class Unparsed(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip('"'))


def tcl_name(name):
    return re.sub(r'([\\\[\]$"{}])', r"\\\1", name)


# COUNTS OF ONE PART
# A part's counts hold, for each net, the time at 0, 1 and unknown and the toggles within its
# window. The run's own log must give the same window, and the run's end.
def read_part(counts_path, log_path):
    with open(counts_path) as counts:
        header = HEADER.match(counts.readline().rstrip("\n"))
        if not header:
            raise Unparsed("%s: no header line" % counts_path)
        tick, start, end = float(header.group(1)), int(header.group(2)), int(header.group(3))
        nets = {}
        for number, line in enumerate(counts, 2):
            words = line.split()
            if len(words) != 5 or not all(re.fullmatch(r"\d+", word) for word in words[1:]):
                raise Unparsed("%s line %d: not a net's counts: %r" % (counts_path, number, line[:60]))
            low, high, unknown, toggles = map(int, words[1:])
            if low + high + unknown != end - start:
                raise Unparsed("%s: %s: states add up to %d, window %d" % (counts_path, words[0], low + high + unknown, end - start))
            nets[words[0]] = {"T0": low, "T1": high, "TX": unknown, "TC": toggles}
    if len(nets) != int(header.group(5)):
        raise Unparsed("%s: %d nets, the header says %s (file cut short?)" % (counts_path, len(nets), header.group(5)))
    marks = {}
    for text in open(log_path, errors="replace"):
        match = RECORDER.search(text.rstrip("\n"))
        if match:
            marks[match.group(1)] = int(match.group(2))
    if marks.get("window opens at") != start or marks.get("window closes at") != end or "end of run at" not in marks:
        raise Unparsed("%s: the recorder's lines %s do not match the window %d to %d" % (log_path, marks, start, end))
    return {"tick": tick, "start": start, "end": end, "run end": marks["end of run at"], "nets": nets, "path": counts_path}


# WINDOW COVERAGE
# The parts must come from one run (the same end) and cover it from time 0 to its end
# exactly once: each part starts where the one before it ended.
def cover(parts):
    parts = sorted(parts, key=lambda part: part["start"])
    ends = {part["run end"] for part in parts}
    if len(ends) != 1:
        raise Unparsed("the parts come from runs that ended at different times: %s" % sorted(ends))
    if len({part["tick"] for part in parts}) != 1:
        raise Unparsed("the parts have different ticks")
    position = 0
    for part in parts:
        if part["start"] != position:
            raise Unparsed("%s starts at %d, not at %d: %s" % (part["path"], part["start"], position,
                                                             "a gap" if part["start"] > position else "an overlap"))
        position = part["end"]
    if position != ends.pop():
        raise Unparsed("the last part ends at %d, before the run's end" % position)
    names = set(parts[0]["nets"])
    total = {}
    for part in parts:
        if set(part["nets"]) != names:
            raise Unparsed("%s records other nets than %s" % (part["path"], parts[0]["path"]))
        for name, values in part["nets"].items():
            summed = total.setdefault(name, {"T0": 0, "T1": 0, "TX": 0, "TC": 0})
            for key in summed:
                summed[key] += values[key]
    return parts[0]["tick"] * 1e-15, position, total


# PINS OF THE NETLIST
def lef_pins(paths):
    pins = {}
    for path in paths:
        macro, pin = None, None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                pins[macro].append(pin)
            elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                pins[macro].remove(pin)
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return pins


VERILOG = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def netlist_cells(path, top):
    text = open(path).read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise Unparsed("no module %s in %s" % (top, path))
    words = VERILOG.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", match.group(1), flags=re.S))
    words = [plain(word) if word.startswith("\\") else word for word in words]
    ports, instances = [], []
    position = words.index(";") + 1
    while position < len(words):
        statement_end = words.index(";", position)
        statement = words[position:statement_end]
        position = statement_end + 1
        if statement[0] in ("input", "output", "inout"):
            names = [word for word in statement[1:] if word != ","]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                ports += ["%s[%d]" % (name, bit) for name in names[5:] for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports += names
        elif statement[0] in ("wire", "assign", "reg", "supply0", "supply1"):
            continue
        elif len(statement) > 2 and statement[2] == "(":
            instances.append((statement[0], statement[1], connections(statement[3:-1], statement[1])))
        else:
            raise Unparsed("netlist statement not understood: %s" % " ".join(statement[:8]))
    return ports, instances


# A pin's net is a name, a bit of a bus or a constant. A concatenation (a macro's bus) gives
# one net to each bit of the pin, the first element to the highest bit.
def connections(words, instance):
    pins = {}
    position = 0
    while position < len(words):
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or words[position + 2] != "(":
            raise Unparsed("connection of %s not understood: %s" % (instance, " ".join(words[position:position + 6])))
        pin = words[position + 1]
        depth, close = 1, position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(words[close], 0)
            close += 1
        net = words[position + 3:close - 1]
        position = close
        if not net:
            continue
        if len(net) == 1:
            pins[pin] = net[0]
        elif len(net) == 4 and net[1] == "[" and net[3] == "]":
            pins[pin] = "%s[%s]" % (net[0], net[2])
        elif net[0] == "{" and net[-1] == "}":
            elements, element = [], []
            for word in net[1:-1] + [","]:
                if word != ",":
                    element.append(word)
                    continue
                if len(element) == 1:
                    elements.append(element[0])
                elif len(element) == 4 and element[1] == "[" and element[3] == "]":
                    elements.append("%s[%s]" % (element[0], element[2]))
                else:
                    raise Unparsed("bus of %s.%s not understood: %s" % (instance, pin, " ".join(element)))
                element = []
            for bit, element in enumerate(reversed(elements)):
                pins["%s[%d]" % (pin, bit)] = element
        else:
            raise Unparsed("net of %s.%s not understood: %s" % (instance, pin, " ".join(net)))
    return pins


CONSTANT = re.compile(r"\d*'[bB]([01])$")


def main():
    parser = argparse.ArgumentParser(description="Switching activity of a timed run, in the power script's format.")
    parser.add_argument("--part", nargs=2, action="append", required=True, metavar=("COUNTS", "LOG"),
                        help="the net counts of one part of the window, and the log of its run")
    parser.add_argument("--netlist", required=True, help="the simulated netlist")
    parser.add_argument("--top", default="guahayona_ce")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for the pin names")
    parser.add_argument("--minimum", type=float, default=0.999, help="share of the netlist's pins that must be matched")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        parts = [read_part(counts, log) for counts, log in args.part]
        tick, duration, top_nets = cover(parts)
        ports, instances = netlist_cells(args.netlist, args.top)
    except (Unparsed, OSError) as error:
        print("timed activity FAILED: %s" % error)
        return 1
    pins_of = lef_pins(args.lef)
    seconds = duration * tick
    print("timed activity: %d parts cover 0 to %d ticks once: %s" % (len(parts), duration,
          ", ".join("%d-%d" % (part["start"], part["end"]) for part in sorted(parts, key=lambda part: part["start"]))))

    # MATCH
    # A cell pin takes the activity of its net.
    lines, missing, open_pins, matched, unknown_x = [], [], [], 0, 0
    expected = 0
    for port in ports:
        expected += 1
        if port not in top_nets:
            missing.append(port)
            continue
        matched += 1
        lines.append((port, top_nets[port]))
    high = {"T0": 0, "T1": duration, "TC": 0}
    low = {"T0": duration, "T1": 0, "TC": 0}
    for cell, name, nets in instances:
        if cell not in pins_of:
            print("timed activity FAILED: cell %s of %s is in no LEF" % (cell, name))
            return 1
        for pin in pins_of[cell]:
            if pin not in nets:
                open_pins.append(name + "." + pin)
                continue
            net = nets[pin]
            constant = CONSTANT.match(net)
            values = (high if constant.group(1) == "1" else low) if constant else top_nets.get(net)
            expected += 1
            if values is None:
                missing.append(name + "." + pin)
                continue
            matched += 1
            lines.append((name + "." + pin, values))
    # Every net of the run must be one that the netlist connects, or the run simulated
    # another netlist.
    used = set(ports) | {net for _, _, nets in instances for net in nets.values() if net}
    strangers = sorted(set(top_nets) - used)
    if strangers:
        print("timed activity FAILED: %d nets of the run are not in %s, such as %s"
              % (len(strangers), args.netlist, ", ".join(strangers[:3])))
        return 1
    with open(args.output, "w") as out:
        for name, values in lines:
            known = values["T0"] + values["T1"]
            duty = values["T1"] / known if known else 0.0
            unknown_x += values.get("TX", 0) > 0
            out.write('set "::so::activity(%s)" {%g %g}\n' % (tcl_name(name), values["TC"] / seconds, duty))

    share = matched / expected if expected else 0.0
    print("timed activity: window %.3f ns, %d of %d connected pins and ports matched (%.2f%%), %d with unknown time"
          % (seconds * 1e9, matched, expected, 100 * share, unknown_x))
    print("timed activity: %d open pins left to the timer, such as %s" % (len(open_pins), ", ".join(open_pins[:3])))
    if missing:
        print("timed activity: %d pins unmatched, such as %s" % (len(missing), ", ".join(missing[:5])))
    if share < args.minimum:
        print("timed activity FAILED: %.2f%% of the pins matched, at least %.2f%% needed"
              % (100 * share, 100 * args.minimum))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
