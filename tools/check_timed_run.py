#!/usr/bin/env python3
import argparse
import re
import sys

FIELDS = {"min": "Min", "typ": "Typ", "max": "Max"}
CHECK_KEYWORDS = ("SETUPHOLD", "SETUP", "HOLD", "RECREM", "RECOVERY", "REMOVAL", "WIDTH",
                  "PERIOD", "SKEW", "NOCHANGE")


def sdf_counts(path):
    """Counts the entries of a delay file as the simulator's report counts them."""
    counts = {"cells": 0, "iopath": 0, "interconnect": 0, "checks": 0, "empty": 0}
    in_checks = False
    depth_at_checks = 0
    depth = 0
    with open(path) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(CELL") and not stripped.startswith("(CELLTYPE"):
                counts["cells"] += 1
            if "(IOPATH " in stripped:
                counts["iopath"] += 1
            if stripped.startswith("(INTERCONNECT ") or stripped.startswith("(PORT "):
                counts["interconnect"] += 1
            if stripped.startswith("(TIMINGCHECK"):
                in_checks = True
                depth_at_checks = depth
            elif in_checks and stripped.startswith("(") and stripped[1:].split(" ")[0] in CHECK_KEYWORDS:
                counts["checks"] += 1
            counts["empty"] += stripped.count("()")
            depth += line.count("(") - line.count(")")
            if in_checks and depth <= depth_at_checks:
                in_checks = False
    return counts


def format_regex(text):
    """A regular expression for the lines that one format string can print."""
    out = ""
    i = 0
    while i < len(text):
        if text[i] == "%":
            j = i + 1
            while j < len(text) and text[j] in "0123456789.-":
                j += 1
            if j < len(text) and text[j] == "%":
                out += "%"
            else:
                out += ".*"
            i = j + 1
        else:
            out += re.escape(text[i])
            i += 1
    return out


def source_formats(paths):
    """Every format string of $display, $error, $fatal, $warning and $info in the sources."""
    patterns = []
    call = re.compile(r'\$(display|error|fatal|warning|info|write)\s*\(\s*(?:\d+\s*,\s*)?"((?:[^"\\]|\\.)*)"')
    for path in paths:
        text = open(path).read()
        for match in call.finditer(text):
            fmt = match.group(2).replace('\\"', '"').replace("\\n", "")
            patterns.append(re.compile(format_regex(fmt) + r"\s*$"))
        # A string that a task passes to a reporting function (fail("...")) prints after a
        # prefix of its own.
        for match in re.finditer(r'\b(?:fail|note|report)\s*\(\s*(?:\$sformatf\s*\(\s*)?"((?:[^"\\]|\\.)*)"', text):
            patterns.append(re.compile(r".*" + format_regex(match.group(1)) + r"\s*$"))
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--field", required=True, choices=sorted(FIELDS))
    parser.add_argument("--pass", dest="pass_line", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--probes", type=int, default=8)
    args = parser.parse_args()

    reasons = []
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"timed run: FAIL, no log: {error}")
        return 1

    # EXIT AND PASS LINE
    exits = [l for l in lines if l.startswith("simulator exit ")]
    if exits != ["simulator exit 0"]:
        reasons.append(f"simulator exit line {exits or 'missing'}")
    if not any(l.startswith(args.pass_line) for l in lines):
        reasons.append(f"no pass line '{args.pass_line}'")

    # CLOCK START
    # The harness holds the netlist's clock until scan_en and rst_n have settled, and counts
    # the edges at the netlist's clock pin with rst_n low in the first reset.
    starts = [re.match(r"timed harness: clock held low until ([0-9.]+) ns \(start figure ([0-9.]+) ns, "
                       r"scan_en and rst_n settled at [0-9.]+ ns\), first edge at ([0-9.]+) ns, (\d+) edges of clk before it$", l)
              for l in lines if l.startswith("timed harness: clock held low")]
    if len(starts) != 1 or not starts[0]:
        reasons.append(f"{len(starts)} clock start lines, 1 expected")
        start = None
    else:
        start = starts[0]
    resets = [re.match(r"timed harness: (?:ERROR )?(\d+) edges at the netlist's clock pin with rst_n low in the first "
                       r"reset, (\d+) required$", l) for l in lines if "edges at the netlist's clock pin" in l]
    if len(resets) != 1 or not resets[0]:
        reasons.append(f"{len(resets)} reset edge counts, 1 expected")
        reset_edges = None
    else:
        reset_edges = int(resets[0].group(1))
        if reset_edges < int(resets[0].group(2)):
            reasons.append(f"{reset_edges} edges with rst_n low in the first reset, {resets[0].group(2)} required")

    # TIMING CHECKS
    # Every check counts from the netlist's first clock edge, and every row of the report fails.
    summary = [l for l in lines if l.startswith("[tchk] ")]
    try:
        rows = [l for l in open(args.checks).read().splitlines() if l.strip()]
        if not rows or not rows[0].startswith("t\tinstance"):
            reasons.append("timing-check report without its header")
            rows = ["header"]
        for row in rows[1:]:
            fields = row.split("\t")
            if len(fields) != 8 or not fields[4].isdigit():
                reasons.append(f"unparsed timing-check row {row!r}")
        if len(rows) > 1:
            reasons.append(f"{len(rows) - 1} timing-check violations, first: {rows[1]}")
        match = re.match(r"\[tchk\] timing checks \(report-only, unit 1fs\): (\d+) violation\(s\) on \d+ instance\(s\)$",
                         summary[0]) if len(summary) == 1 else None
        if not match or int(match.group(1)) != len(rows) - 1:
            reasons.append(f"timing-check summary {summary or 'missing'} against {len(rows) - 1} rows")
    except OSError as error:
        reasons.append(f"no timing-check report: {error}")

    # HARNESS
    # Each probe's clock arrival is compared at every edge from the netlist's first.
    if "timed harness: 0 errors" not in lines:
        reasons.append("harness errors or no harness summary")
    arrivals = [re.match(r"timed harness: clock arrival at \S+ first edge ([0-9.]+) ns, (\d+) edges within ([0-9.]+) ps, "
                         r"timer ([0-9.]+) ns$", l) for l in lines if l.startswith("timed harness: clock arrival at ")]
    measured = [m for m in arrivals if m and int(m.group(2)) > 0 and float(m.group(3)) <= 5.0]
    if len(arrivals) != args.probes or len(measured) != args.probes:
        reasons.append(f"{len(measured)} clock arrivals measured within 5 ps, {args.probes} expected")
    worst = max((float(m.group(3)) for m in arrivals if m), default=0.0)

    # ANNOTATION
    counts = sdf_counts(args.sdf)
    notes = [l for l in lines if l.startswith("[sdf] ")]
    if len(notes) != 1:
        reasons.append(f"{len(notes)} annotation reports, 1 expected")
    else:
        note = notes[0]
        expected = {
            rf"\({FIELDS[args.field]}, scope ": "field",
            rf"cells {counts['cells']}/{counts['cells']} matched \(0 not found, 0 CELLTYPE mismatch\)": "cells",
            rf"IOPATH {counts['iopath']} \({counts['iopath']} applied\)": "IOPATH",
            rf"INTERCONNECT/PORT {counts['interconnect']} \({counts['interconnect']} applied, 0 unresolved\)": "INTERCONNECT",
            rf"TIMINGCHECK {counts['checks']} \({counts['checks']} applied\)": "TIMINGCHECK",
            rf"empty selected delval components {counts['empty']};": "empty fields",
            r"skipped constructs 0;": "skipped constructs",
            r"parse errors 0;": "parse errors",
            r"macro shells: 10/10 matched": "macros",
        }
        for pattern, name in expected.items():
            if not re.search(pattern, note):
                reasons.append(f"annotation of {name} differs from the file ({counts}): {note}")

    # EVERY LINE KNOWN
    formats = source_formats(args.source)
    known_report = [
        re.compile(r"\[sdf\] "), re.compile(r"\[tchk\] "), re.compile(r"simulator exit \d+$"),
        re.compile(r"\s+Time: \d+\s+Scope: \S+$"),
    ]
    unknown = []
    for line in lines:
        if not line.strip():
            continue
        if any(p.match(line) for p in known_report):
            continue
        # $error and $fatal lines carry the simulator's prefix.
        match = re.match(r"(ERROR|FATAL|WARNING|INFO): \S+:\d+: (.*)$", line)
        text = match.group(2) if match else line
        if any(p.match(text) for p in formats):
            continue
        unknown.append(line)
    if unknown:
        reasons.append(f"{len(unknown)} unparsed log lines, first: {unknown[0]!r}")

    if reasons:
        print("timed run: FAIL")
        for reason in reasons:
            print(f"  {reason}")
        return 1
    print(f"timed run: PASS ({FIELDS[args.field].lower()} field; {counts['cells']} cells, "
          f"{counts['iopath']} IOPATH, {counts['interconnect']} INTERCONNECT, {counts['checks']} timing checks "
          f"annotated as in the file; {counts['empty']} empty fields, all the file's own; clock held low until "
          f"{start.group(1)} ns, first edge at {start.group(3)} ns after {start.group(4)} edges of clk; "
          f"{reset_edges} edges with rst_n low in the first reset; clock arrivals within {worst:.1f} ps of the timer "
          f"at every edge; {counts['checks']} timing checks judged from the first edge, 0 violated)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
