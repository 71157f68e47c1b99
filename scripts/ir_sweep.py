#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ir_phase  # noqa: E402

COARSE_STEP = 3.6
FINE_STEP = 0.9
FINE_STEPS = 3          # each side of a rail's worst phase
PAST = 0.01             # a row just past an end of the straps, which no longer feeds them
DROP = re.compile(r"^(?P<pct>[\d.]+) % \(at most [\d.]+\), (?P<mv>[\d.]+) mV at (?P<where>\S+) \((?P<x>[\d.]+), (?P<y>[\d.]+)\)$")


def fail(message):
    sys.exit(f"ir_sweep: {message}")


def wrap(phase):
    phase = round(phase % ir_phase.PITCH, 3)
    return 0.0 if abs(phase - ir_phase.PITCH) < 1e-6 else phase


# PHASES
# A rail's row lies on an end of its straps when the phase puts it at the lowest or highest
# strap end. VSS rows stand VSS_OFFSET above the VDD rows of the same phase.
def end_phases(straps):
    ends = {}
    for rail in ir_phase.RAILS:
        offset = ir_phase.VSS_OFFSET if rail == "VSS" else 0.0
        low = min(strap[1] for strap in straps[rail])
        high = max(strap[2] for strap in straps[rail])
        ends[rail] = {"top": wrap(high - offset), "bottom": wrap(low - offset)}
    return ends


def tag(phase):
    return f"{int(round(phase * 1000)):05d}"


class Sweep:
    def __init__(self, args):
        self.args = args
        self.out = pathlib.Path(args.out)
        self.straps = ir_phase.m7_straps(args.def_path)
        self.results = {}      # (vdd phase, vss phase) -> {rail: figures}

    def run(self, pairs):
        todo = [pair for pair in pairs if pair not in self.results]
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.args.jobs) as pool:
            for pair, figures in zip(todo, pool.map(self.one, todo)):
                self.results[pair] = figures

    def one(self, pair):
        vdd, vss = pair
        name = f"{self.args.name}-v{tag(vdd)}-s{tag(vss)}"
        configs = self.out / "configs"
        subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("ir_phase.py")),
                        "--def", self.args.def_path, "--config", self.args.config, "--setup", self.args.setup,
                        "--vdd-phase", str(vdd), "--vss-phase", str(vss), "--name", name, "--out", str(configs)],
                       check=True, stdout=subprocess.DEVNULL)
        run_dir = self.out / "runs" / name
        if self.args.reuse and self.unchanged(run_dir):
            return self.read(run_dir, name, 0)
        log = self.out / "logs" / f"{name}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        command = ["signoff", "run", str(configs / f"{name}.toml"), "-j", str(self.args.cores), "--only", "ir",
                   "--out", str(run_dir)]
        for define in self.args.define:
            command += ["-D", define]
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        figures = self.read(run_dir, name, status)
        self.prune(run_dir)
        return figures

    # Each run copies the layout and simulates the workload, about 400 MB; only the report and
    # the ir check's own folder, with its current and voltage maps, are kept.
    @staticmethod
    def prune(run_dir):
        for entry in run_dir.iterdir():
            if entry.is_dir() and entry.name != "ir":
                shutil.rmtree(entry)

    # A run is taken again only when every file that its report lists still has the same hash.
    @staticmethod
    def unchanged(run_dir):
        report = run_dir / "report.json"
        if not report.is_file():
            return False
        inputs = json.loads(report.read_text()).get("inputs") or {}
        for path, digest in inputs.items():
            file = pathlib.Path(path)
            if not file.is_file() or hashlib.sha256(file.read_bytes()).hexdigest() != digest:
                return False
        return bool(inputs)

    def read(self, run_dir, name, status):
        report = run_dir / "report.json"
        if not report.is_file():
            fail(f"{name}: no report.json (signoff exit {status})")
        check = json.loads(report.read_text())["checks"].get("ir")
        if not check or check["status"] not in ("pass", "fail"):
            fail(f"{name}: the ir check did not run to a verdict: {check and check['status']}")
        figures = {}
        for item in check["items"]:
            rail = item["name"].removeprefix("drop/")
            match = DROP.match(item["text"])
            if rail not in ir_phase.RAILS or not match:
                fail(f"{name}: unparsed item {item['name']}: {item['text']}")
            figures[rail] = {"pct": float(match["pct"]), "mv": float(match["mv"]), "where": match["where"],
                             "x": float(match["x"]), "y": float(match["y"]), "status": item["status"]}
        for rail in ir_phase.RAILS:
            if rail not in figures:
                fail(f"{name}: no drop of {rail}")
        return figures

    def by_rail(self, rail):
        index = 0 if rail == "VDD" else 1
        table = {}
        for pair, figures in self.results.items():
            table.setdefault(pair[index], figures[rail])
        return dict(sorted(table.items()))

    def worst(self, rail):
        table = self.by_rail(rail)
        return max(table, key=lambda phase: table[phase]["pct"])

    def rows(self, rail, phase):
        offset = ir_phase.VSS_OFFSET if rail == "VSS" else 0.0
        return ir_phase.rows_of(ir_phase.feed_points(self.straps[rail], phase + offset))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--name", required=True, help="configuration name; each phase's is NAME-vPHASE-sPHASE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cores", type=int, default=2, help="cores of each sign-off run")
    parser.add_argument("-D", dest="define", action="append", default=[])
    parser.add_argument("--reuse", action="store_true", help="keep the runs whose inputs are unchanged")
    args = parser.parse_args()

    sweep = Sweep(args)
    ends = end_phases(sweep.straps)
    coarse = [round(step * COARSE_STEP, 3) for step in range(round(ir_phase.PITCH / COARSE_STEP))]
    first = [(phase, phase) for phase in coarse]
    first += [(ends["VDD"][end], ends["VSS"][end]) for end in ("top", "bottom")]
    first += [(wrap(ends["VDD"][end] + step), wrap(ends["VSS"][end] + step)) for end, step in (("top", PAST), ("bottom", -PAST))]
    sweep.run(first)

    worst = {rail: sweep.worst(rail) for rail in ir_phase.RAILS}
    fine = {rail: [wrap(worst[rail] + sign * step * FINE_STEP) for step in range(1, FINE_STEPS + 1) for sign in (-1, 1)]
            for rail in ir_phase.RAILS}
    sweep.run(list(zip(fine["VDD"], fine["VSS"])))

    lines = [f"{args.name}: drop against the phase of the chip's M8 straps (height of a VDD strap, um),",
             f"VSS rows {ir_phase.VSS_OFFSET} um above; strap ends {json.dumps(ends)}"]
    summary = {}
    for rail in ir_phase.RAILS:
        table = sweep.by_rail(rail)
        phase = sweep.worst(rail)
        summary[rail] = {"phase": phase, **table[phase], "rows": sweep.rows(rail, phase)}
        lines.append(f"{rail}: phase, feed rows, drop %, mV, worst point")
        for phase_value, figures in table.items():
            rows = " ".join(f"{y:.3f}" for y in sweep.rows(rail, phase_value))
            mark = " worst" if phase_value == phase else ""
            lines.append(f"  {phase_value:6.3f}  [{rows}]  {figures['pct']:.4f}  {figures['mv']:.1f}  "
                         f"{figures['where']} ({figures['x']:.3f}, {figures['y']:.3f}){mark}")
    for rail in ir_phase.RAILS:
        lines.append(f"worst {rail}: phase {summary[rail]['phase']:.3f}, {summary[rail]['pct']:.4f} %, "
                     f"rows {' '.join(f'{y:.3f}' for y in summary[rail]['rows'])}")
    (sweep.out / "table.txt").write_text("\n".join(lines) + "\n")
    (sweep.out / "worst.json").write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
