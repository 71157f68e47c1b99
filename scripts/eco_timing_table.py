#!/usr/bin/env python3
import argparse
import os
import re
import sys

from path_table import path_class

SIDES = {"SS": ("max", "setup"), "FF": ("min", "hold")}


# The worst slack (ps) of each class in a table of endpoints, with its path. Checks at output
# ports count in their class too.
def class_worst(table, corner):
    side, kind = SIDES[corner]
    worst = {}
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 7 or fields[0] != "slack" or fields[1] != side or fields[2] not in (kind, "output " + kind):
            continue
        slack = float(fields[4]) * 1000.0
        name = path_class(fields[6], fields[5])
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, fields[6], fields[5])
    return worst


def row_sides(table):
    worst = None
    pattern = re.compile(r"^(\S+ to \S+)\s+(east|west)\s+\d+\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+$")
    for line in open(table):
        found = pattern.match(line.strip())
        if not found:
            continue
        for side, figure in (("launch", found.group(3)), ("receive", found.group(4))):
            if worst is None or float(figure) > worst[0]:
                worst = (float(figure), side, found.group(1))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Sets the closing ECO stage's worst slack per path class beside sign-off's.")
    parser.add_argument("stage", help="the stage's tables under sign-off's constraints, without _SS.tsv or _FF.tsv")
    parser.add_argument("signoff", help="the grade's sign-off run folder")
    parser.add_argument("--share", help="the stage's tables under the flow's chain budget, without _SS.tsv")
    parser.add_argument("--row", help="the table of row timing, whose worst side is set beside the chain class")
    parser.add_argument("--share-ps", type=float, default=350.0, help="our side's share of a chain path (ps)")
    parser.add_argument("--tolerance", type=float, default=10.0, help="largest difference per class (ps)")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    tables = {}
    failures = []
    for corner in SIDES:
        for owner, path in (("stage", args.stage + "_%s.tsv" % corner),
                            ("sign-off", os.path.join(args.signoff, "timing", "func", corner, "sta.tsv"))):
            if not os.path.exists(path):
                print("eco timing FAILED: no %s table at %s" % (owner, path))
                return 1
            tables[owner, corner] = class_worst(path, corner)
            if not tables[owner, corner]:
                print("eco timing FAILED: no %s slacks in %s" % (SIDES[corner][1], path))
                return 1

    classes = set()
    for worst in tables.values():
        classes.update(worst)
    order = sorted(classes, key=lambda name: min(tables[owner, corner].get(name, (1e9,))[0] for owner, corner in tables))
    width = max(len(name) for name in order) + 2

    if args.title:
        print(args.title)
    print("%-*s%10s%10s%8s%10s%10s%8s" % (width, "class", "ECO SS", "sign-off", "diff", "ECO FF", "sign-off", "diff"))
    for name in order:
        cells = []
        for corner in SIDES:
            stage = tables["stage", corner].get(name)
            signoff = tables["sign-off", corner].get(name)
            if stage and signoff:
                difference = stage[0] - signoff[0]
                cells += ["%+.1f" % stage[0], "%+.1f" % signoff[0], "%+.1f" % difference]
                if abs(difference) > args.tolerance:
                    failures.append("%s at %s: ECO %+.1f ps, sign-off %+.1f ps, %.1f ps apart (%s to %s in the ECO stage)"
                                    % (name, corner, stage[0], signoff[0], abs(difference), stage[1], stage[2]))
            else:
                cells += [stage and "%+.1f" % stage[0] or "-", signoff and "%+.1f" % signoff[0] or "-", ""]
                if stage or signoff:
                    failures.append("%s at %s: missing in the %s table" % (name, corner, "sign-off" if stage else "ECO stage's"))
        print("%-*s%10s%10s%8s%10s%10s%8s" % (width, name, *cells))

    # CHAIN CLASS UNDER THE FLOW'S BUDGET
    if args.share:
        shared = class_worst(args.share + "_SS.tsv", "SS").get("chain port")
        if not shared:
            failures.append("chain port at SS: missing in the stage's table under the flow's budget")
        else:
            ours = args.share_ps - shared[0]
            print("chain port under the flow's budget: ECO %+.1f ps at SS, our side %.1f ps of %.0f (%s to %s)"
                  % (shared[0], ours, args.share_ps, shared[1], shared[2]))
            if args.row:
                if not os.path.exists(args.row):
                    print("eco timing FAILED: no row timing table at %s" % args.row)
                    return 1
                row = row_sides(args.row)
                if not row:
                    print("eco timing FAILED: no chain paths in %s" % args.row)
                    return 1
                print("row timing's worst side: %.1f ps, the %s side of %s; the ECO stage's our side is %+.1f ps from it"
                      % (row[0], row[1], row[2], ours - row[0]))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("eco timing FAILED: %d failures in %d classes" % (len(failures), len(order)))
        return 1
    print("eco timing: PASS, %d classes within %.1f ps of sign-off at SS and FF" % (len(order), args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
