#!/usr/bin/env python3
import argparse
import ast
import glob
import gzip
import json
import os
import random
import re
import sys
import time

# LIBERTY
LIBRARY_PATTERNS = [
    "asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
    "fakeram_256x128.lib",
]

CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
PIN_HEADER = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)", re.M)
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"", re.M)
STATEFUL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text, None for a state output
        self.stateful = False


def read_liberty(folder, wanted):
    cells = {}
    paths = []
    for pattern in LIBRARY_PATTERNS:
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if not found:
            sys.exit("eco_taps: no library matches %s in %s" % (pattern, folder))
        paths += found
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        headers = list(CELL_HEADER.finditer(text))
        for index, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[header.end():end]
            cell = Cell(name)
            cell.stateful = bool(STATEFUL.search(body))
            pins = list(PIN_HEADER.finditer(body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = DIRECTION.search(pin_body)
                if not direction:
                    continue
                function = FUNCTION.search(pin_body)
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
            # A cell with an output that has no function (a memory) is a box, like a flop.
            cell.stateful = cell.stateful or None in cell.outputs.values()
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        sys.exit("eco_taps: no library describes %s" % ", ".join(missing))
    return cells


# Liberty functions become Python expressions over big integers, one bit a vector.
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            inner = alternative()
            if take() != ")":
                raise ValueError(text)
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif token in inputs:
            value = "v[%d]" % inputs.index(token)
        else:
            raise ValueError("%s: unknown pin %s" % (text, token))
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    def product():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return "(%s)" % " & ".join(terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(%s)" % " ^ ".join(terms) if len(terms) > 1 else terms[0]

    def alternative():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return "(%s)" % " | ".join(terms) if len(terms) > 1 else terms[0]

    expression = alternative()
    if position != len(tokens):
        raise ValueError(text)
    return expression


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))
    return tokens


class Netlist:
    def __init__(self):
        self.ports = {}         # name -> (direction, [bit net names])
        self.instances = []     # (cell, name, {pin: [nets]})
        self.assigns = []       # (target net, source net)


def read_netlist(path):
    tokens = tokenize(open(path).read())
    netlist = Netlist()
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            sys.exit("eco_taps: %s: expected %s near token %d, found %s" % (path, value, position, tokens[position][1]))
        position += 1

    def net_list():
        # One connection: a net, a bit or range of a bus, a constant or a concatenation.
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            nets = []
            while tokens[position][1] != "}":
                nets += net_list()
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return nets
        position += 1
        if kind == "const":
            width, digits = value.split("'")
            bits = bin(int(digits[1:], 16 if digits[0] == "h" else 2 if digits[0] == "b" else 10))[2:]
            bits = bits.zfill(int(width))[-int(width):]
            return ["1'b" + bit for bit in bits]
        if tokens[position][1] == "[":
            position += 1
            high = int(tokens[position][1])
            position += 1
            low = high
            if tokens[position][1] == ":":
                low = int(tokens[position + 1][1])
                position += 2
            expect("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
        if value in widths:
            high, low = widths[value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
        return [value]

    while position < len(tokens) and tokens[position][1] != "module":
        position += 1
    expect("module")
    position += 1
    while tokens[position][1] != ";":
        position += 1
    position += 1
    widths = {}

    while tokens[position][1] != "endmodule":
        keyword = tokens[position][1]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position][1] == "[":
                width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while tokens[position][1] != ";":
                if tokens[position][1] != ",":
                    name = tokens[position][1]
                    if width:
                        widths[name] = width
                    if keyword != "wire":
                        high, low = width if width else (None, None)
                        bits = [name] if width is None else \
                            ["%s[%d]" % (name, bit) for bit in range(high, low + (-1 if high >= low else 1), -1 if high >= low else 1)]
                        netlist.ports[name] = (keyword, bits)
                position += 1
            position += 1
        elif keyword == "assign":
            position += 1
            target = net_list()
            expect("=")
            source = net_list()
            expect(";")
            if len(target) != len(source):
                sys.exit("eco_taps: %s: assign of unequal widths" % path)
            netlist.assigns += list(zip(target, source))
        else:
            cell = keyword
            name = tokens[position + 1][1]
            position += 2
            if tokens[position][1] == "#":
                sys.exit("eco_taps: %s: parameters on instance %s" % (path, name))
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                pins[pin] = net_list() if tokens[position][1] != ")" else []
                expect(")")
            position += 1
            expect(";")
            netlist.instances.append((cell, name, pins))
    return netlist


# PLACEMENT
PLACED = re.compile(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_placement(path):
    places = {}
    for line in open(path):
        match = PLACED.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


# REGISTER NAMES
# Synthesis keeps the RTL name of every register and adds the kind of flop after a dollar sign
# (u_regs.overrun_seen$_DFF_P_).
def register_name(instance):
    return instance.split("$")[0]


def expand(name):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return ["%s[%d]" % (base, bit) for bit in range(high, low + step, step)]


# MODEL
class Model:
    def __init__(self, netlist, cells):
        self.driver = {}        # net -> (instance index, pin) or ("assign", source)
        self.variables = {}     # register, port bit or box output -> its net
        self.constants = {"1'b0": 0, "1'b1": 1}
        self.cells = cells
        self.netlist = netlist
        self.buffers = {}       # net -> (input net, inverted) for buffers, inverters and assigns

        free = {}               # net -> (variable, inverted)
        for name, (direction, bits) in netlist.ports.items():
            if direction == "input":
                for bit in bits:
                    free[bit] = (bit, False)
                    self.variables[bit] = bit
        for index, (cell_name, instance, pins) in enumerate(netlist.instances):
            cell = cells[cell_name]
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell.outputs:
                        if net in self.driver:
                            sys.exit("eco_taps: net %s has two drivers" % net)
                        self.driver[net] = (index, pin)
            if cell.stateful:
                for pin, nets in pins.items():
                    if pin not in cell.outputs:
                        continue
                    if len(nets) == 1 and pin in ("Q", "QN") and "$" in instance:
                        variable = register_name(instance)
                        free[nets[0]] = (variable, pin == "QN")
                        self.variables[variable] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            variable = "%s/%s[%d]" % (instance, pin, bit) if len(nets) > 1 else "%s/%s" % (instance, pin)
                            free[net] = (variable, False)
                            self.variables[variable] = net
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source)
            self.buffers[target] = (source, False)
        self.free = free

        # Levelize the combinational cells.
        compiled = {}
        pending = {}
        ready = []
        waiting = {}
        for index, (cell_name, instance, pins) in enumerate(netlist.instances):
            cell = cells[cell_name]
            if cell.stateful:
                continue
            # Spare gates leave their outputs open and feed nothing.
            if not any(pins.get(pin) for pin in cell.outputs):
                continue
            if cell_name not in compiled:
                compiled[cell_name] = {}
                for pin, function in cell.outputs.items():
                    if function is None:
                        sys.exit("eco_taps: output %s of %s has no function" % (pin, cell_name))
                    compiled[cell_name][pin] = compile(compile_function(function, cell.inputs), cell_name, "eval")
                if len(cell.inputs) == 1 and len(cell.outputs) == 1:
                    function = list(cell.outputs.values())[0].replace(" ", "")
                    pin = cell.inputs[0]
                    if function in (pin, "(%s)" % pin):
                        compiled[cell_name]["buffer"] = False
                    elif function in ("!%s" % pin, "(!%s)" % pin, "!(%s)" % pin):
                        compiled[cell_name]["buffer"] = True
            if "buffer" in compiled[cell_name]:
                net_in = pins[cell.inputs[0]][0]
                net_out = pins[list(cell.outputs)[0]][0]
                self.buffers[net_out] = (net_in, compiled[cell_name]["buffer"])
            count = 0
            for pin in cell.inputs:
                if not pins.get(pin):
                    sys.exit("eco_taps: input %s of %s is not connected" % (pin, instance))
                for net in pins[pin]:
                    if net not in self.driver and net not in free and net not in self.constants:
                        free[net] = ("undriven:" + net, False)
                        self.variables["undriven:" + net] = net
                    if self.needs_evaluation(net):
                        count += 1
                        waiting.setdefault(net, []).append(index)
            pending[index] = count
            if count == 0:
                ready.append(index)
        self.compiled = compiled
        assign_waiting = {}
        for target, source in netlist.assigns:
            assign_waiting.setdefault(source, []).append(target)
        done = set(net for net in free) | set(self.constants)
        queue = list(ready)
        steps = []
        for net in list(done):
            for target in assign_waiting.get(net, []):
                steps.append(("assign", target, net))
        while queue:
            index = queue.pop()
            steps.append(("cell", index))
            cell_name, instance, pins = netlist.instances[index]
            for pin in cells[cell_name].outputs:
                for net in pins.get(pin, []):
                    released = [net] + assign_waiting.get(net, [])
                    for target in assign_waiting.get(net, []):
                        steps.append(("assign", target, net))
                    for out in released:
                        for other in waiting.get(out, []):
                            pending[other] -= 1
                            if pending[other] == 0:
                                queue.append(other)
        stuck = [netlist.instances[index][1] for index, count in pending.items() if count > 0]
        if stuck:
            sys.exit("eco_taps: combinational loop or undriven input at %s" % ", ".join(stuck[:5]))
        self.steps = steps

    def needs_evaluation(self, net):
        if net in self.constants or net in self.free:
            return False
        driver = self.driver[net]
        if driver[0] == "assign":
            return self.needs_evaluation(driver[1])
        return True

    def evaluate(self, values, width):
        mask = (1 << width) - 1
        nets = {"1'b0": 0, "1'b1": mask}
        for net, (variable, inverted) in self.free.items():
            value = values[variable]
            nets[net] = mask ^ value if inverted else value
        instances = self.netlist.instances
        for step in self.steps:
            if step[0] == "assign":
                nets[step[1]] = nets[step[2]]
                continue
            cell_name, instance, pins = instances[step[1]]
            inputs = [nets[pins[pin][0]] for pin in self.cells[cell_name].inputs]
            for pin, code in self.compiled[cell_name].items():
                if pin == "buffer" or pin not in pins or not pins[pin]:
                    continue
                nets[pins[pin][0]] = eval(code, {"MASK": mask}, {"v": inputs})
        return nets

    def driver_instance(self, net):
        driver = self.driver.get(net)
        if driver and driver[0] != "assign":
            return self.netlist.instances[driver[0]][1]
        return None

    def root(self, net):
        # Walks back through buffers, inverters and assigns.
        inverted = False
        hops = 0
        while net in self.buffers:
            source, invert = self.buffers[net]
            net = source
            inverted ^= invert
            hops += 1
        return net, inverted, hops

    def cone(self, net):
        support = set()
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in self.constants:
                continue
            seen.add(net)
            if net in self.free:
                support.add(self.free[net][0])
                continue
            driver = self.driver[net]
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            cell_name, instance, pins = self.netlist.instances[driver[0]]
            cells.add(instance)
            for pin in self.cells[cell_name].inputs:
                stack += pins.get(pin, [])
        return support, cells


# SIGNAL TABLE
HELPERS = {
    "sext": lambda value, width: value - (1 << width) if value >> (width - 1) & 1 else value,
    "bits": lambda value, high, low: (value >> low) & ((1 << (high - low + 1)) - 1),
    "bit": lambda value, index: (value >> index) & 1,
}

ALLOWED_NODES = (ast.Expression, ast.BoolOp, ast.BinOp, ast.UnaryOp, ast.Compare, ast.Call, ast.Name,
                 ast.Load, ast.Constant, ast.Tuple, ast.IfExp, ast.And, ast.Or, ast.Not, ast.Invert,
                 ast.BitAnd, ast.BitOr, ast.BitXor, ast.LShift, ast.RShift, ast.Add, ast.Sub, ast.Eq,
                 ast.NotEq, ast.Lt, ast.LtE, ast.Gt, ast.GtE, ast.In, ast.NotIn, ast.USub)


class Signal:
    def __init__(self, entry, variables):
        self.name = entry["name"]
        self.polarity = entry.get("polarity", "true")
        self.near = entry.get("near")
        if self.polarity not in ("true", "inverted", "either"):
            sys.exit("eco_taps: %s: polarity must be true, inverted or either" % self.name)
        self.inputs = {}
        for label, spec in entry["inputs"].items():
            bits = expand(spec)
            missing = [bit for bit in bits if bit not in variables]
            if missing:
                sys.exit("eco_taps: %s: no register or input port %s in the netlist" % (self.name, ", ".join(missing)))
            self.inputs[label] = bits          # most significant first
        tree = ast.parse(entry["function"], mode="eval")
        for node in ast.walk(tree):
            if not isinstance(node, ALLOWED_NODES):
                sys.exit("eco_taps: %s: %s is not allowed in a function" % (self.name, type(node).__name__))
            if isinstance(node, ast.Name) and node.id not in self.inputs and node.id not in HELPERS:
                sys.exit("eco_taps: %s: unknown name %s in its function" % (self.name, node.id))
        self.code = compile(tree, self.name, "eval")
        self.support = [bit for bits in self.inputs.values() for bit in bits]

    def widened(self, extra):
        # The same function with more inputs, which it ignores, drawn like its own.
        other = Signal.__new__(Signal)
        other.__dict__.update(self.__dict__)
        other.inputs = dict(self.inputs)
        buses = {}
        for bit in sorted(extra):
            buses.setdefault(re.sub(r"\[\d+\]$", "", bit), []).append(bit)
        for index, bits in enumerate(buses.values()):
            other.inputs["extra_%d" % index] = bits
        other.support = [bit for bits in other.inputs.values() for bit in bits]
        return other

    def __call__(self, assignment):
        scope = dict(HELPERS)
        for label, bits in self.inputs.items():
            value = 0
            for bit in bits:
                value = value << 1 | assignment[bit]
            scope[label] = value
        return 1 if eval(self.code, {"__builtins__": {}}, scope) else 0


def draw(signal, rng, constants):
    # Each input takes one style a point, so that equal bits, small values (an address of 4,
    # a shift of 0) and runs of ones from bit 0 (32,767) come up often.
    assignment = {}
    for bits in signal.inputs.values():
        style = rng.randrange(6)
        same = rng.getrandbits(1)
        run = rng.randrange(len(bits) + 1)
        for position, bit in enumerate(reversed(bits)):
            if style == 0:
                value = rng.getrandbits(1)
            elif style == 1:
                value = int(rng.random() < 1 / 16)
            elif style == 2:
                value = int(rng.random() < 15 / 16)
            elif style == 3:
                value = rng.getrandbits(1) if position < 3 else 0
            elif style == 4:
                value = same ^ int(rng.random() < 1 / 32)
            else:
                value = same ^ int(position < run)
            assignment[bit] = value
    for name, value in constants.items():
        if name in assignment:
            assignment[name] = value
    return assignment


def build_vectors(signals, rng, points, variables, constants):
    # Half the points of a signal are in its on-set, half in its off-set, and every point is
    # followed by its neighbours with one input bit flipped, so a net that ignores an input or
    # reads one more register differs somewhere.
    columns = []
    flips = []                  # (column of the point, flipped bit) for each neighbour
    blocks = {}
    for signal in signals:
        found = {0: [], 1: []}
        tries = 0
        while min(len(found[0]), len(found[1])) < points // 2 and tries < 200000:
            tries += 1
            assignment = draw(signal, rng, constants)
            value = signal(assignment)
            if len(found[value]) < points // 2:
                found[value].append(assignment)
        for value in (0, 1):
            if not found[value]:
                sys.exit("eco_taps: %s: no input drawn in %d tries makes it %d, so no net can be told apart"
                         % (signal.name, tries, value))
        start = len(columns)
        for assignment in found[0] + found[1]:
            point = len(columns)
            columns.append(assignment)
            flips.append(None)
            for bit in signal.support:
                if bit in constants:
                    continue
                neighbour = dict(assignment)
                neighbour[bit] ^= 1
                columns.append(neighbour)
                flips.append((point, bit))
        blocks[signal.name] = (start, len(columns))
    width = len(columns)
    ones = {}
    zeros = {}
    for index, column in enumerate(columns):
        for variable, bit in column.items():
            target = ones if bit else zeros
            target[variable] = target.get(variable, 0) | 1 << index
    values = {}
    for variable in variables:
        if variable in constants:
            value = (1 << width) - 1 if constants[variable] else 0
        else:
            value = rng.getrandbits(width)
        values[variable] = (value | ones.get(variable, 0)) & ~zeros.get(variable, 0)
    return columns, flips, values, width, blocks


def wanted_value(signal, columns, values):
    value = 0
    for index, column in enumerate(columns):
        assignment = {}
        for bit in signal.support:
            assignment[bit] = column[bit] if bit in column else (values[bit] >> index) & 1
        if signal(assignment):
            value |= 1 << index
    return value


# SEARCH
def match(model, signals, values, columns, flips, width, blocks):
    mask = (1 << width) - 1
    nets = model.evaluate(values, width)
    by_value = {}
    for net, value in nets.items():
        if not net.startswith("1'b"):
            by_value.setdefault(value, []).append(net)
    results = []
    for signal in signals:
        wanted = wanted_value(signal, columns, values)
        start, end = blocks[signal.name]
        # Essential inputs are those whose flip changes the signal at some point.
        essential = set()
        for index in range(start, end):
            if flips[index] is not None:
                point, bit = flips[index]
                if (wanted >> index & 1) != (wanted >> point & 1):
                    essential.add(bit)
        matches = [(net, False) for net in by_value.get(wanted, [])]
        matches += [(net, True) for net in by_value.get(mask ^ wanted, [])]
        results.append((essential, matches))
    return results


def find(model, signals, rng, points, constants):
    columns, flips, values, width, blocks = build_vectors(signals, rng, points, model.variables, constants)
    first = match(model, signals, values, columns, flips, width, blocks)
    results = []
    widened = []
    for signal, (essential, matches) in zip(signals, first):
        groups = {}
        for net, inverted in matches:
            root, root_inverted, hops = model.root(net)
            groups.setdefault(root, []).append((net, inverted, hops))
        candidates = []
        for root, copies in groups.items():
            support, cone_cells = model.cone(root)
            copies.sort(key=lambda copy: (copy[2], copy[0]))
            candidate = {
                "root": root,
                "root_inverted": copies[0][1] ^ model.root(copies[0][0])[1],
                "copies": copies,
                "support": support,
                "cells": len(cone_cells),
                "extra": sorted(support - set(signal.support)),
                "rejected": False,
            }
            candidates.append(candidate)
            if candidate["extra"]:
                probe = signal.widened(candidate["extra"])
                probe.name = "%s/%s" % (signal.name, root)
                widened.append((probe, candidate))
        results.append((signal, essential, candidates))
    total = width

    # A net that reads more than the signal is drawn again with those inputs biased and
    # flipped too, and kept only if it still matches.
    if widened:
        probes = [probe for probe, candidate in widened]
        columns, flips, values, width, blocks = build_vectors(probes, rng, points, model.variables, constants)
        second = match(model, probes, values, columns, flips, width, blocks)
        for (probe, candidate), (essential, matches) in zip(widened, second):
            if (candidate["root"], candidate["root_inverted"]) not in matches:
                candidate["rejected"] = True
        total += width
    return results, total


def choose(signal, candidates, model, places):
    kept = [candidate for candidate in candidates if not candidate["rejected"]]
    if not kept:
        return None, "no net of the netlist equals %s in either polarity" % signal.name
    exact = [candidate for candidate in kept if not candidate["extra"]]
    if not exact and len(set(frozenset(candidate["support"]) for candidate in kept)) > 1:
        lines = ["%s (reads %s)" % (candidate["root"], ", ".join(sorted(candidate["support"])[:6])) for candidate in kept]
        return None, ("%s is ambiguous: nets that read different registers match on every vector, so "
                      "the one to tap cannot be told: %s" % (signal.name, "; ".join(lines)))
    best = sorted(exact or kept, key=lambda candidate: (candidate["cells"], candidate["root"]))[0]
    polarities = {"true": [False], "inverted": [True], "either": [False, True]}[signal.polarity]
    copies = [copy for copy in best["copies"] if copy[1] in polarities]
    copies.sort(key=lambda copy: copy[1])
    # With a placement, the copy whose driver is nearest the named register is taken, so the
    # ECO's wire stays short.
    if places and signal.near and copies:
        register = model.variables.get(signal.near)
        if register is None or model.driver_instance(register) not in places:
            return None, "%s: register %s to be near is not placed" % (signal.name, signal.near)
        x, y = places[model.driver_instance(register)]

        def distance(copy):
            place = places.get(model.driver_instance(copy[0]))
            return abs(place[0] - x) + abs(place[1] - y) if place else float("inf")

        copies.sort(key=distance)
    if not copies:
        return None, ("%s exists only as the %s of net %s, and the table asks for polarity %s"
                      % (signal.name, "complement" if best["copies"][0][1] else "true value", best["root"], signal.polarity))
    return best, copies[0]


def main():
    parser = argparse.ArgumentParser(description="Finds the nets of a netlist that equal given signals.")
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--points", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--def", dest="placement", help="placed DEF, to take the copy of a net nearest its entry's register")
    args = parser.parse_args()
    started = time.time()

    table = json.load(open(args.table))
    netlist = read_netlist(args.netlist)
    cells = read_liberty(args.liberty, set(cell for cell, name, pins in netlist.instances))
    model = Model(netlist, cells)
    places = read_placement(args.placement) if args.placement else {}
    read_time = time.time() - started

    constants = table.get("constants", {})
    for name in constants:
        if name not in model.variables:
            sys.exit("eco_taps: constant %s is not an input port of the netlist" % name)
    signals = [Signal(entry, model.variables) for entry in table["signals"]]
    names = [signal.name for signal in signals]
    if len(set(names)) != len(names):
        sys.exit("eco_taps: a signal name repeats in %s" % args.table)

    rng = random.Random(args.seed)
    results, width = find(model, signals, rng, args.points, constants)

    report = {"netlist": os.path.abspath(args.netlist), "vectors": width, "signals": []}
    failures = []
    for signal, essential, candidates in results:
        best, chosen = choose(signal, candidates, model, places)
        entry = {"name": signal.name, "inputs_that_matter": sorted(essential)}
        if best is None:
            failures.append(chosen)
            entry["error"] = chosen
        else:
            net, inverted, hops = chosen
            entry.update({
                "net": net,
                "driver": model.driver_instance(net),
                "inverted": inverted,
                "root": best["root"],
                "root_inverted": best["root_inverted"],
                "cone_cells": best["cells"],
                "copies": [[copy[0], copy[1]] for copy in best["copies"]],
                "extra_inputs": best["extra"],
                "other_roots": [candidate["root"] for candidate in candidates
                                if candidate is not best and not candidate["rejected"]],
                "rejected_roots": [candidate["root"] for candidate in candidates if candidate["rejected"]],
            })
        report["signals"].append(entry)
        print(("%-22s " % signal.name) + (("net %s%s, root %s%s, cone %d cells, %d copies, %d other roots" % (
            entry["net"], " (inverted)" if entry["inverted"] else "", entry["root"],
            " (inverted)" if entry["root_inverted"] else "", entry["cone_cells"], len(entry["copies"]),
            len(entry["other_roots"]))) if "net" in entry else "FAIL"))
    report["seconds"] = round(time.time() - started, 1)
    with open(args.output, "w") as stream:
        json.dump(report, stream, indent=2)
        stream.write("\n")
    print("taps: %d signals, %d vectors, read %.1f s, total %.1f s" % (len(signals), width, read_time, report["seconds"]))
    if failures:
        for failure in failures:
            print("taps: FAIL " + failure)
        sys.exit(1)
    print("taps: PASS")


if __name__ == "__main__":
    main()
