#!/usr/bin/env python3
import argparse
import os
import re
import sys

FIELDS = {"min": 0, "typ": 1, "max": 2}
TRIPLET = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


# Names in the delay file escape every character of an instance name that is not a letter,
# digit or underscore.
def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def sdf_pin(pin):
    instance, _, port = pin.rpartition("/")
    return escape(instance) + "/" + port if instance else pin


def read_path(path):
    header = {}
    arcs = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("slack", "startpoint", "endpoint") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] in ("cell", "net") and len(fields) == 5:
            others = None if fields[4] == "none" else float(fields[4])
            arcs.append({"kind": fields[0], "from": fields[1], "to": fields[2],
                         "delay": float(fields[3]), "others": others, "cut": 0.0, "found": 0,
                         "agrees": False})
        else:
            raise ValueError("unparsed line in %s: %r" % (path, line))
    for key in ("slack", "startpoint", "endpoint"):
        if key not in header:
            raise ValueError("%s has no %s line" % (path, key))
    if not arcs:
        raise ValueError("%s lists no arcs" % path)
    return float(header["slack"]), header["endpoint"], arcs


def cut_triplets(text, index, cut, delay):
    values = []

    def shorten(match):
        fields = list(match.groups())
        if fields[index] == "":
            return match.group(0)
        value = float(fields[index])
        values.append(value)
        fields[index] = "%.3f" % max(0.0, value - cut)
        return "(%s)" % ":".join(fields)

    text = TRIPLET.sub(shorten, text)
    return text, any(abs(value - delay) < 0.002 for value in values)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a delay file in which one hold path is shorter by its slack plus a margin.")
    parser.add_argument("--sdf", required=True, help="the delay file of the corner")
    parser.add_argument("--path", required=True, help="hold_path.tsv from flow/timed_negative.tcl")
    parser.add_argument("--field", default="min", choices=sorted(FIELDS))
    parser.add_argument("--beyond", type=float, default=10.0, help="ps by which the cut passes the slack")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        slack, endpoint, arcs = read_path(args.path)
    except (OSError, ValueError) as error:
        print("cut hold path FAILED: %s" % error)
        return 1

    # SIZE OF THE CUT
    # Arcs are shortened from the endpoint back towards the launch register. The clearance
    # of an arc that other endpoints share is their worst hold slack less the cut that they
    # see, which is every cut from the launch register up to that arc.
    total = slack + args.beyond
    left = total
    for arc in reversed(arcs):
        arc["cut"] = min(left, arc["delay"])
        left -= arc["cut"]
        if left <= 1e-9:
            break
    if left > 1e-9:
        print("cut hold path FAILED: the path holds %.3f ps, less than the cut of %.3f ps"
              % (sum(arc["delay"] for arc in arcs), total))
        return 1
    upstream = 0.0
    clearance = None
    for arc in arcs:
        upstream += arc["cut"]
        if arc["others"] is not None and arc["cut"] > 0:
            margin = arc["others"] - upstream
            clearance = margin if clearance is None else min(clearance, margin)
    if clearance is not None and clearance < args.beyond:
        print("cut hold path FAILED: other endpoints through the cut keep only %.3f ps of hold slack" % clearance)
        return 1

    # COPY WITH THE CUT
    by_net = {}
    by_cell = {}
    for arc in arcs:
        if arc["cut"] <= 0:
            continue
        if arc["kind"] == "net":
            by_net[(sdf_pin(arc["from"]), sdf_pin(arc["to"]))] = arc
        else:
            instance = arc["from"].rpartition("/")[0]
            by_cell[(escape(instance), arc["from"].rpartition("/")[2], arc["to"].rpartition("/")[2])] = arc
    index = FIELDS[args.field]
    instance = None
    iopath = re.compile(r"\(IOPATH (\S+) (\S+) ")
    interconnect = re.compile(r"\(INTERCONNECT (\S+) (\S+) ")
    partial = args.output + ".part"
    with open(args.sdf) as source, open(partial, "w") as copy:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                instance = stripped[len("(INSTANCE"):].rstrip(")").strip()
            arc = None
            match = interconnect.search(line)
            if match:
                arc = by_net.get((match.group(1), match.group(2)))
            else:
                match = iopath.search(line)
                if match:
                    arc = by_cell.get((instance, match.group(1), match.group(2)))
            if arc is not None:
                line, agrees = cut_triplets(line, index, arc["cut"], arc["delay"])
                arc["found"] += 1
                arc["agrees"] = arc["agrees"] or agrees
            copy.write(line)

    missing = [arc for arc in arcs if arc["cut"] > 0 and not arc["found"]]
    if missing:
        os.remove(partial)
        print("cut hold path FAILED: %d arcs not in the delay file, first %s to %s"
              % (len(missing), missing[0]["from"], missing[0]["to"]))
        return 1
    # Conditional entries of an arc may differ; one entry at least must hold the timer's delay.
    mismatched = [arc for arc in arcs if arc["cut"] > 0 and not arc["agrees"]]
    if mismatched:
        os.remove(partial)
        print("cut hold path FAILED: the delay file differs from the timer's %.3f ps from %s to %s"
              % (mismatched[0]["delay"], mismatched[0]["from"], mismatched[0]["to"]))
        return 1
    os.replace(partial, args.output)
    print("cut hold path: %s, hold slack %.3f ps, cut by %.3f ps in the %s field"
          % (endpoint, slack, total, args.field))
    for arc in arcs:
        if arc["cut"] > 0:
            print("  %s %s to %s: %.3f ps less of %.3f ps (%d entries)"
                  % (arc["kind"], arc["from"], arc["to"], arc["cut"], arc["delay"], arc["found"]))
    if clearance is not None:
        print("  other endpoints through the cut keep at least %.3f ps" % clearance)
    return 0


if __name__ == "__main__":
    sys.exit(main())
