#!/usr/bin/env python3
# ==============================================================================
# capture_check.py : capture bench patterns and unload verdict
# ==============================================================================

import re
import sys

from shift_check import chain_pattern, fail, locate, read_chains, totals

USAGE = """usage:
  capture_check.py patterns BITS PATTERN_FILE CHAINS [TILE_CHAINS]
  capture_check.py verdict BITS PATTERN_FILE OBSERVED CHAINS [TILE_CHAINS]"""


def chain_counts(listings):
    chains = read_chains(listings[0])
    tile_chains = read_chains(listings[1]) if len(listings) > 1 else None
    return totals(chains, tile_chains)


# The load sends the complement of the unload pattern. A chain longer than
# traced by exactly the load length would otherwise pass on the loaded bits
# whenever the capture left them in place.
def layout(counts, bits):
    part = bits // 2
    load = 2 * part
    unload = max(count["flops"] for count in counts) + 2 * part + 2
    return part, load, unload


def write_patterns(counts, bits, path):
    part, load, unload = layout(counts, bits)
    columns = []
    for count in counts:
        pattern = chain_pattern(count["index"], part)
        columns.append([1 - bit for bit in pattern] + pattern + [0] * (unload - 2 * part))
    with open(path, "w") as out:
        for line in range(load + unload):
            out.write("".join(str(columns[k][line]) for k in reversed(range(len(counts)))) + "\n")
    return load, unload


# Only the unload pattern is compared: what the flops captured depends on
# inputs the bench leaves floating.
def verdict(counts, bits, pattern_path, observed_path):
    part, load, unload = layout(counts, bits)
    width = len(counts)
    observed = [line.strip() for line in open(observed_path) if re.fullmatch(r"[01xzXZ]+", line.strip())]
    if len(observed) != unload or any(len(line) != width for line in observed):
        fail(f"{observed_path}: {len(observed)} samples of {width} bits, {unload} expected")
    patterns = [line.strip() for line in open(pattern_path) if line.strip()]

    failures = 0
    print(f"{'chain':<6} {'flops':>6} {'tiles':>5} {'inverted':>8} {'bits':>5} {'wrong':>5}  result")
    for position, count in enumerate(counts):
        column = width - 1 - position
        sent = [patterns[load + cycle][column] for cycle in range(2 * part)]
        seen = [observed[cycle][column] for cycle in range(unload)]
        invert = (count["flops"] + count["inverters"]) % 2
        expected = [str(int(bit) ^ invert) for bit in sent]
        window = seen[count["flops"]:count["flops"] + 2 * part]
        wrong = sum(1 for want, got in zip(expected, window) if want != got)
        result = "PASS" if wrong == 0 and len(window) == len(expected) else "FAIL"
        note = ""
        if result == "FAIL":
            failures += 1
            note = "  " + locate(sent, seen)
        print(f"{count['index']:<6} {count['flops']:>6} {count['tiles']:>5} {'yes' if invert else 'no':>8} "
              f"{len(expected):>5} {wrong:>5}  {result}{note}")
    print(f"unload after capture: {len(counts) - failures} chains passed, {failures} failed")
    return failures == 0


def main(arguments):
    if len(arguments) < 1:
        fail(USAGE)
    command, rest = arguments[0], arguments[1:]
    if command == "patterns" and len(rest) in (3, 4):
        load, unload = write_patterns(chain_counts(rest[2:]), int(rest[0]), rest[1])
        print(load, unload)
    elif command == "verdict" and len(rest) in (4, 5):
        passed = verdict(chain_counts(rest[3:]), int(rest[0]), rest[1], rest[2])
        sys.exit(0 if passed else 1)
    else:
        fail(USAGE)


if __name__ == "__main__":
    main(sys.argv[1:])
