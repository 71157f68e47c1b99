import argparse
import re

parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops of one chain in a netlist copy.")
parser.add_argument("netlist")
parser.add_argument("chains", help="chain order, one 'chain position flop' a line")
parser.add_argument("chain", type=int)
parser.add_argument("positions", type=int, nargs=2)
parser.add_argument("output")
args = parser.parse_args()

# FLOP NAMES
# The order file keeps the database's escapes, and the netlist writes each name as an
# escaped identifier.
names = {}
with open(args.chains) as order:
    for line in order:
        chain, position, name = line.split()
        if int(chain) == args.chain and int(position) in args.positions:
            names[int(position)] = "\\" + name.replace("\\", "") + " "
if len(names) != 2:
    raise SystemExit(f"chain {args.chain} has no flops at positions {args.positions}")

# SWAP
text = open(args.netlist).read()
pins = []
for position in args.positions:
    flop = re.search(r"SDFH\w+ " + re.escape(names[position]) + r"\s*\(", text)
    if flop is None:
        raise SystemExit(f"flop {names[position]}not found in {args.netlist}")
    pins.append(re.compile(r"\.SI\(([^()]*)\)").search(text, flop.end()))
low, high = sorted(pins, key=lambda pin: pin.start(1))
text = (text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)]
        + low.group(1) + text[high.end(1):])
open(args.output, "w").write(text)
print(f"chain {args.chain}: scan inputs of positions {args.positions[0]} and {args.positions[1]} swapped")
