#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PITCH = 43.2            # chip's M8 strap pitch, VDD and VSS alternating
VSS_OFFSET = 21.6       # VSS straps above the VDD straps
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"ir_phase: {message}")


# M7 STRAPS
# Every vertical M7 stripe of a supply net in the DEF's SPECIALNETS, as (x, y_low, y_high) in um.
def m7_straps(def_path):
    text = pathlib.Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{def_path}: no UNITS line")
    scale = float(units.group(1))
    block = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not block:
        fail(f"{def_path}: no SPECIALNETS section")
    straps = {}
    for net_text in re.split(r"\n\s*- ", "\n" + block.group(1)):
        name = net_text.split(None, 1)[0] if net_text.strip() else None
        if name not in RAILS:
            continue
        found = []
        for match in re.finditer(r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", net_text):
            x1, y1, x2, y2 = match.group(2), match.group(3), match.group(4), match.group(5)
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1), int(y2)))
            found.append((int(x1) / scale, low / scale, high / scale))
        straps[name] = sorted(set(found))
    for rail in RAILS:
        if not straps.get(rail):
            fail(f"{def_path}: no vertical M7 stripe of {rail}")
    return straps


# FEED POINTS
# A row of the rail feeds a strap where it crosses it, ends included.
def feed_points(straps, phase):
    points = []
    for x, low, high in straps:
        row = phase % PITCH
        while row <= high + 1e-6:
            if row >= low - 1e-6:
                points.append((x, round(row, 3)))
            row += PITCH
    return points


def rows_of(points):
    return sorted({y for _, y in points})


def toml_points(points):
    return ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration to derive from")
    parser.add_argument("--setup", required=True, help="its setup file, whose sources are replaced")
    parser.add_argument("--vdd-phase", type=float, required=True, help="height of a VDD strap, um")
    parser.add_argument("--vss-phase", type=float, required=True,
                        help="height of a VDD strap whose VSS neighbor feeds VSS, um")
    parser.add_argument("--name")
    parser.add_argument("--out", help="folder of the new files, under the project root")
    parser.add_argument("--in-place", metavar="NOTE",
                        help="write the points into the setup file itself, under a comment that ends in NOTE")
    args = parser.parse_args()
    if not args.in_place and not (args.name and args.out):
        fail("give --name and --out, or --in-place")

    straps = m7_straps(args.def_path)
    points = {"VDD": feed_points(straps["VDD"], args.vdd_phase),
              "VSS": feed_points(straps["VSS"], args.vss_phase + VSS_OFFSET)}
    for rail in RAILS:
        if not points[rail]:
            fail(f"no {rail} row crosses its M7 straps")

    setup = pathlib.Path(args.setup).read_text()
    for rail in RAILS:
        setup, count = re.subn(rf"^sources\.{rail} = \[.*?\]\]?\n(?=\S|\Z)", f"sources.{rail} = [{toml_points(points[rail])}]\n",
                               setup, flags=re.M | re.S)
        if count != 1:
            fail(f"{args.setup}: found {count} lists of sources.{rail}")

    if args.in_place:
        marker = "# FEED POINTS\n"
        head, found, _ = setup.partition(marker)
        if not found:
            fail(f"{args.setup}: no FEED POINTS comment")
        lines = [f"# Written by scripts/ir_phase.py from the final DEF's M7 straps, each rail at its worst phase",
                 f"# of the chip's straps: VDD phase {args.vdd_phase:.3f} um, VSS phase {args.vss_phase:.3f} um, {args.in_place}"]
        body = "".join(f"sources.{rail} = [{toml_points(points[rail])}]\n" for rail in RAILS)
        pathlib.Path(args.setup).write_text(head + marker + "\n".join(lines) + "\n" + body)
        for rail, phase in (("VDD", args.vdd_phase), ("VSS", args.vss_phase)):
            rows = " ".join(f"{y:.3f}" for y in rows_of(points[rail]))
            print(f"{args.setup} {rail} phase {phase:.3f}: {len(points[rail])} points, rows {rows}")
        return

    config = pathlib.Path(args.config).read_text()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    setup_path = out / f"{args.name}.setup.toml"
    config, count = re.subn(re.escape(f'"{args.setup}"'), f'"{setup_path}"', config)
    if count != 1:
        fail(f"{args.config}: does not include {args.setup} once")
    top_level = re.split(r"^\[", config, maxsplit=1, flags=re.M)[0]
    if re.search(r"^name\s*=", top_level, re.M):
        fail(f"{args.config}: has its own name")
    config = f'name = "{args.name}"\n' + config

    setup_path.write_text(setup)
    (out / f"{args.name}.toml").write_text(config)
    for rail, phase in (("VDD", args.vdd_phase), ("VSS", args.vss_phase)):
        rows = " ".join(f"{y:.3f}" for y in rows_of(points[rail]))
        print(f"{args.name} {rail} phase {phase:.3f}: {len(points[rail])} points, rows {rows}")


if __name__ == "__main__":
    main()
