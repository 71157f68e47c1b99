#!/usr/bin/env python3
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# Nets on the scan enable pins of the scan flops and the clock gates.
nets = sorted(set(re.findall(r"\.SE\(\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\)", text)))
if not nets:
    sys.exit("timed static: no scan enable pin found in %s" % netlist)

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
