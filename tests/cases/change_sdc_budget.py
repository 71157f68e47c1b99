#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: change_sdc_budget.py SDC LINE_PATTERN CORNER PICOSECONDS COPY")
    sdc, line_pattern, corner, value, copy = sys.argv[1:]
    lines = open(sdc).read().split("\n")

    found = [index for index, line in enumerate(lines) if re.search(line_pattern, line) and "dict get {" in line]
    if len(found) != 1:
        sys.exit("%d budget lines of %s match '%s', not one" % (len(found), sdc, line_pattern))
    index = found[0]

    pattern = re.compile(r"(\b%s )(-?\d+(?:\.\d+)?)" % re.escape(corner))
    old = pattern.search(lines[index])
    if old is None:
        sys.exit("no %s number on line %d of %s" % (corner, index + 1, sdc))
    lines[index] = pattern.sub(lambda match: match.group(1) + "%.3f" % float(value), lines[index], count=1)
    open(copy, "w").write("\n".join(lines))
    print("%s: %s budget on line %d from %s to %.3f ps" % (copy, corner, index + 1, old.group(2), float(value)))


if __name__ == "__main__":
    main()
