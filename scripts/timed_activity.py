#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(\()|(\))|("(?:[^"\\]|\\.)*")|((?:[^\s()"\\]|\\.)+))')
STATES = {"T0", "T1", "TX", "TZ", "TC", "IG", "TB"}
TIMESCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class Unparsed(Exception):
    pass


def tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise Unparsed("line %d: cannot read %r" % (line, text[position:position + 40]))
        position = match.end()
        opening, closing, quoted, word = match.groups()
        yield "(" if opening else ")" if closing else quoted if quoted else word


def tree(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise Unparsed("a closing parenthesis without its opening one")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise Unparsed("%d parentheses left open (file cut short?)" % (len(stack) - 1))
    if len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["SAIFILE"]:
        raise Unparsed("not one SAIFILE form")
    return stack[0][0]


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip('"'))


def tcl_name(name):
    return re.sub(r'([\\\[\]$"{}])', r"\\\1", name)


def number(text, what):
    if not re.fullmatch(r"\d+", text):
        raise Unparsed("%s: %r is not a count" % (what, text))
    return int(text)


# NET ENTRIES
# One entry is (NAME (T0 n) (T1 n) (TX n) (TC n)), and the states must add up to the
# duration, which also catches a file whose numbers were damaged.
def net_entries(form, where, duration):
    entries = {}
    for entry in form[1:]:
        if not isinstance(entry, list) or not entry or isinstance(entry[0], list):
            raise Unparsed("%s: a net entry without a name: %r" % (where, entry))
        name = plain(entry[0])
        values = {}
        for item in entry[1:]:
            if not isinstance(item, list) or len(item) != 2 or item[0] not in STATES:
                raise Unparsed("%s.%s: unknown field %r" % (where, name, item))
            values[item[0]] = number(item[1], "%s.%s %s" % (where, name, item[0]))
        if "TC" not in values or "T0" not in values or "T1" not in values:
            raise Unparsed("%s.%s: T0, T1 or TC missing" % (where, name))
        states = values["T0"] + values["T1"] + values.get("TX", 0) + values.get("TZ", 0)
        if states != duration:
            raise Unparsed("%s.%s: states add up to %d, duration %d" % (where, name, states, duration))
        entries[name] = values
    return entries


def instance_parts(form, where):
    names = [item for item in form[1:] if not isinstance(item, list)]
    if not names:
        raise Unparsed("%s: an instance without a name" % where)
    nets, children = {}, []
    for item in form[1:]:
        if isinstance(item, list):
            if item[:1] in (["NET"], ["PORT"]):
                nets[item[0]] = nets.get(item[0], []) + [item]
            elif item[:1] == ["INSTANCE"]:
                children.append(item)
            else:
                raise Unparsed("%s: unknown form %r" % (where, item[:1]))
    return plain(names[-1]), nets, children


def read_saif(path, scope):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unparsed(str(error))
    saif = tree(text)
    header = {}
    instances = []
    for item in saif[1:]:
        if not isinstance(item, list) or not item:
            raise Unparsed("stray text %r at the top" % item)
        if item[0] == "INSTANCE":
            instances.append(item)
        elif item[0] in ("SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "PROGRAM_VERSION", "DATE",
                         "VENDOR", "VERSION", "DIVIDER", "TIMESCALE", "DURATION"):
            header[item[0]] = item[1:]
        else:
            raise Unparsed("unknown header form %r" % item[0])
    if len(header.get("TIMESCALE", [])) != 2 or header["TIMESCALE"][1] not in TIMESCALE:
        raise Unparsed("no TIMESCALE")
    if len(header.get("DURATION", [])) != 1:
        raise Unparsed("no DURATION")
    tick = number(header["TIMESCALE"][0], "TIMESCALE") * TIMESCALE[header["TIMESCALE"][1]]
    duration = number(header["DURATION"][0], "DURATION")
    if duration == 0:
        raise Unparsed("zero duration")

    # Walk down to the netlist's top, then read its nets and one level of cells below it.
    # Deeper levels are the nets inside the cell models.
    level = instances
    where = ""
    for part in scope.split("."):
        found = [form for form in level if instance_parts(form, where)[0] == part]
        if len(found) != 1:
            raise Unparsed("scope %s not found at %s" % (scope, where or "the top"))
        where = (where + "." + part).lstrip(".")
        _, nets, level = instance_parts(found[0], where)
    top_nets = {}
    for form in sum(nets.values(), []):
        top_nets.update(net_entries(form, where, duration))
    cells = {}
    for form in level:
        name, nets, _ = instance_parts(form, where)
        cells[name] = {}
        for item in sum(nets.values(), []):
            cells[name].update(net_entries(item, where + "." + name, duration))
    return tick, duration, top_nets, cells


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


# A pin's net is a name, a bit of a bus or a constant. A concatenation (a macro's bus) is
# kept whole, and the macro's pins are read from the run's own entries for the macro.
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
        elif net[0] == "{":
            pins[pin] = None
        else:
            raise Unparsed("net of %s.%s not understood: %s" % (instance, pin, " ".join(net)))
    return pins


CONSTANT = re.compile(r"\d*'[bB]([01])$")


def main():
    parser = argparse.ArgumentParser(description="Switching activity of a timed run, in the power script's format.")
    parser.add_argument("--saif", required=True, help="the simulator's activity file")
    parser.add_argument("--scope", required=True, help="the netlist's instance in the run")
    parser.add_argument("--netlist", required=True, help="the simulated netlist")
    parser.add_argument("--top", default="guahayona_ce")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for the pin names")
    parser.add_argument("--minimum", type=float, default=0.999, help="share of the netlist's pins that must be matched")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        tick, duration, top_nets, cells = read_saif(args.saif, args.scope)
        ports, instances = netlist_cells(args.netlist, args.top)
    except (Unparsed, OSError) as error:
        print("timed activity FAILED: %s: %s" % (args.saif, error))
        return 1
    pins_of = lef_pins(args.lef)
    seconds = duration * tick

    # MATCH
    # A cell pin takes the activity of its net. The run keeps entries of its own only for
    # the macros, whose models are modules rather than library cells.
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
            bus = re.match(r"(\w+)\[\d+\]$", pin)
            if name in cells:
                values = cells[name].get(pin)
            elif pin not in nets and not (bus and bus.group(1) in nets):
                open_pins.append(name + "." + pin)
                continue
            else:
                net = nets.get(pin)
                constant = CONSTANT.match(net or "")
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
    glitches = sum(values.get("IG", 0) for _, values in lines)
    with open(args.output, "w") as out:
        for name, values in lines:
            known = values["T0"] + values["T1"]
            duty = values["T1"] / known if known else 0.0
            unknown_x += values.get("TX", 0) > 0
            out.write('set "::so::activity(%s)" {%g %g}\n' % (tcl_name(name), values["TC"] / seconds, duty))

    share = matched / expected if expected else 0.0
    print("timed activity: window %.3f ns, %d of %d connected pins and ports matched (%.2f%%), %d with unknown time, "
          "%d glitch counts, %d cells in the run not in the netlist"
          % (seconds * 1e9, matched, expected, 100 * share, unknown_x, glitches,
             len(set(cells) - {name for _, name, _ in instances})))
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
