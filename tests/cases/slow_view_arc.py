#!/usr/bin/env python3
import re
import sys


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces after offset %d" % start)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: slow_view_arc.py VIEW PIN PICOSECONDS COPY")
    view, pin, added, copy = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    text = open(view).read()

    pin_start = text.find('pin("%s")' % pin)
    if pin_start < 0:
        sys.exit("no pin %s in %s" % (pin, view))
    pin_end = block_end(text, pin_start)

    # The late group is the one without an sdf_cond.
    position = pin_start
    while True:
        group_start = text.find("timing()", position, pin_end)
        if group_start < 0:
            sys.exit("no late timing group on %s" % pin)
        group_end = block_end(text, group_start)
        group = text[group_start:group_end]
        if "sdf_cond" not in group and "cell_rise" in group:
            break
        position = group_end

    table_start = text.index("cell_rise", group_start)
    values = re.compile(r'values\((.*?)\);', re.S).search(text, table_start, group_end)
    slower = re.sub(r"-?\d+(?:\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) + added), values.group(1))
    text = text[:values.start(1)] + slower + text[values.end(1):]
    open(copy, "w").write(text)
    print("%s: late cell_rise of %s %+.2f ps" % (copy, pin, added))


if __name__ == "__main__":
    main()
