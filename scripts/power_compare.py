#!/usr/bin/env python3
import re
import sys


def tables(path):
    groups, units = {}, {}
    section = None
    for line in open(path).read().splitlines():
        if line.startswith("Power by group"):
            section = "group"
        elif line.startswith("Power by unit"):
            section = "unit"
        elif line.startswith("Clock gates"):
            section = None
        group = re.match(r"^(\S.*?)\s{2,}([-0-9.]+)(?:\s+([0-9.]+%))?$", line)
        if section == "group" and group:
            groups[group.group(1)] = float(group.group(2))
        unit = re.match(r"^(\S.*?)\s{2,}" + r"\s+".join([r"([-0-9.]+)"] * 6) + r"$", line)
        if section == "unit" and unit:
            units[unit.group(1)] = [float(value) for value in unit.groups()[1:]]
    if not groups or not units:
        sys.exit(f"power compare FAILED: no group or unit table in {path}")
    return groups, units


zero_groups, zero_units = tables(sys.argv[1])
timed_groups, timed_units = tables(sys.argv[2])
if set(zero_groups) != set(timed_groups) or set(zero_units) != set(timed_units):
    sys.exit("power compare FAILED: the two tables name different groups or units")

print("%-28s %10s %10s %10s %8s" % ("Group", "zero mW", "timed mW", "diff mW", "diff %"))
for name, zero in zero_groups.items():
    diff = timed_groups[name] - zero
    print("%-28s %10.3f %10.3f %+10.3f %7.1f%%" % (name, zero, timed_groups[name], diff, 100 * diff / zero if zero else 0))
print()
print("%-28s %10s %10s %10s %8s" % ("Unit", "zero mW", "timed mW", "diff mW", "diff %"))
for name, zero in zero_units.items():
    diff = timed_units[name][5] - zero[5]
    print("%-28s %10.3f %10.3f %+10.3f %7.1f%%" % (name, zero[5], timed_units[name][5], diff,
                                                  100 * diff / zero[5] if zero[5] else 0))
