#!/usr/bin/env python3
import sys

source, pin, shift_um, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
lines = []
for line in open(source):
    words = line.split()
    if len(words) == 4 and words[0] == pin:
        offset = "%.3f" % (float(words[3]) + shift_um)
        line = line.replace(words[3], offset)
    lines.append(line)
open(target, "w").write("".join(lines))
