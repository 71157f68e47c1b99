#!/usr/bin/env python3
import re
import sys

source, shift_um, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
shift = int(round(shift_um * units))


def move_die(match):
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return "DIEAREA ( %d %d ) ( %d %d ) ;" % (x0, y0, x1 + 2 * shift, y1)


def move_row(match):
    return "%s %d %s" % (match.group(1), int(match.group(2)) + shift, match.group(3))


text = re.sub(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", move_die, text, count=1, flags=re.M)
text = re.sub(r"^(ROW \S+ \S+) (-?\d+) (-?\d+ )", move_row, text, flags=re.M)
open(target, "w").write(text)
