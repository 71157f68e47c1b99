#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_table import path_class, short  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ("t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by")

# Reasons of the timed-run judge that a negative run may show, by the judge's own wording.
# Anything else (annotation, an unknown log line, a missing report) means the run failed for
# a reason other than the one named.
REASONS = {
    "exit": r"simulator exit line ",
    "pass": r"no pass line ",
    "checks": r"(timing-check summary |\d+ timing-check violations)",
    "harness": r"harness errors or no harness summary",
    "arrivals": r"\d+ clock arrivals measured",
    "period": r"no period line of the harness",
    "unparsed": r"(\d+) unparsed log lines",
    "start": r"\d+ clock start lines",
    "reset": r"(\d+ reset edge counts|\d+ edges with rst_n low)",
}
ALLOWED = {
    "setup": {"exit", "pass", "checks", "harness", "unparsed"},
    "hold": {"exit", "pass", "checks", "unparsed"},
    "harness": {"exit", "pass", "checks", "harness", "arrivals", "period", "unparsed", "start", "reset"},
    "start": {"checks"},
}


def judge(args, log, checks):
    command = [sys.executable, args.judge, "--log", log, "--sdf", args.sdf, "--field", args.field,
               "--pass", "BENCH PASS", "--checks", checks]
    for source in args.source:
        command += ["--source", source]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if not lines or not lines[0].startswith("timed run: "):
        raise RuntimeError("the timed-run judge gave no verdict: %s" % (result.stdout + result.stderr).strip()[:300])
    return lines[0], [line.strip() for line in lines[1:]]


def instance_name(column):
    return re.sub(r"^[^.]+\.dut\.(u_net\.)?", "", column)


def read_checks(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise ValueError("%s has no header %s" % (path, "\t".join(COLUMNS)))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError("%s line %d unparsed: %r" % (path, number, line))
            row = dict(zip(COLUMNS, fields))
            for key in ("t", "t_ref", "t_event", "limit", "short_by"):
                row[key] = int(row[key])
            row["instance"] = instance_name(row["instance"])
            check = row["check"].lower()
            if check == "$setuphold":
                row["kind"] = "setup" if row["t_event"] <= row["t_ref"] else "hold"
            elif check in ("$setup", "$hold"):
                row["kind"] = check[1:]
            else:
                row["kind"] = check.lstrip("$")
            rows.append(row)
    return rows


def owner(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Judges that a negative timed run failed for its named reason.")
    parser.add_argument("--work", required=True, help="the run's folder (sim.log, timing_checks.txt)")
    parser.add_argument("--sdf", required=True, help="the delay file that the run read")
    parser.add_argument("--field", required=True, choices=("min", "typ", "max"))
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--judge", default=os.path.join(PROJECT, "tools", "check_timed_run.py"))
    reasons = parser.add_subparsers(dest="reason", required=True)
    setup = reasons.add_parser("setup", help="setup violations at endpoints that the timer lists as failing")
    setup.add_argument("--failing", required=True, help="failing_setup.txt of flow/timed_negative.tcl at the run's period")
    setup.add_argument("--loop", default="lane accumulate", help="the class that must fail")
    setup.add_argument("--limit", type=float, default=-30.0, help="the class's worst slack must be this or worse (ps)")
    hold = reasons.add_parser("hold", help="a hold violation at the endpoint of the cut path")
    hold.add_argument("--path", required=True, help="hold_path.tsv of flow/timed_negative.tcl")
    reasons.add_parser("harness", help="the testbench fails without the timed harness")
    start = reasons.add_parser("start", help="the netlist's clock runs from time 0, before scan_en and rst_n settle")
    start.add_argument("--pins", required=True, help="start_pins.tsv of scripts/timed_start.py")
    start.add_argument("--figures", required=True, help="the harness's start figures of the passing runs")
    args = parser.parse_args()

    log = os.path.join(args.work, "sim.log")
    checks = os.path.join(args.work, "timing_checks.txt")
    try:
        lines = open(log).read().splitlines()
        rows = read_checks(checks)
        verdict, judged = judge(args, log, checks)
    except (OSError, ValueError, RuntimeError) as error:
        print("negative run FAILED: %s" % error)
        return 1
    problems = []

    # THE RUN FAILED, FOR NO FOREIGN REASON
    if verdict.startswith("timed run: PASS"):
        problems.append("the run passed: %s" % verdict)
    bench_failed = any(line.startswith("BENCH FAIL") for line in lines)
    for reason in judged:
        name = next((key for key, pattern in REASONS.items() if re.match(pattern, reason)), None)
        if name not in ALLOWED[args.reason]:
            problems.append("failed for another reason: %s" % reason[:300])
        elif name == "unparsed":
            # The testbench's $fatal adds the simulator's own two lines, which the judge of
            # passing runs does not know.
            count = int(re.match(REASONS["unparsed"], reason).group(1))
            if count > 2 or not bench_failed:
                problems.append("failed for another reason: %s" % reason[:300])

    # Every violation is judged, from the netlist's first clock edge on.
    period = None
    for line in lines:
        match = re.match(r"test \S+ seed \d+ period ([0-9.]+) ns$", line)
        if match:
            period = float(match.group(1)) * 1e6
    if period is None:
        print("negative run FAILED: no period line in %s" % log)
        return 1
    judged_rows = rows
    kinds = collections.Counter(row["kind"] for row in judged_rows)
    by_instance = collections.defaultdict(list)
    for row in judged_rows:
        by_instance[row["instance"]].append(row)
    errors = [line for line in lines if line.startswith("ERROR cycle") or line.startswith("BENCH FAIL")]
    harness_errors = [line for line in lines if re.match(r"timed harness: \d+ errors$", line)]

    print("negative run %s in %s" % (args.reason, args.work))
    print("  judge: %s%s" % (verdict, "".join("; " + reason[:120] for reason in judged)))
    print("  %d timing-check violations: %s on %d instances" % (len(rows), dict(kinds) or "none", len(by_instance)))
    print("  testbench: %d error lines%s" % (len(errors), "".join("\n    " + line[:160] for line in errors[:4])))
    if harness_errors:
        print("  %s" % harness_errors[0])

    if args.reason == "setup":
        failing = {}
        try:
            for line in open(args.failing):
                slack, end, start = line.rstrip("\n").split("\t")
                failing[owner(end)] = (float(slack), end, start, path_class(start, end))
        except (OSError, ValueError) as error:
            print("negative run FAILED: %s" % error)
            return 1
        classes = collections.Counter(entry[3] for entry in failing.values())
        loop = [entry[0] for entry in failing.values() if entry[3] == args.loop]
        print("  timer: %d endpoints failing setup, %s" % (len(failing), dict(classes.most_common())))
        if not loop or min(loop) > args.limit:
            problems.append("the timer's worst %s slack is %s, not %.1f ps or worse"
                            % (args.loop, "%.1f ps" % min(loop) if loop else "not negative", args.limit))
        else:
            print("  timer: worst %s slack %.1f ps" % (args.loop, min(loop)))
        setup_instances = sorted({row["instance"] for row in judged_rows if row["kind"] == "setup"})
        listed = [name for name in setup_instances if name in failing]
        unlisted = [name for name in setup_instances if name not in failing]
        others = [row for row in judged_rows if row["kind"] != "setup"]
        seen = collections.Counter(failing[name][3] for name in listed)
        print("  simulated setup violations at %d endpoints, %d of them in the timer's list: %s"
              % (len(setup_instances), len(listed), dict(seen.most_common())))
        for name in listed:
            if failing[name][3] == args.loop:
                worst = max(row["short_by"] for row in by_instance[name]) / 1000.0
                print("    %s  timer %.1f ps, %d violations, short by up to %.1f ps"
                      % (short(failing[name][1]), failing[name][0], len(by_instance[name]), worst))
        if unlisted:
            problems.append("%d endpoints violate setup but are not in the timer's list, first %s"
                            % (len(unlisted), unlisted[0]))
        if others:
            problems.append("%d violations of another kind, first %s %s at %d fs"
                            % (len(others), others[0]["check"], others[0]["instance"], others[0]["t"]))
        if not seen.get(args.loop):
            problems.append("no %s endpoint violates setup" % args.loop)

    elif args.reason == "hold":
        try:
            header = dict(line.rstrip("\n").split("\t")[:2] for line in open(args.path)
                          if line.split("\t")[0] in ("slack", "startpoint", "endpoint"))
            endpoint = owner(header["endpoint"])
            print("  timer: hold path %s to %s, slack %s ps without derates"
                  % (short(header["startpoint"]), short(header["endpoint"]), header["slack"]))
        except (OSError, KeyError, ValueError) as error:
            print("negative run FAILED: %s" % error)
            return 1
        at_end = [row for row in by_instance.get(endpoint, []) if row["kind"] == "hold"]
        elsewhere = [row for row in judged_rows if row["instance"] != endpoint or row["kind"] != "hold"]
        if at_end:
            worst = max(row["short_by"] for row in at_end) / 1000.0
            first = at_end[0]
            print("  hold violations at the endpoint: %d, first at %.3f ns (clock edge %d), limit %.1f ps, short by up to %.1f ps"
                  % (len(at_end), first["t"] / 1e6, int(first["t_ref"] // period), first["limit"] / 1000.0, worst))
        else:
            problems.append("no hold violation at %s" % endpoint)
        if elsewhere:
            problems.append("%d violations elsewhere, first %s %s at %d fs"
                            % (len(elsewhere), elsewhere[0]["check"], elsewhere[0]["instance"], elsewhere[0]["t"]))

    elif args.reason == "start":
        # The clock ran from time 0, so every violation must be one that the clock's hold
        # prevents: at the netlist's first edge, with its data event before the passing runs'
        # clock start, and at least one at a pin that scan_en or rst_n reaches.
        try:
            reached = {}
            for line in open(args.pins).read().splitlines()[1:]:
                pin, arrival = line.split("\t")
                reached[owner(pin)] = max(float(arrival), reached.get(owner(pin), 0.0))
            figures = dict(re.findall(r"localparam real (\w+) = ([0-9.]+);", open(args.figures).read()))
            clock_start = float(figures["CLOCK_START"]) * 1e6
        except (OSError, KeyError, ValueError) as error:
            print("negative run FAILED: %s" % error)
            return 1
        starts = [re.match(r"timed harness: clock held low until ([0-9.]+) ns \(start figure ([0-9.]+) ns.*, first edge at "
                           r"([0-9.]+) ns, (\d+) edges of clk before it$", line)
                  for line in lines if line.startswith("timed harness: clock held low")]
        if len(starts) != 1 or not starts[0] or float(starts[0].group(2)) != 0.0 or starts[0].group(4) != "0":
            print("negative run FAILED: the clock did not start at time 0: %s" % starts)
            return 1
        first_edge = float(starts[0].group(3)) * 1e6
        early = [row for row in rows if row["t_ref"] < first_edge + period and row["t_event"] < clock_start]
        late = [row for row in rows if row not in early]
        at_reached = [row for row in rows if row["instance"] in reached]
        cells = collections.Counter(row["cell"] for row in rows)
        print("  clock from time 0, first edge at %.4f ns; the passing runs hold it until %.4f ns" % (first_edge / 1e6, clock_start / 1e6))
        print("  %d violations against the first edge with their data event before that, %d at cells that scan_en or rst_n "
              "reaches; by cell %s" % (len(early), len(at_reached), dict(cells.most_common(6))))
        if not rows:
            problems.append("no timing-check violation")
        if late:
            problems.append("%d violations after the first edge or from a later event, first %s %s at %d fs"
                            % (len(late), late[0]["check"], late[0]["instance"], late[0]["t"]))
        if rows and not at_reached:
            problems.append("no violation at a cell that scan_en or rst_n reaches")

    else:
        if any(line.startswith("timed harness:") for line in lines):
            problems.append("the run has the timed harness in it")
        if not bench_failed and not judged_rows:
            problems.append("neither the testbench nor a timing check failed")

    if problems:
        print("negative run: FAIL")
        for problem in problems:
            print("  %s" % problem)
        return 1
    print("negative run: PASS (failed for the named reason)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
