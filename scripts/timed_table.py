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
    wall = ""
    if os.path.exists(os.path.join(folder, "wall.txt")):
        wall = open(os.path.join(folder, "wall.txt")).read().split()[1]
    verdict = "no verdict"
    for suffix, word in ((".txt", "pass"), (".failed", "FAIL")):
        path = folder + suffix
        if os.path.exists(path):
            first = open(path).readline().strip()
            verdict = word if kind == "runs" else ("failed as required" if word == "pass" else "FAIL")
            if kind == "runs" and word == "pass":
                settle = re.search(r"(\d+) against it", first)
                verdict += f", {settle.group(1)} at the first edge" if settle else ""
    cycles = edges.group(1) if edges else (summary.group(1) if summary else "")
    time_ns = edges.group(2) if edges else ""
    rows.append((kind, name, cycles, time_ns, wall, verdict))

print(".. Written by scripts/timed_table.py from the timed runs' logs.")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
for row in (("Set", "Run", "Rising edges", "Simulated (ns)", "Wall (s)", "Verdict"),) + tuple(rows):
    print("   * - " + row[0])
    for cell in row[1:]:
        print("     - " + (cell or "(none)"))
failed = [row for row in rows if row[5] in ("FAIL", "no verdict")]
print()
print(f"{len(rows)} runs, {len(failed)} failed or without a verdict")
sys.exit(1 if failed else 0)
