#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from path_table import path_class


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: shift_eco_class.py TABLE CLASS PICOSECONDS|drop COPY")
    table, name, change, copy = sys.argv[1:]
    kept = []
    changed = 0
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and path_class(fields[6], fields[5]) == name:
            changed += 1
            if change == "drop":
                continue
            fields[4] = "%.6f" % (float(fields[4]) + float(change) / 1000.0)
            line = "\t".join(fields) + "\n"
        kept.append(line)
    if not changed:
        sys.exit("no endpoint of class '%s' in %s" % (name, table))
    open(copy, "w").writelines(kept)
    what = "dropped" if change == "drop" else "moved by %+.1f ps" % float(change)
    print("%s: %d endpoints of %s %s" % (copy, changed, name, what))


if __name__ == "__main__":
    main()
