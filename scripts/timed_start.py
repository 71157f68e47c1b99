#!/usr/bin/env python3
import argparse
import collections
import re
import sys

STATIC_PORTS = ("scan_en", "rst_n")
CLOCK_PINS = ("CLK", "clk")
TRIPLET = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
EDGE_PIN = re.compile(r"\((?:posedge|negedge) ([^()\s]+)\)")


def items(text):
    """The top-level words and parenthesized groups of text."""
    found = []
    depth = 0
    word = ""
    for char in text:
        if depth == 0 and char.isspace():
            if word:
                found.append(word)
            word = ""
            continue
        word += char
        depth += (char == "(") - (char == ")")
        if depth == 0 and char == ")":
            found.append(word)
            word = ""
    if word:
        found.append(word)
    return found


def check_pin(spec):
    """The pin of a timing check's port: X, (posedge X) or (COND expression port)."""
    edge = EDGE_PIN.search(spec)
    if edge:
        return edge.group(1)
    if spec.startswith("(COND"):
        return spec.rstrip(")").split()[-1]
    return spec


def latest(text):
    """The largest maximum field of the triplets in text (ps), or None where all are empty."""
    values = [float(match.group(3)) for match in TRIPLET.finditer(text) if match.group(3)]
    return max(values) if values else None


def read_sdf(path):
    """Arcs (from pin, to pin, delay) of the file's cells and wires, and its timing checks."""
    arcs = collections.defaultdict(dict)
    checks = collections.defaultdict(lambda: {"setup": 0.0, "hold": 0.0})
    instance = None
    timescale = None
    with open(path) as sdf:
        for line in sdf:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                timescale = text
            elif text.startswith("(INSTANCE"):
                name = text[len("(INSTANCE"):].rstrip(")").strip()
                instance = name or None
            elif text.startswith("(INTERCONNECT "):
                words = text.split()
                delay = latest(text)
                if delay is not None:
                    arcs[words[1]][words[2]] = max(delay, arcs[words[1]].get(words[2], delay))
            elif "(IOPATH " in text:
                body = text[text.index("(IOPATH ") + len("(IOPATH "):]
                if body.startswith("("):
                    edge = EDGE_PIN.match(body)
                    source, body = edge.group(1), body[edge.end():].strip()
                else:
                    source, body = body.split(None, 1)
                target, body = body.split(None, 1)
                delay = latest(body)
                if source in CLOCK_PINS or delay is None or instance is None:
                    continue
                start, end = instance + "/" + source, instance + "/" + target
                arcs[start][end] = max(delay, arcs[start].get(end, delay))
            elif text.startswith("(SETUP ") or text.startswith("(HOLD "):
                words = items(text[1:-1])
                values = [float(match.group(3)) for match in TRIPLET.finditer(words[-1]) if match.group(3)]
                if len(words) != 4 or not values or instance is None:
                    sys.exit("timed start FAILED: unparsed timing check in %s: %s" % (instance, text))
                entry = checks[instance + "/" + check_pin(words[1])]
                if text.startswith("(SETUP "):
                    entry["setup"] = max(entry["setup"], values[-1])
                else:
                    entry["hold"] = min(entry["hold"], values[-1])
    if timescale != "(TIMESCALE 1ps)":
        sys.exit("timed start FAILED: %s is not in ps (%s)" % (path, timescale))
    return arcs, checks


def arrivals(arcs, sources, start):
    """Latest arrival at every pin reached from sources, which change at start (ps)."""
    order = []
    state = {}
    for source in sources:
        if source not in arcs:
            sys.exit("timed start FAILED: no wire from port %s in the delay file" % source)
        stack = [(source, iter(arcs[source]))]
        state[source] = "open"
        while stack:
            pin, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                state[pin] = "done"
                order.append(pin)
            elif state.get(child) == "open":
                sys.exit("timed start FAILED: a loop through %s" % child)
            elif child not in state:
                state[child] = "open"
                stack.append((child, iter(arcs.get(child, ()))))
    time = {source: start for source in sources}
    for pin in reversed(order):
        for child, delay in arcs.get(pin, {}).items():
            if pin in time:
                time[child] = max(time.get(child, float("-inf")), time[pin] + delay)
    return time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True, help="the slow corner's delay file that the runs read")
    parser.add_argument("--margin", type=float, required=True, help="added to the settling time (ps)")
    parser.add_argument("--start", type=float, default=1.0, help="time at which the harness applies time-0 values (ps)")
    parser.add_argument("--output", required=True, help="the harness's start figures (.svh)")
    parser.add_argument("--pins", required=True, help="every pin reached, with its arrival (.tsv)")
    args = parser.parse_args()

    arcs, checks = read_sdf(args.sdf)
    static = arrivals(arcs, STATIC_PORTS, args.start)
    ends = {pin: time for pin, time in static.items() if pin not in arcs}
    if not ends:
        sys.exit("timed start FAILED: nothing reached from %s" % ", ".join(STATIC_PORTS))
    last = max(ends, key=ends.get)
    settle = ends[last]

    # The margin must cover, at every pin reached, the largest setup limit and the largest
    # shift of a delayed signal under a negative hold limit, so that the first edge meets
    # their checks even at a register whose clock had no insertion delay.
    reached = [pin for pin in ends if pin in checks]
    setup_pin = max(reached, key=lambda pin: checks[pin]["setup"])
    shift_pin = min(reached, key=lambda pin: checks[pin]["hold"])
    setup = checks[setup_pin]["setup"]
    shift = -checks[shift_pin]["hold"]
    if setup + shift > args.margin:
        sys.exit("timed start FAILED: margin %.1f ps under the largest setup limit %.1f ps (%s) plus delayed-signal "
                 "shift %.1f ps (%s)" % (args.margin, setup, setup_pin, shift, shift_pin))

    # Other inputs also take their time-0 values at the start, and must settle before it.
    others = sorted({pin for pin in arcs if "/" not in pin} - set(STATIC_PORTS) - {"clk"})
    other_time = arrivals(arcs, others, args.start)
    other_ends = {pin: time for pin, time in other_time.items() if pin not in arcs}
    other_last = max(other_ends, key=other_ends.get)
    clock_start = settle + args.margin
    if other_ends[other_last] > clock_start:
        sys.exit("timed start FAILED: %s settles at %.1f ps, after the clock start at %.1f ps"
                 % (other_last, other_ends[other_last], clock_start))

    with open(args.pins, "w") as table:
        table.write("pin\tarrival_ps\n")
        for pin in sorted(ends):
            table.write("%s\t%.3f\n" % (pin.replace("\\", ""), ends[pin]))
    name = args.sdf.split("/")[-1]
    with open(args.output, "w") as figures:
        figures.write("// Written by scripts/timed_start.py from %s; do not edit. Times in ns.\n" % name)
        figures.write("localparam real START_SETTLE = %.6f; // %s at SS\n" % (settle / 1000.0, last.replace("\\", "")))
        figures.write("localparam real START_MARGIN = %.6f;\n" % (args.margin / 1000.0))
        figures.write("localparam real CLOCK_START = %.6f;\n" % (clock_start / 1000.0))
    print("timed start: %s and %s settle at %.1f ps at %s (%d pins reached, setup limit %.1f ps at %s, "
          "delayed-signal shift %.1f ps at %s); other inputs at %.1f ps at %s; clock held until %.1f ps"
          % (STATIC_PORTS[0], STATIC_PORTS[1], settle, last.replace("\\", ""), len(ends), setup, setup_pin.replace("\\", ""),
             shift, shift_pin.replace("\\", ""),
             other_ends[other_last], other_last.replace("\\", ""), clock_start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
