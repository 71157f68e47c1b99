#!/usr/bin/env python3
"""Judges the phase sweeps of make ir-phases (specification, Release 3.1, Strap phase).

Each grade's sweep (worst.json beside its table.txt) must keep every rail within the limit at
its worst phase, and the sign-off setup must feed each rail at the phase that is worst over
all grades: the setup's points are compared with those that scripts/ir_phase.py writes for
that phase from the same final DEF. Prints one line a rail and grade, and fails on any miss,
on a missing or unreadable sweep, and on a setup whose points differ.
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"ir phase judge FAILED: {message}")


def sources(text, where):
    found = {}
    for rail in RAILS:
        lists = re.findall(rf"^sources\.{rail} = (\[.*\])$", text, flags=re.M)
        if len(lists) != 1:
            fail(f"{where}: {len(lists)} lists of sources.{rail}")
        found[rail] = json.loads(lists[0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sweep", action="append", required=True, help="a grade's worst.json")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent")
    args = parser.parse_args()

    worst = {}
    misses = []
    for path in args.sweep:
        file = pathlib.Path(path)
        if not file.is_file():
            fail(f"no sweep result {path}")
        summary = json.loads(file.read_text())
        grade = file.parent.name
        for rail in RAILS:
            if rail not in summary or "pct" not in summary[rail] or "phase" not in summary[rail]:
                fail(f"{path}: no worst phase of {rail}")
            pct, phase = float(summary[rail]["pct"]), float(summary[rail]["phase"])
            verdict = "ok" if pct <= args.limit else "over"
            print(f"{grade} {rail}: worst phase {phase:.3f} um, {pct:.4f}% against {args.limit:.2f}%, {verdict}")
            if pct > args.limit:
                misses.append(f"{grade} {rail} {pct:.4f}% at phase {phase:.3f} um")
            if rail not in worst or pct > worst[rail][0]:
                worst[rail] = (pct, phase, grade)

    setup_text = pathlib.Path(args.setup).read_text()
    committed = sources(setup_text, args.setup)
    with tempfile.TemporaryDirectory() as folder:
        copy = pathlib.Path(folder) / "setup.toml"
        copy.write_text(setup_text)
        run = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("ir_phase.py")), "--def", args.def_path,
                              "--config", "unused", "--setup", str(copy), "--vdd-phase", str(worst["VDD"][1]),
                              "--vss-phase", str(worst["VSS"][1]), "--in-place", "judge"],
                             capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"the point writer stopped: {run.stdout.strip()} {run.stderr.strip()}")
        expected = sources(copy.read_text(), "the written copy")
    for rail in RAILS:
        pct, phase, grade = worst[rail]
        if committed[rail] != expected[rail]:
            misses.append(f"{args.setup} does not feed {rail} at its worst phase {phase:.3f} um ({grade}, {pct:.4f}%)")
        else:
            print(f"{args.setup} feeds {rail} at its worst phase {phase:.3f} um ({grade}, {pct:.4f}%): "
                  f"{len(committed[rail])} points")
    if misses:
        fail("; ".join(misses))
    print("ir phase judge: PASS")


if __name__ == "__main__":
    main()
