#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE = 0.0015


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not shape or name in ("VDD", "VSS"):
            continue
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        pins[name] = (layer, x0, x1, (x0 + x1) / 2, (y0 + y1) / 2)
    return width, height, pins


# Each table row of the document gives its pins, a layer and an offset along the edge.
def read_document(path):
    rows = []
    for line in open(path):
        words = line.split()
        if len(words) == 4 and re.match(r"M\d$", words[2]) and re.match(r"[\d.]+$", words[3]):
            if words[1] in ("input", "output"):
                rows.append(([words[0]], words[2], float(words[3])))
            else:
                rows.append(([words[0], words[1]], words[2], float(words[3])))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compares the pin tables of the pin order document with the LEF abstract.")
    parser.add_argument("document")
    parser.add_argument("lef")
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef)
    rows = read_document(args.document)
    faults = []
    listed = set()
    for names, layer, offset in rows:
        for name in names:
            listed.add(name)
            if name not in pins:
                faults.append("pin %s of the document is not in the LEF" % name)
                continue
            found_layer, left, right, x, y = pins[name]
            along = y if left < TOLERANCE or right > width - TOLERANCE else x
            if found_layer != layer or abs(along - offset) > TOLERANCE:
                faults.append("pin %s is %s at %.3f um in the LEF, %s at %.3f um in the document" %
                              (name, found_layer, along, layer, offset))
    for name in sorted(set(pins) - listed):
        faults.append("pin %s of the LEF is not in the document" % name)

    for fault in faults:
        print("FAIL %s" % fault)
    print("pin order check %s: %d pins in the LEF, %d in the document" %
          ("FAILED" if faults else "passed", len(pins), len(listed)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
