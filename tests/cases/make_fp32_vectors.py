#!/usr/bin/env python3
"""Write the FP32 adder's test vectors, with expected sums from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp32  # noqa: E402

SEED = 20260
OUTPUT = ROOT / "tests" / "cases" / "fp32_add_vectors.hex"


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


class Draw:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, width):
        return self.random.getrandbits(width)

    def sign(self):
        return self.bits(1)

    def fraction(self):
        # Mostly uniform, sometimes a run of ones or zeros to hit carries
        kind = self.random.randrange(6)
        if kind == 0:
            return 0x7FFFFF
        if kind == 1:
            return 0
        if kind == 2:
            return 0x7FFFFF ^ (1 << self.random.randrange(23))
        return self.bits(23)

    def normal(self, low=1, high=254):
        return pack(self.sign(), self.random.randint(low, high), self.fraction())

    def subnormal(self):
        return pack(self.sign(), 0, self.random.randint(1, 0x7FFFFF))

    def zero(self):
        return self.sign() << 31

    def nan(self):
        # Quiet or signalling, any payload, either sign
        if self.random.randrange(2):
            payload = 0x400000 | self.bits(22)
        else:
            payload = self.random.randint(1, 0x3FFFFF)
        return pack(self.sign(), 255, payload)

    def inf(self):
        return pack(self.sign(), 255, 0)

    def anything(self):
        kind = self.random.randrange(10)
        if kind == 0:
            return self.nan()
        if kind == 1:
            return self.inf()
        if kind == 2:
            return self.subnormal()
        if kind == 3:
            return self.zero()
        return self.normal()


def random_pairs(draw, count):
    pairs = []
    for _ in range(count):
        pairs.append((draw.bits(32), draw.bits(32)))
    return pairs


def near_pairs(draw, count):
    # Exponents within the alignment window, either sign
    pairs = []
    for _ in range(count):
        a = draw.normal()
        exponent = (a >> 23) & 0xFF
        offset = draw.random.randint(-28, 28)
        b = pack(draw.sign(), min(254, max(1, exponent + offset)), draw.fraction())
        pairs.append((a, b))
    return pairs


def far_pairs(draw, count):
    # Exponents far apart, the smaller operand only sticky
    pairs = []
    for _ in range(count):
        a = draw.normal(40, 254)
        exponent = (a >> 23) & 0xFF
        b = pack(draw.sign(), draw.random.randint(1, exponent - 25), draw.fraction())
        pairs.append((a, b))
    return pairs


def nan_pairs(draw, count):
    pairs = []
    for _ in range(count):
        other = draw.anything()
        if draw.random.randrange(4) == 0:
            other = draw.nan()
        pairs.append((draw.nan(), other))
    return pairs


def inf_pairs(draw, count):
    pairs = []
    for index in range(count):
        a = draw.inf()
        kind = index % 4
        if kind == 0:
            b = a ^ 0x80000000
        elif kind == 1:
            b = a
        elif kind == 2:
            b = draw.normal()
        else:
            b = draw.random.choice([draw.zero(), draw.subnormal(), pack(draw.sign(), 254, 0x7FFFFF)])
        pairs.append((a, b))
    return pairs


def subnormal_pairs(draw, count):
    pairs = []
    for _ in range(count):
        other = draw.random.choice(
            [draw.subnormal(), draw.zero(), draw.normal(1, 3), draw.normal(), pack(draw.sign(), 1, 0)]
        )
        pairs.append((draw.subnormal(), other))
    return pairs


def tiny_result_pairs(draw, count):
    # Differences of small normals that land below the normal range or just on it
    pairs = []
    for _ in range(count):
        exponent = draw.random.randint(1, 4)
        a = pack(0, exponent, draw.fraction())
        b_exponent = max(1, exponent - draw.random.randint(0, 1))
        b = pack(1, b_exponent, draw.fraction())
        if draw.random.randrange(2):
            a ^= 0x80000000
            b ^= 0x80000000
        pairs.append((a, b))
    return pairs


def tie_pairs(draw, count):
    # b is exactly half an ulp of a (or a few ulps around it), same or opposite sign
    pairs = []
    for _ in range(count):
        exponent = draw.random.randint(26, 254)
        a = pack(draw.sign(), exponent, draw.fraction())
        shift = draw.random.randint(1, 3)
        b_exponent = exponent - 23 - shift
        if draw.random.randrange(2):
            b_fraction = 0
        else:
            b_fraction = draw.random.choice([1, 0x7FFFFF, 0x400000, draw.bits(23)])
        b = pack(draw.sign(), b_exponent, b_fraction)
        pairs.append((a, b))
    return pairs


def cancel_pairs(draw, count):
    # Opposite signs, equal or adjacent exponents, close significands
    pairs = []
    for _ in range(count):
        a = draw.normal()
        exponent = (a >> 23) & 0xFF
        b_exponent = exponent - draw.random.randint(0, 1) if exponent > 1 else exponent
        fraction = a & 0x7FFFFF
        delta = draw.random.choice([0, 1, 2, 3, draw.bits(4), draw.bits(12)])
        if b_exponent == exponent:
            b_fraction = (fraction ^ delta) & 0x7FFFFF
        else:
            b_fraction = draw.random.choice([0x7FFFFF, 0x7FFFFF ^ delta, draw.bits(23)])
        b = pack((a >> 31) ^ 1, b_exponent, b_fraction)
        pairs.append((a, b))
    return pairs


def zero_pairs(draw, count):
    pairs = []
    for index in range(count):
        if index % 3 == 0:
            pairs.append((draw.zero(), draw.zero()))
        elif index % 3 == 1:
            a = draw.normal()
            pairs.append((a, a ^ 0x80000000))
        else:
            pairs.append((draw.zero(), draw.random.choice([draw.normal(), draw.subnormal()])))
    return pairs


def overflow_pairs(draw, count):
    pairs = []
    for _ in range(count):
        sign = draw.sign()
        a = pack(sign, draw.random.randint(252, 254), draw.fraction())
        b = pack(sign ^ (draw.random.randrange(8) == 0), draw.random.randint(228, 254), draw.fraction())
        pairs.append((a, b))
    return pairs


def copy_values(draw, count):
    values = []
    for _ in range(count):
        values.append((draw.random.choice([draw.anything(), draw.bits(32)]), draw.anything()))
    return values


def build(seed):
    draw = Draw(seed)
    vectors = []
    groups = [
        random_pairs(draw, 4600),
        near_pairs(draw, 4000),
        far_pairs(draw, 1000),
        nan_pairs(draw, 800),
        inf_pairs(draw, 400),
        subnormal_pairs(draw, 1000),
        tiny_result_pairs(draw, 1500),
        tie_pairs(draw, 2000),
        cancel_pairs(draw, 2000),
        zero_pairs(draw, 600),
        overflow_pairs(draw, 1000),
    ]
    for pairs in groups:
        for a, b in pairs:
            if draw.random.randrange(2):
                a, b = b, a
            vectors.append((0, a, b, fp32.add(a, b)))
    for a, b, _ in fp32.KNOWN:
        vectors.append((0, a, b, fp32.add(a, b)))
        vectors.append((0, b, a, fp32.add(b, a)))
    for a, b in copy_values(draw, 1000):
        vectors.append((1, a, b, a))

    # Interleave, so copy and special values travel between ordinary sums
    draw.random.shuffle(vectors)
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    args = parser.parse_args()

    vectors = build(args.seed)
    lines = [
        f"// Generated by tests/cases/make_fp32_vectors.py --seed {args.seed}; do not edit.",
        "// First word: vector count. Then one vector a line: copy, a, b, expected sum.",
        "// Last word: the count inverted.",
        f"{len(vectors):08x}",
    ]
    for copy, a, b, expected in vectors:
        lines.append(f"{copy:x} {a:08x} {b:08x} {expected:08x}")
    lines.append(f"{len(vectors) ^ 0xFFFFFFFF:08x}")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(vectors)} vectors to {args.output}")


if __name__ == "__main__":
    main()
