#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"seed (\d+) patterns (\d+) chains (\d+) flops (\d+)$")
UNLOAD = re.compile(r"pattern (\d+) chain (\d+) ([01xz]+)$")
SHOWN = 10


class DumpError(Exception):
    pass


def read_dump(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error}")
    if not lines:
        raise DumpError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise DumpError(f"{path} line 1 is no dump header: {lines[0]!r}")
    seed, patterns, chains, flops = map(int, header.groups())
    unloads = {}
    for number, line in enumerate(lines[1:], start=2):
        match = UNLOAD.match(line)
        if not match:
            raise DumpError(f"{path} line {number} unparsed: {line[:80]!r}")
        key = (int(match.group(1)), int(match.group(2)))
        if key in unloads:
            raise DumpError(f"{path} line {number} repeats pattern {key[0]} chain {key[1]}")
        unloads[key] = match.group(3)

    # Completeness
    expected = {(pattern, chain) for pattern in range(patterns) for chain in range(chains)}
    if set(unloads) != expected:
        missing = sorted(expected - set(unloads))
        extra = sorted(set(unloads) - expected)
        raise DumpError(f"{path} does not hold {patterns} patterns of {chains} chains "
                        f"(missing {missing[:3]}, extra {extra[:3]})")
    for pattern in range(patterns):
        bits = sum(len(unloads[(pattern, chain)]) for chain in range(chains))
        if bits != flops:
            raise DumpError(f"{path} pattern {pattern} holds {bits} bits, header says {flops}")
    return {"seed": seed, "patterns": patterns, "chains": chains, "flops": flops, "unloads": unloads}


def read_chains(path):
    names = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3:
            names[(int(fields[0]), int(fields[1]))] = fields[2].replace("\\", "")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("run")
    parser.add_argument("--chains")
    args = parser.parse_args()

    try:
        reference = read_dump(args.reference)
        run = read_dump(args.run)
        names = read_chains(args.chains) if args.chains else {}
    except (DumpError, OSError, ValueError) as error:
        print(f"capture compare: FAIL, {error}")
        return 1

    for item in ("seed", "patterns", "chains", "flops"):
        if reference[item] != run[item]:
            print(f"capture compare: FAIL, {item} {reference[item]} in {args.reference} "
                  f"but {run[item]} in {args.run}")
            return 1

    # Bit by bit
    compared = 0
    unknown = 0
    differ = []
    for (pattern, chain), expected in sorted(reference["unloads"].items()):
        seen = run["unloads"][(pattern, chain)]
        if len(seen) != len(expected):
            print(f"capture compare: FAIL, pattern {pattern} chain {chain} holds {len(expected)} bits "
                  f"in {args.reference} but {len(seen)} in {args.run}")
            return 1
        for cycle, (bit, other) in enumerate(zip(expected, seen)):
            compared += 1
            unknown += bit in "xz"
            if bit != other:
                differ.append((pattern, chain, cycle, bit, other))

    summary = (f"{compared} bits in {reference['patterns']} patterns of {reference['chains']} chains, "
               f"{unknown} of them unknown in the reference, seed {reference['seed']}")
    if not differ:
        print(f"capture compare: EQUAL, {summary}")
        return 0

    print(f"capture compare: DIFFER, {len(differ)} of {summary}")
    for pattern, chain, cycle, bit, other in differ[:SHOWN]:
        # The first bit out of a chain is its last flop.
        position = len(reference["unloads"][(pattern, chain)]) - 1 - cycle
        name = names.get((chain, position), "")
        print(f"  pattern {pattern} chain {chain} position {position} {name}: {bit} in reference, {other} in run")
    if len(differ) > SHOWN:
        print(f"  and {len(differ) - SHOWN} more")
    return 1


if __name__ == "__main__":
    sys.exit(main())
