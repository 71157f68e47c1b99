#!/usr/bin/env python3
import argparse
import os
import random
import sys
from operator import mul

SAMPLES = 1024
LAGS = 192
LANES = 96
CHANNELS = 12
TRAIN_WORDS_PER_CHANNEL = 16
SYMBOLS_PER_WORD = 64
CASE_INSTANCE = 1


# ARITHMETIC

def saturate16(value):
    return max(-32768, min(32767, value))


def scale(value, shift):
    if shift == 0:
        return saturate16(value)
    return saturate16((value + (1 << (shift - 1))) >> shift)


def correlate(rx_i, rx_q, sym_a, sym_b, lag):
    rot_i = rx_i[lag:] + rx_i[:lag]
    rot_q = rx_q[lag:] + rx_q[:lag]
    sum_i = sum(map(mul, sym_a, rot_i)) + sum(map(mul, sym_b, rot_q))
    sum_q = sum(map(mul, sym_a, rot_q)) - sum(map(mul, sym_b, rot_i))
    return sum_i, sum_q


def tap_order(rx_last, tx_last):
    blocks = LAGS // LANES
    for rx in range(rx_last + 1):
        for tx in range(tx_last + 1):
            for block in range(blocks):
                for lag in range(LANES * block + LANES - 1, LANES * block - 1, -1):
                    yield rx, tx, lag


def estimate(rx_channels, symbols, shift, mode):
    rx_last = min(mode & 0xF, 11)
    tx_last = min(mode >> 4, 11)
    taps = []
    for rx, tx, lag in tap_order(rx_last, tx_last):
        rx_i = [sample[0] for sample in rx_channels[rx]]
        rx_q = [sample[1] for sample in rx_channels[rx]]
        sym_a = [symbol[0] for symbol in symbols[tx]]
        sym_b = [symbol[1] for symbol in symbols[tx]]
        sum_i, sum_q = correlate(rx_i, rx_q, sym_a, sym_b, lag)
        taps.append((rx, tx, lag, sum_i, sum_q, scale(sum_i, shift), scale(sum_q, shift)))
    return taps


# PACKING

def pack_training(symbols):
    words = []
    for index in range(TRAIN_WORDS_PER_CHANNEL):
        word = 0
        for m in range(SYMBOLS_PER_WORD):
            a, b = symbols[SYMBOLS_PER_WORD * index + m]
            word |= (1 if a < 0 else 0) << (2 * m)
            word |= (1 if b < 0 else 0) << (2 * m + 1)
        words.append(word)
    return words


def unpack_training(words):
    symbols = []
    for word in words:
        for m in range(SYMBOLS_PER_WORD):
            a = -1 if (word >> (2 * m)) & 1 else 1
            b = -1 if (word >> (2 * m + 1)) & 1 else 1
            symbols.append((a, b))
    return symbols


def pack_sample(i, q):
    return ((i & 0xFF) << 8) | (q & 0xFF)


def unpack_sample(value):
    i = (value >> 8) & 0xFF
    q = value & 0xFF
    return (i - 256 if i > 127 else i, q - 256 if q > 127 else q)


def tap_word(instance, burst, rx, tx, lag, tap_i, tap_q):
    return ((instance & 0xF) << 58) | ((burst & 0xF) << 54) | (rx << 50) | (tx << 46) \
        | (lag << 38) | ((tap_i & 0xFFFF) << 16) | (tap_q & 0xFFFF)


def reply_word(kind, instance, part, address, data):
    return (kind << 62) | ((instance & 0xF) << 58) | (part << 48) | ((address & 0xFFFF) << 32) \
        | (data & 0xFFFFFFFF)


# CASES

def random_symbols(rng):
    return [(rng.choice((1, -1)), rng.choice((1, -1))) for _ in range(SAMPLES)]


def constant_symbols(a, b):
    return [(a, b)] * SAMPLES


def clamp8(value):
    return max(-128, min(127, value))


def channel_burst(rng, symbols, paths, noise):
    samples = []
    for n in range(SAMPLES):
        total_i = rng.randint(-noise, noise)
        total_q = rng.randint(-noise, noise)
        for tx, delay, gain_i, gain_q in paths:
            a, b = symbols[tx][(n - delay) % SAMPLES]
            total_i += gain_i * a - gain_q * b
            total_q += gain_i * b + gain_q * a
        samples.append((clamp8(total_i), clamp8(total_q)))
    return samples


def constant_burst(i, q):
    return [(i, q)] * SAMPLES


def build_cases():
    rng = random.Random(20261)
    cases = []

    # Channel with one path strong enough to saturate at shift 2
    symbols = [random_symbols(rng) for _ in range(2)]
    rx0 = channel_burst(rng, symbols, [(0, 5, 84, 0), (1, 40, 20, -31)], 12)
    rx1 = channel_burst(rng, symbols, [(1, 130, -35, 52), (0, 17, 9, 14)], 12)
    cases.append(("channel", symbols, [rx0, rx1], 2, 0x11))

    # Full-range noise at shift 1, so about half the sums sit exactly on a half
    symbols = [random_symbols(rng) for _ in range(2)]
    rx0 = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(SAMPLES)]
    cases.append(("half1", symbols, [rx0], 1, 0x10))

    # Largest positive samples at shift 0
    fixed = [constant_symbols(1, 1), constant_symbols(-1, -1), constant_symbols(1, -1)]
    symbols = fixed + [random_symbols(rng)]
    cases.append(("all_pos", symbols, [constant_burst(127, 127)], 0, 0x30))

    # Largest negative samples at shift 15
    cases.append(("all_neg", symbols, [constant_burst(-128, -128)], 15, 0x30))

    # Sums of exactly +16,384 and -16,384 at shift 15
    symbols = fixed + [constant_symbols(-1, 1)]
    cases.append(("half15", symbols, [constant_burst(8, 8)], 15, 0x30))

    # Sums at the 16-bit limits at shift 0
    symbols = [constant_symbols(1, 1), constant_symbols(-1, -1)]
    rx0 = constant_burst(16, 16)
    rx0[7] = (16, 15)
    rx1 = constant_burst(16, 16)
    rx1[300] = (16, 17)
    rx2 = constant_burst(16, 16)
    cases.append(("limits", symbols, [rx0, rx1, rx2], 0, 0x12))

    return cases


# FILES

def case_files(index, name, symbols, rx_channels, shift, mode):
    header = "// generated by model/guahayona_model.py, case %d (%s)\n" % (index, name)
    train = [word for channel in symbols for word in pack_training(channel)]
    rx = [pack_sample(i, q) for channel in rx_channels for i, q in channel]
    taps = estimate(rx_channels, symbols, shift, mode)
    words = [tap_word(CASE_INSTANCE, index, *tap[:3], tap[5], tap[6]) for tap in taps]
    return {
        "case%d_train.hex" % index: header + "".join("%032x\n" % word for word in train),
        "case%d_rx.hex" % index: header + "".join("%04x\n" % value for value in rx),
        "case%d_taps.hex" % index: header + "".join("%016x\n" % word for word in words),
    }, taps


def all_files():
    files = {}
    cases = build_cases()
    table = ["// generated by model/guahayona_model.py: case count, then MODE and SHIFT of each case\n",
             "%08x\n" % len(cases)]
    notes = []
    for index, (name, symbols, rx_channels, shift, mode) in enumerate(cases):
        case, taps = case_files(index, name, symbols, rx_channels, shift, mode)
        files.update(case)
        table.append("%08x\n" % ((mode << 8) | shift))
        notes.append(summary(index, name, taps, shift))
    files["cases.hex"] = "".join(table)
    return files, notes


def summary(index, name, taps, shift):
    sums = [value for tap in taps for value in tap[3:5]]
    half = 1 << (shift - 1) if shift else 0
    rounded = [(value + half) >> shift for value in sums]
    high = sum(1 for value in rounded if value > 32767)
    low = sum(1 for value in rounded if value < -32768)
    up = sum(1 for value in sums if shift and value % (1 << shift) == half and value > 0)
    down = sum(1 for value in sums if shift and value % (1 << shift) == half and value < 0)
    return "case %d %-8s taps %4d  saturated +%d -%d  exact halves +%d -%d" % (
        index, name, len(taps), high, low, up, down)


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def check_files(folder):
    errors = 0
    files, notes = all_files()
    for name, text in sorted(files.items()):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            print("missing %s" % path)
            errors += 1
            continue
        with open(path) as handle:
            if handle.read() != text:
                print("differs %s" % path)
                errors += 1

    # Recompute each case from its own files
    table = read_hex(os.path.join(folder, "cases.hex"))
    for index in range(table[0]):
        mode = (table[index + 1] >> 8) & 0xFF
        shift = table[index + 1] & 0xF
        words = read_hex(os.path.join(folder, "case%d_train.hex" % index))
        symbols = [unpack_training(words[16 * t:16 * t + 16]) for t in range(len(words) // 16)]
        samples = [unpack_sample(value) for value in read_hex(os.path.join(folder, "case%d_rx.hex" % index))]
        rx_channels = [samples[SAMPLES * r:SAMPLES * r + SAMPLES] for r in range(len(samples) // SAMPLES)]
        expected = read_hex(os.path.join(folder, "case%d_taps.hex" % index))
        taps = estimate(rx_channels, symbols, shift, mode)
        got = [tap_word(CASE_INSTANCE, index, *tap[:3], tap[5], tap[6]) for tap in taps]
        if got != expected:
            print("case %d: taps differ from the recomputed estimate" % index)
            errors += 1

    for line in notes:
        print(line)
    print("%s: %d errors" % (folder, errors))
    return errors


def write_files(folder):
    os.makedirs(folder, exist_ok=True)
    files, notes = all_files()
    for name, text in sorted(files.items()):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    for line in notes:
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Reference model of the channel estimator")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("folder", nargs="?", default="tests/cases")
    args = parser.parse_args()
    if args.action == "write":
        write_files(args.folder)
        return 0
    return 1 if check_files(args.folder) else 0


if __name__ == "__main__":
    sys.exit(main())
