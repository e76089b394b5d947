"""IEEE binary32 add as the reduction lanes do it, on 32-bit integers."""

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
MASK = 0xFFFFFFFF


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def is_inf(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF == 0


def flush(x):
    # Subnormal inputs become zero of the same sign
    if (x >> 23) & 0xFF == 0:
        return x & 0x80000000
    return x


def _units(x):
    # Magnitude in units of 2^-149, exact for every finite normal value
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return 0
    return ((x & 0x7FFFFF) | 0x800000) << (exponent - 1)


def add(a, b):
    a &= MASK
    b &= MASK

    # Special operands
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    a = flush(a)
    b = flush(b)
    sign_a = a >> 31
    sign_b = b >> 31

    # Exact sum
    total = (-_units(a) if sign_a else _units(a)) + (-_units(b) if sign_b else _units(b))
    if total == 0:
        return 0x80000000 if sign_a and sign_b else 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Every sum below the smallest normal lies on the 2^-149 grid, so it is
    # flushed without rounding first.
    if magnitude < 1 << 23:
        return sign << 31

    # Round to 24 bits, nearest even
    shift = magnitude.bit_length() - 24
    significand = magnitude >> shift
    if shift > 0:
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1

    exponent = shift + 1
    if exponent >= 255:
        return (sign << 31) | POS_INF
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def add_beat(a, b, lanes=16):
    """Lane-wise add of two 512-bit beats held as integers."""
    result = 0
    for lane in range(lanes):
        x = (a >> (32 * lane)) & MASK
        y = (b >> (32 * lane)) & MASK
        result |= add(x, y) << (32 * lane)
    return result


# Known sums (a, b, expected)
KNOWN = [
    (0x3F800000, 0x3F800000, 0x40000000),  # 1 + 1
    (0x3F800000, 0x40000000, 0x40400000),  # 1 + 2
    (0x3F800000, 0xBF800000, 0x00000000),  # 1 - 1 = +0
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),  # -0 + -0
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x3DCCCCCD, 0x3E4CCCCD, 0x3E99999A),  # 0.1 + 0.2
    (0x3F800000, 0x33800000, 0x3F800000),  # 1 + 2^-24, tie to even
    (0x3F800001, 0x33800000, 0x3F800002),  # tie rounds up to even
    (0x3F800000, 0x33800001, 0x3F800001),  # just above the tie
    (0x4B7FFFFF, 0x3F000000, 0x4B800000),  # 16777215 + 0.5, tie up with carry
    (0x4B800000, 0x3F800000, 0x4B800000),  # 2^24 + 1 ties to 2^24
    (0x4B800001, 0x3F800000, 0x4B800002),  # (2^24 + 2) + 1 ties to 2^24 + 4
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),  # overflow
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),  # max + quarter ulp
    (0x7F7FFFFF, 0x73000000, 0x7F800000),  # max + half ulp ties to even, overflows
    (0x7F800000, 0x3F800000, 0x7F800000),  # inf + 1
    (0x3F800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, QNAN),  # inf - inf
    (0xFF800000, 0x7F800000, QNAN),
    (0x7F800001, 0x3F800000, QNAN),  # signalling NaN
    (0x3F800000, 0xFFC12345, QNAN),
    (0x7FC00000, 0x7F800000, QNAN),
    (0x00000001, 0x00000000, 0x00000000),  # subnormal inputs flushed
    (0x80000001, 0x00000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x007FFFFF, 0x007FFFFF, 0x00000000),
    (0x807FFFFF, 0x3F800000, 0x3F800000),
    (0x00800000, 0x00800000, 0x01000000),  # min normal doubled
    (0x00800001, 0x80800000, 0x00000000),  # difference is subnormal, flushed
    (0x80800001, 0x00800000, 0x80000000),  # negative subnormal result keeps sign
    (0x01000000, 0x80800000, 0x00800000),  # difference exactly min normal
    (0x00FFFFFF, 0x80800000, 0x00000000),
    (0x3F800001, 0xBF800000, 0x34000000),  # cancellation to 2^-23
    (0x4B000001, 0xCB000000, 0x3F800000),
    (0x3F800000, 0x00000001, 0x3F800000),
    (0xC0400000, 0x3F800000, 0xC0000000),  # -3 + 1
    (0x3F800000, 0xC0400000, 0xC0000000),
    (0x3FC00000, 0x33800000, 0x3FC00000),  # 1.5 + 2^-24, tie to even (down)
    (0x3FC00001, 0x33800000, 0x3FC00002),
    (0x7F000000, 0x7F000000, 0x7F800000),  # 2^127 + 2^127 overflows
    (0x7E800000, 0x7E800000, 0x7F000000),
]


def self_test():
    failures = 0
    for a, b, expected in KNOWN:
        for x, y in ((a, b), (b, a)):
            seen = add(x, y)
            if seen != expected:
                print(f"fp32 add {x:08x} + {y:08x}: expected {expected:08x}, got {seen:08x}")
                failures += 1

    # Cross-check against exact rational arithmetic on random normal operands
    import random
    from fractions import Fraction

    def value(x):
        if (x >> 23) & 0xFF == 0:
            return Fraction(0)
        magnitude = ((x & 0x7FFFFF) | 0x800000) * Fraction(2) ** (((x >> 23) & 0xFF) - 150)
        return -magnitude if x >> 31 else magnitude

    generator = random.Random(1)
    for _ in range(20000):
        exponent_a = generator.randrange(1, 255)
        exponent_b = max(1, min(254, exponent_a + generator.randrange(-30, 31)))
        a = (generator.randrange(2) << 31) | (exponent_a << 23) | generator.randrange(1 << 23)
        b = (generator.randrange(2) << 31) | (exponent_b << 23) | generator.randrange(1 << 23)
        seen = add(a, b)
        exact = value(a) + value(b)
        if is_inf(seen) or seen & 0x7FFFFFFF == 0:
            continue
        # The result must be the nearest representable value
        here = value(seen)
        ulp = Fraction(2) ** (((seen >> 23) & 0xFF) - 150)
        if abs(here - exact) > ulp / 2:
            print(f"fp32 add {a:08x} + {b:08x}: {seen:08x} is not nearest")
            failures += 1
    return failures


if __name__ == "__main__":
    count = self_test()
    if count:
        print(f"FAIL {count}")
        raise SystemExit(1)
    print(f"PASS {2 * len(KNOWN)} known sums and 20000 random sums")
