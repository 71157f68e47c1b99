#!/usr/bin/env python3
import glob
import os
import re
import sys

timed = sys.argv[1]
rows = []
for folder in sorted(glob.glob(os.path.join(timed, "runs", "*")) + glob.glob(os.path.join(timed, "negative", "*"))):
    log = os.path.join(folder, "sim.log")
    if not os.path.isdir(folder) or not os.path.exists(log):
        continue
    name = os.path.basename(folder)
    kind = os.path.basename(os.path.dirname(folder))
    if name == "capture_zero_delay":
        continue
    text = open(log).read()
    edges = re.search(r"timed harness: (\d+) rising edges of clk in ([0-9.]+) ns", text)
    summary = re.search(r"run summary: (\d+) cycles", text)
    start = re.search(r"first edge at ([0-9.]+) ns, (\d+) edges of clk before it", text)
    reset = re.search(r"timed harness: (?:ERROR )?(\d+) edges at the netlist's clock pin with rst_n low", text)
    annotated = re.search(r"TIMINGCHECK (\d+) \((\d+) applied\)", text)
    violated = re.search(r"\[tchk\] timing checks \(report-only, unit 1fs\): (\d+) violation", text)
    arrivals = [float(value) for value in re.findall(r"edges within ([0-9.]+) ps, timer", text)]
    bench = len(re.findall(r"^ERROR cycle \d+", text, re.M))
    wall = ""
    if os.path.exists(os.path.join(folder, "wall.txt")):
        wall = open(os.path.join(folder, "wall.txt")).read().split()[1]
    verdict = "no verdict"
    for suffix, word in ((".txt", "pass"), (".failed", "FAIL")):
        path = folder + suffix
        if os.path.exists(path):
            verdict = word if kind == "runs" else ("failed as required" if word == "pass" else "FAIL")
    if verdict == "FAIL" and bench:
        cycles = sorted(set(re.findall(r"^ERROR cycle (\d+)", text, re.M)), key=int)
        verdict += ", testbench errors in cycle %s" % " and ".join(cycles[:4])
    rows.append((kind, name, edges.group(1) if edges else (summary.group(1) if summary else ""),
                 "%s, %s" % (start.group(1), start.group(2)) if start else "",
                 reset.group(1) if reset else "",
                 "%s, %s" % (annotated.group(2), violated.group(1)) if annotated and violated else "",
                 "%.1f" % max(arrivals) if len(arrivals) == 8 else "", wall, verdict))

print(".. Written by scripts/timed_table.py from the timed runs' logs.")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
header = ("Set", "Run", "Rising edges", "First edge (ns), edges before it", "Edges with rst_n low",
          "Checks judged, violated", "Arrival within (ps)", "Wall (s)", "Verdict")
for row in (header,) + tuple(rows):
    print("   * - " + row[0])
    for cell in row[1:]:
        print("     - " + (cell or "(none)"))
failed = [row for row in rows if row[-1].startswith("FAIL") or row[-1] == "no verdict"]
print()
print(f"{len(rows)} runs, {len(failed)} failed or without a verdict")
sys.exit(1 if failed else 0)
