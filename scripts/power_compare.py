#!/usr/bin/env python3
import argparse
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
    if not groups or not units or "logic" not in groups:
        sys.exit(f"power compare FAILED: no group or unit table in {path}")
    return groups, units


parser = argparse.ArgumentParser(description="Power by group and unit of one breakdown beside another.")
parser.add_argument("reference", help="sign-off's zero-delay breakdown")
parser.add_argument("other", help="the breakdown to compare")
parser.add_argument("--within", type=float, help="fail when the logic power differs by more than this (%%)")
parser.add_argument("--goal", type=float, help="logic power goal (mW)")
args = parser.parse_args()

zero_groups, zero_units = tables(args.reference)
other_groups, other_units = tables(args.other)
if set(zero_groups) != set(other_groups) or set(zero_units) != set(other_units):
    sys.exit("power compare FAILED: the two tables name different groups or units")

print("%-28s %10s %10s %10s %8s" % ("Group", "zero mW", "other mW", "diff mW", "diff %"))
for name, zero in zero_groups.items():
    diff = other_groups[name] - zero
    print("%-28s %10.3f %10.3f %+10.3f %7.1f%%" % (name, zero, other_groups[name], diff, 100 * diff / zero if zero else 0))
print()
print("%-28s %10s %10s %10s %8s" % ("Unit", "zero mW", "other mW", "diff mW", "diff %"))
for name, zero in zero_units.items():
    diff = other_units[name][5] - zero[5]
    print("%-28s %10.3f %10.3f %+10.3f %7.1f%%" % (name, zero[5], other_units[name][5], diff,
                                                  100 * diff / zero[5] if zero[5] else 0))
print()

reference, logic = zero_groups["logic"], other_groups["logic"]
share = 100 * (logic - reference) / reference
status = 0
if args.within is not None:
    verdict = "within" if abs(share) <= args.within else "NOT within"
    status = 0 if abs(share) <= args.within else 1
    print("power compare: logic %.2f mW against sign-off's %.2f mW, %+.2f%%, %s %g%%" % (logic, reference, share, verdict,
                                                                                      args.within))
if args.goal is not None:
    verdict = "meets" if logic <= args.goal else "MISSES"
    print("power compare: logic %.2f mW under delays against sign-off's zero-delay %.2f mW, %+.2f%% added by delays" %
          (logic, reference, share))
    print("power compare: %.2f mW %s the %.1f mW goal" % (logic, verdict, args.goal))
sys.exit(status)
