#!/usr/bin/env python3
"""Write the testbench's collectives as $readmemh files."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import allreduce, fp32  # noqa: E402

# Beat addresses inside a case file, as the testbench reads them
CONFIG = 0
LOCAL = 1024
RESULT = 2048
RECEIVED = 3072
SENT = RECEIVED + 12 * 1024
DEPTH = SENT + 12 * 1024
MAGIC = 0x43415345

CASES = {
    "p8_n1024_r2": dict(p=8, n=1024, rank=2, seed=1),
    "p2_n1024_r1": dict(p=2, n=1024, rank=1, seed=2),
    "p2_n2_r0": dict(p=2, n=2, rank=0, seed=3),
    "p64_n64_r37": dict(p=64, n=64, rank=37, seed=4),
    "p64_n1024_r45": dict(p=64, n=1024, rank=45, seed=5),
    "p4_n1024_r0": dict(p=4, n=1024, rank=0, seed=9),
    "p4_n64_r1": dict(p=4, n=64, rank=1, seed=6),
    "p4_n64_r1_b": dict(p=4, n=64, rank=1, seed=7),
    "p2_n256_r1_corners": dict(p=2, n=256, rank=1, seed=8, corners=True),
    "p2_n64_r0": dict(p=2, n=64, rank=0, seed=10),
}


# FP corner operands

def corner_pairs(generator, count):
    pairs = [(a, b) for a, b, _ in fp32.KNOWN]
    quiet = [0x7FC00000, 0xFFC00000, 0x7FC12345, 0x7F800001, 0xFF80FFFF, 0x7FFFFFFF]
    while len(pairs) < count:
        kind = generator.randrange(9)
        a = allreduce.random_word(generator)
        sign = a & 0x80000000
        exponent = (a >> 23) & 0xFF
        if kind == 0:
            b = generator.choice(quiet)
        elif kind == 1:
            a = generator.choice([fp32.POS_INF, fp32.NEG_INF])
            b = generator.choice([a, a ^ 0x80000000, allreduce.random_word(generator)])
        elif kind == 2:
            # Subnormal operands
            b = (generator.randrange(2) << 31) | generator.randrange(1, 1 << 23)
            if generator.randrange(2):
                a = (generator.randrange(2) << 31) | generator.randrange(1 << 23)
        elif kind == 3:
            # Results below the smallest normal
            a = (generator.randrange(2) << 31) | (generator.randrange(1, 3) << 23) | generator.randrange(1 << 23)
            b = (a ^ 0x80000000) + generator.randrange(-3 << 20, 3 << 20)
            b &= fp32.MASK
        elif kind == 4:
            # Half an ulp away, ties both ways
            shift = generator.randrange(1, 8)
            b = sign | (max(1, exponent - 24) << 23) | (generator.randrange(1 << shift) << (23 - shift))
        elif kind == 5:
            # Cancellation
            b = (a ^ 0x80000000) + generator.randrange(-4, 5)
        elif kind == 6:
            b = generator.choice([0, 0x80000000])
            if generator.randrange(2):
                a = generator.choice([0, 0x80000000])
        elif kind == 7:
            # Overflow
            a = sign | (254 << 23) | generator.randrange(1 << 23)
            b = sign | (generator.randrange(250, 255) << 23) | generator.randrange(1 << 23)
        else:
            b = sign ^ (generator.randrange(2) << 31) | (max(1, exponent - generator.randrange(20, 30)) << 23) | 0x400000
        pairs.append((a & fp32.MASK, b & fp32.MASK))
    generator.shuffle(pairs)
    return pairs


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def lane_pairs(generator):
    """Operand pairs that every lane must see in reduce-scatter: (received, local)."""
    pairs = []
    for sign in (0, 1):
        other = sign ^ 1
        exponent = generator.randrange(100, 150)

        # Cancellation at every depth: equal exponents 2^d ulps apart give 24 - d leading zeros
        for d in range(23):
            base = generator.randrange((1 << 23) - (1 << d))
            pairs.append((word(sign, exponent, base + (1 << d)), word(other, exponent, base)))
        pairs.append((word(sign, exponent, 0), word(other, exponent - 1, (1 << 23) - 1)))
        pairs.append((word(sign, exponent, 0), word(other, exponent - 1, (1 << 23) - 2)))
        pairs.append((word(sign, exponent, 1 << 22), word(other, exponent - 2, generator.randrange(1 << 23))))
        pairs.append((word(sign, exponent, 1 << 22), word(sign, exponent, 1 << 22)))

        # Infinity against large finite values of the other sign, whose difference stays finite
        for big in (254, 250, 240, 231):
            pairs.append((word(sign, 255, 0), word(other, big, generator.randrange(1 << 23))))
        pairs.append((word(sign, 255, 0), word(sign, 254, generator.randrange(1 << 23))))
        pairs.append((word(sign, 255, 0), word(sign, 255, 0)))
        pairs.append((word(sign, 255, 0), word(other, 255, 0)))
        pairs.append((word(sign, 255, 1 << 22), word(other, 255, 0)))
        pairs.append((word(sign, 255, generator.randrange(1, 1 << 22)), word(sign, exponent, 0)))
        pairs.append((word(other, exponent, 5), word(sign, 255, 1 << 22 | 7)))

        # Exact zeros, flushed subnormals and overflow
        value = word(sign, exponent, generator.randrange(1 << 23))
        pairs.append((value, value ^ 0x80000000))
        pairs.append((word(sign, 0, 0), word(sign, 0, 0)))
        pairs.append((word(sign, 0, generator.randrange(1, 1 << 23)), word(other, 1, generator.randrange(1 << 23))))
        pairs.append((word(sign, 254, generator.randrange(1 << 23)), word(sign, 254, generator.randrange(1 << 23))))
    return pairs


def segments_for(p, n, seed, corners=False):
    if not corners:
        return allreduce.random_segments(p, n, seed)
    assert p == 2
    generator = random.Random(seed)
    pairs = corner_pairs(generator, n * allreduce.LANES)

    # Rank 1 reduces the upper half. Its first beats give lane l the pair list rotated by l,
    # so every lane meets every pair.
    special = lane_pairs(generator)
    assert len(special) <= n // 2
    for beat in range(len(special)):
        for lane in range(allreduce.LANES):
            pairs[(n // 2 + beat) * allreduce.LANES + lane] = special[(beat + lane) % len(special)]

    segments = [[], []]
    for beat in range(n):
        chunk = pairs[beat * allreduce.LANES:(beat + 1) * allreduce.LANES]
        segments[0].append(allreduce.words_beat([a for a, _ in chunk]))
        segments[1].append(allreduce.words_beat([b for _, b in chunk]))
    return segments


def write_case(name, path, command, p, n, rank, seed, corners=False):
    traffic = allreduce.allreduce(segments_for(p, n, seed, corners))[rank]
    lines = [f"// {name}: rank {rank} of P = {p}, N = {n}, data seed {seed}",
             f"// written by: {command}"]

    def section(base, beats):
        lines.append(f"@{base:x}")
        lines.extend(f"{beat:0128x}" for beat in beats)

    config = allreduce.words_beat([MAGIC, traffic.p_log2, traffic.n_log2, rank, seed])
    section(CONFIG, [config])
    section(LOCAL, traffic.local)
    section(RESULT, traffic.result)
    for round_code in allreduce.codes(traffic.p_log2):
        offset = allreduce.sequence(round_code, traffic.p_log2) * 1024
        section(RECEIVED + offset, traffic.received[round_code])
    for round_code in allreduce.codes(traffic.p_log2):
        offset = allreduce.sequence(round_code, traffic.p_log2) * 1024
        section(SENT + offset, traffic.sent[round_code])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        command = f"python3 tests/cases/make_cases.py {name}"
        write_case(name, os.path.join(arguments.out, name + ".hex"), command, **CASES[name])
        print(f"wrote {name}.hex")


if __name__ == "__main__":
    main()
