#!/usr/bin/env python3
import argparse
import re
import sys

TIMESCALE = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1}


class Unparsed(Exception):
    pass


# HEADER
# Only the variables declared directly in the netlist's scope are counted. A code can stand
# for several names (a port and the wire on it), and a vector for several bits.
def read_header(lines, scope):
    path, bits, names, tick = [], {}, [], None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == b"$timescale":
            text = b" ".join(words[1:]).replace(b"$end", b"").strip()
            if not text:
                text = next(lines).strip()
            match = re.fullmatch(rb"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise Unparsed("timescale %r not understood" % text)
            tick = int(match.group(1)) * TIMESCALE[match.group(2).decode()]
        elif words[0] == b"$scope":
            path.append(words[2].decode())
        elif words[0] == b"$upscope":
            path.pop()
        elif words[0] == b"$var":
            if ".".join(path) != scope:
                continue
            width, code, name = int(words[2]), words[3], words[4].decode()
            if width == 1:
                members = [name + (words[5].decode() if words[5] != b"$end" else "")]
            else:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5].decode())
                if not match:
                    raise Unparsed("vector %s without its range" % name)
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                members = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                if len(members) != width:
                    raise Unparsed("vector %s: range and width differ" % name)
            for member in members:
                names.append(member)
            bits.setdefault(code, []).append((len(names) - len(members), len(members)))
        elif words[0] == b"$enddefinitions":
            break
    else:
        raise Unparsed("no $enddefinitions (file cut short?)")
    if tick is None:
        raise Unparsed("no $timescale")
    if not names:
        raise Unparsed("no variable in scope %s" % scope)
    return tick, bits, names


def main():
    parser = argparse.ArgumentParser(description="Toggle counts and time at 0, 1 and unknown of the netlist's nets, "
                                                 "from a value-change file over its recorded window.")
    parser.add_argument("--vcd", required=True, help="value-change file, or a pipe")
    parser.add_argument("--scope", required=True, help="the netlist's instance in the run")
    parser.add_argument("--from", dest="window_from", type=int, required=True, help="the window's start (ticks)")
    parser.add_argument("--to", dest="window_to", help="the window's end (ticks), or end for the run's end")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        source = open(args.vcd, "rb", buffering=1 << 22)
        lines = iter(source)
        tick, bits, names = read_header(lines, args.scope)
    except (OSError, Unparsed, StopIteration) as error:
        print("vcd activity FAILED: %s: %s" % (args.vcd, error))
        return 1

    # Scalar codes are looked up in one table and the rest (vectors, shared codes) in another.
    single = {code: entries[0][0] for code, entries in bits.items() if len(entries) == 1 and entries[0][1] == 1}
    several = {code: entries for code, entries in bits.items() if code not in single}
    count = len(names)
    value = [b"x"] * count
    pending = [b"x"] * count
    since = [0] * count
    changed = [0] * count
    time_low = [0] * count
    time_high = [0] * count
    time_unknown = [0] * count
    toggles = [0] * count
    start = args.window_from
    to_end = args.window_to in (None, "end")
    end = 1 << 62 if to_end else int(args.window_to)
    opened = closed = None
    now = 0
    changes = 0

    # COUNTING
    # A value counts once time has moved on, so that steps within one time step make no
    # transition, as in sign-off's count. A toggle is a settled change between 0 and 1 after
    # the window's start and up to its end, and the time at each level is clipped to the
    # window, which the dump overlaps by a tick at each end.
    def settle(index):
        old, new = value[index], pending[index]
        if old == new:
            return
        at = changed[index]
        span = max(0, min(at, end) - max(since[index], start))
        if old == b"0":
            time_low[index] += span
        elif old == b"1":
            time_high[index] += span
        else:
            time_unknown[index] += span
        if start < at <= end and old + new in (b"01", b"10"):
            toggles[index] += 1
        value[index] = new
        since[index] = at

    def change(index, level):
        if level == pending[index]:
            return
        if changed[index] != now:
            settle(index)
        pending[index] = level
        changed[index] = now

    try:
        for line in lines:
            head = line[:1]
            if head == b"#":
                now = int(line[1:])
            elif head in b"01xzXZ" and head:
                level = b"x" if head in (b"z", b"X", b"Z") else head
                code = line[1:].rstrip()
                index = single.get(code)
                if index is not None:
                    change(index, level)
                else:
                    for first, width in several.get(code, ()):
                        change(first, level)
                changes += 1
            elif head in b"bB":
                digits, code = line[1:].split()
                entries = several.get(code) or ([(single[code], 1)] if code in single else [])
                for first, width in entries:
                    digits = digits.rjust(width, b"0" if digits[:1] in (b"0", b"1") else digits[:1])
                    for offset in range(width):
                        level = digits[offset:offset + 1]
                        change(first + offset, b"x" if level in (b"z", b"X", b"Z") else level)
                changes += 1
            elif line.startswith(b"$dumpvars"):
                if opened is not None:
                    raise Unparsed("a second $dumpvars")
                if now > start:
                    raise Unparsed("the dump opened at %d, after the window's start %d" % (now, start))
                opened = now
                for index in range(count):
                    since[index] = changed[index] = now
            elif line.startswith(b"$dumpoff"):
                closed = now
                break
            elif line.startswith(b"$dumpon"):
                raise Unparsed("$dumpon: the recorder turns the dump on once")
            elif head in (b"$", b"\n", b"r", b"R", b"s", b"S", b""):
                if head in b"rRsS" and head:
                    raise Unparsed("a real or string value change: %r" % line[:40])
                continue
            else:
                raise Unparsed("line not understood: %r" % line[:40])
        # The run goes on after its window, so the rest of a pipe is read to its end; only the
        # closing time line may follow.
        for line in lines:
            if line.startswith(b"$end"):
                break
        for line in lines:
            if line[:1] not in (b"#", b"\n", b""):
                raise Unparsed("a change after $dumpoff: %r" % line[:40])
    except (Unparsed, ValueError, KeyError) as error:
        print("vcd activity FAILED: %s: %s" % (args.vcd, error))
        return 1
    finally:
        source.close()
    if opened is None:
        print("vcd activity FAILED: %s: the dump was never opened" % args.vcd)
        return 1
    if closed is None:
        print("vcd activity FAILED: %s: no $dumpoff, so the run was cut short" % args.vcd)
        return 1
    end = closed if to_end else end
    if closed < end:
        print("vcd activity FAILED: %s: the dump closed at %d, before the window's end %d" % (args.vcd, closed, end))
        return 1

    for index in range(count):
        settle(index)
        span = max(0, end - max(since[index], start))
        old = value[index]
        if old == b"0":
            time_low[index] += span
        elif old == b"1":
            time_high[index] += span
        else:
            time_unknown[index] += span

    with open(args.output, "w") as out:
        out.write("activity counts: tick %g fs, window %d %d, scope %s, %d nets, %d changes\n"
                  % (tick, start, end, args.scope, count, changes))
        for index, name in enumerate(names):
            out.write("%s %d %d %d %d\n" % (name, time_low[index], time_high[index], time_unknown[index], toggles[index]))
    print("vcd activity: window %d to %d ticks of %g fs, %d nets, %d value changes, %d toggles"
          % (start, end, tick, count, changes, sum(toggles)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
