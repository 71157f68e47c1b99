#!/usr/bin/env python3
import argparse
import os
import re
import sys

KINDS = {"setup": "max", "hold": "min"}


def owner(point):
    name = point.rsplit("/", 1)[0] if "/" in point else point
    return re.sub(r"\[\d+\]", "[]", name)


# Lane registers are shown by lane number (12 lanes a group), and the register suffixes of
# synthesis are dropped.
def short(point):
    point = re.sub(r"u_core\.u_lane_array\.g_group\[(\d+)\]\.u_group\.g_lane\[(\d+)\]\.u_lane\.",
                   lambda match: "lane[%d]." % (12 * int(match.group(1)) + int(match.group(2))), point)
    return re.sub(r"\$_[A-Z_]+_", "", point)


def path_class(start, end):
    start_name, end_name = owner(start), owner(end)
    end_pin = end.rsplit("/", 1)[-1]
    if start_name.startswith("strap_id"):
        return "straps"
    if start_name.startswith("scan_") or end_name.startswith("scan_out") or end_pin == "SI":
        return "scan chain"
    if start_name.startswith("smp_") or ".u_sample_in." in end_name:
        return "sample input"
    if re.match(r"(cfg|res)_(in|out)_", start_name) or re.match(r"(cfg|res)_(in|out)_", end_name):
        return "chain port"
    if start_name.startswith("rst_n"):
        return "reset"
    if ".u_macro" in start_name:
        return "SRAM read"
    if ".u_macro" in end_name:
        return "SRAM write"
    if ".u_cmd_dist." in start_name or ".u_cmd_dist." in end_name or ".lane_command" in end_name:
        return "command distribution"
    if ".u_lane." in end_name:
        if ".u_lane." in start_name and short(start).split(".")[0] != short(end).split(".")[0]:
            return "lane to lane"
        if re.search(r"\.(sum|carry)_[iq]", end_name):
            return "lane accumulate"
        return "lane control"
    return "control"


def main():
    parser = argparse.ArgumentParser(description="Lists the worst endpoints of a sign-off timing run with the class of each path.")
    parser.add_argument("signoff_dir", help="the sign-off output folder of the design, or a table that scripts/stage_paths.tcl wrote")
    parser.add_argument("mode")
    parser.add_argument("corner")
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--by-class", action="store_true", help="the worst endpoint of each class instead")
    parser.add_argument("--endpoints", help="only endpoints whose name matches this expression")
    args = parser.parse_args()

    table = args.signoff_dir
    if os.path.isdir(table):
        table = os.path.join(args.signoff_dir, "timing", args.mode, args.corner, "sta.tsv")
    if not os.path.exists(table):
        print("path table FAILED: no timing table at %s" % table)
        return 1
    rows = []
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == KINDS[args.kind] and fields[2] == args.kind:
            rows.append((float(fields[4]) * 1000.0, fields[6], fields[5]))
    title = "the %d worst endpoints" % args.count
    if args.endpoints:
        rows = [row for row in rows if re.search(args.endpoints, row[2])]
        title = "every endpoint that matches %s" % args.endpoints
        args.count = len(rows)
    if not rows:
        print("path table FAILED: no %s slacks in %s%s" % (args.kind, table, " that match" if args.endpoints else ""))
        return 1
    rows.sort()
    if args.by_class:
        worst = {}
        for slack, start, end in rows:
            worst.setdefault(path_class(start, end), (slack, start, end))
        rows = sorted(worst.values())
        args.count = len(rows)
        title = "the worst endpoint of each class"

    print(".. list-table:: %s, %s at %s, %s" % (args.mode, args.kind, args.corner, title))
    print("   :header-rows: 1")
    print()
    for cells in [("Slack (ps)", "Class", "Start", "End")] + [
            ("%+.1f" % slack, path_class(start, end), "``%s``" % short(start), "``%s``" % short(end))
            for slack, start, end in rows[:args.count]]:
        print("   * - %s" % cells[0])
        for cell in cells[1:]:
            print("     - %s" % cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
