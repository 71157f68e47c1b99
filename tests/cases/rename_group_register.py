#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: rename_group_register.py DEF FIRST LAST COPY")
    layout, first, last, copy = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]

    # The bits leave the command distribution under a new name, so their group has no
    # register of its own.
    bits = "|".join(str(bit) for bit in range(first, last + 1))
    pattern = re.compile(r"u_cmd_dist\.group_command\\\[(%s)\\\]" % bits)
    renamed = 0
    with open(layout) as source, open(copy, "w") as target:
        for line in source:
            line, count = pattern.subn(r"u_cmd_dist.spare_command\\[\1\\]", line)
            renamed += count
            target.write(line)
    if not renamed:
        sys.exit("no group command register bits %d to %d in %s" % (first, last, layout))
    print("renamed %d references to group command register bits %d to %d" % (renamed, first, last))


main()
