#!/usr/bin/env python3
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# Nets on the scan enable pins of the reset synchronizer's registers. Holding every scan enable
# pin of the block costs the simulator three times its speed, and only the reset synchronizer
# must take its input at the first edge: every other register is reset or loaded later.
cells = re.findall(r"\n\s*\w+\s+(\\u_reset\.\S+)\s*\((.*?)\);", text, re.S)
nets = sorted(set(match.group(1) for name, pins in cells
                  for match in [re.search(r"\.SE\(\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\)", pins)] if match))
if len(nets) < 1 or len(cells) < 2:
    sys.exit("timed static: found %d reset synchronizer registers and %d scan enable nets in %s" % (len(cells), len(nets), netlist))

lines = ["// Written by scripts/timed_static.py from %s; do not edit." % netlist.split("/")[-1],
         "localparam int STATIC_NETS = %d;" % len(nets),
         "task hold_static();"]
# An escaped name ends at the space after it.
names = [net.rstrip() + (" " if net.startswith("\\") else "") for net in nets]
lines += ["  force u_net.%s = static_value;" % name for name in names]
lines += ["endtask", "task release_static();"]
lines += ["  release u_net.%s;" % name for name in names]
lines += ["endtask"]
open(output, "w").write("\n".join(lines) + "\n")
print("timed static: %d scan enable nets in %s" % (len(nets), output))
