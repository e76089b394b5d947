"""Halving-doubling allreduce of the engine, rank by rank in its reduction order."""

import random

from model import fp32

BEAT_BITS = 512
LANES = 16


def log2(value):
    result = value.bit_length() - 1
    assert 1 << result == value, value
    return result


# Round codes

def code(phase, round_number):
    return (phase << 3) | round_number


def codes(p_log2):
    """Round codes of one collective, in time order."""
    return [code(0, r) for r in range(p_log2)] + [code(1, g) for g in range(p_log2)]


def sequence(round_code, p_log2):
    phase, round_number = round_code >> 3, round_code & 7
    return round_number + (p_log2 if phase else 0)


def split_round(round_code, p_log2):
    phase, round_number = round_code >> 3, round_code & 7
    return p_log2 - 1 - round_number if phase else round_number


def half_size(round_code, p_log2, n_log2):
    return 1 << (n_log2 - 1 - split_round(round_code, p_log2))


def peer(rank, round_code, p_log2):
    return rank ^ (1 << split_round(round_code, p_log2))


# Remap

def _address(rank, round_code, index, p_log2, n_log2, receive):
    phase = round_code >> 3
    split = split_round(round_code, p_log2)
    k = n_log2 - 1 - split
    assert 0 <= index < 1 << k
    address = index
    for j in range(split):
        address |= ((rank >> j) & 1) << (n_log2 - 1 - j)
    own = (rank >> split) & 1
    keep = own if phase == 0 else own ^ 1
    bit = keep if receive else keep ^ 1
    return address | (bit << k)


def receive_address(rank, round_code, index, p_log2, n_log2):
    return _address(rank, round_code, index, p_log2, n_log2, True)


def send_address(rank, round_code, index, p_log2, n_log2):
    return _address(rank, round_code, index, p_log2, n_log2, False)


# Buffer layout

def bank(address):
    fold = 0
    for shift in range(0, 10, 2):
        fold ^= (address >> shift) & 3
    return fold


def row(address):
    return (address >> 2) & 0xFF


# Data

def beat_words(beat):
    return [(beat >> (32 * lane)) & fp32.MASK for lane in range(LANES)]


def words_beat(words):
    beat = 0
    for lane, word in enumerate(words):
        beat |= (word & fp32.MASK) << (32 * lane)
    return beat


def random_word(generator):
    sign = generator.randrange(2)
    exponent = generator.randrange(112, 142)
    return (sign << 31) | (exponent << 23) | generator.randrange(1 << 23)


def random_segments(p, n, seed):
    generator = random.Random(seed)
    return [[words_beat([random_word(generator) for _ in range(LANES)]) for _ in range(n)] for _ in range(p)]


# Collective

class Traffic:
    """What one rank sees in one collective."""

    def __init__(self, rank, p_log2, n_log2):
        self.rank = rank
        self.p_log2 = p_log2
        self.n_log2 = n_log2
        self.local = []
        self.received = {}
        self.sent = {}
        self.result = []


def allreduce(segments):
    """Run every rank and return each rank's traffic."""
    p = len(segments)
    n = len(segments[0])
    p_log2 = log2(p)
    n_log2 = log2(n)
    assert 1 <= p_log2 <= 6 and p_log2 <= n_log2 <= 10
    state = [list(segment) for segment in segments]
    traffic = [Traffic(rank, p_log2, n_log2) for rank in range(p)]
    for rank in range(p):
        traffic[rank].local = list(segments[rank])

    for round_code in codes(p_log2):
        size = half_size(round_code, p_log2, n_log2)
        reduce = round_code >> 3 == 0

        # Sends read the state left by the previous round
        outgoing = []
        for rank in range(p):
            beats = [state[rank][send_address(rank, round_code, j, p_log2, n_log2)] for j in range(size)]
            traffic[rank].sent[round_code] = beats
            outgoing.append(beats)

        for rank in range(p):
            source = peer(rank, round_code, p_log2)
            beats = outgoing[source]
            traffic[rank].received[round_code] = beats
            for j, beat in enumerate(beats):
                address = receive_address(rank, round_code, j, p_log2, n_log2)
                state[rank][address] = fp32.add_beat(state[rank][address], beat) if reduce else beat

    for rank in range(p):
        traffic[rank].result = list(state[rank])
    return traffic


def tree_sum(segments, address):
    """The reduction order for one address: bit 0 of the rank first."""
    values = [segment[address] for segment in segments]
    while len(values) > 1:
        values = [fp32.add_beat(values[i], values[i + 1]) for i in range(0, len(values), 2)]
    return values[0]


def self_test():
    failures = 0

    # Worked example: P = 8, N = 1,024, R = 5
    p_log2, n_log2, rank = 3, 10, 5
    expected = {
        code(0, 0): (range(512, 1024), range(0, 512), 4),
        code(0, 1): (range(512, 768), range(768, 1024), 7),
        code(0, 2): (range(640, 768), range(512, 640), 1),
        code(1, 0): (range(512, 640), range(640, 768), 1),
        code(1, 1): (range(768, 1024), range(512, 768), 7),
        code(1, 2): (range(0, 512), range(512, 1024), 4),
    }
    for round_code, (receive, send, other) in expected.items():
        size = half_size(round_code, p_log2, n_log2)
        got_receive = sorted(receive_address(rank, round_code, j, p_log2, n_log2) for j in range(size))
        got_send = sorted(send_address(rank, round_code, j, p_log2, n_log2) for j in range(size))
        if got_receive != list(receive) or got_send != list(send) or peer(rank, round_code, p_log2) != other:
            print(f"remap: code {round_code:x} differs from the worked example")
            failures += 1

    # Bank fold spreads sequential and strided orders
    for stride in (1, 2, 4, 16, 64, 256):
        banks = [bank((j * stride) % 1024) for j in range(4)]
        if sorted(banks) != [0, 1, 2, 3]:
            print(f"bank fold: stride {stride} gives {banks}")
            failures += 1

    # Every size against the tree order
    for p_log2, n_log2 in ((1, 1), (2, 4), (3, 5), (6, 6), (4, 7)):
        segments = random_segments(1 << p_log2, 1 << n_log2, seed=p_log2 * 16 + n_log2)
        traffic = allreduce(segments)
        for address in range(1 << n_log2):
            want = tree_sum(segments, address)
            if any(t.result[address] != want for t in traffic):
                print(f"allreduce: P {1 << p_log2} N {1 << n_log2} address {address} differs from the tree order")
                failures += 1
                break
        total = sum(len(beats) for beats in traffic[0].received.values())
        if total != 2 * ((1 << n_log2) - (1 << (n_log2 - p_log2))):
            print(f"allreduce: P {1 << p_log2} N {1 << n_log2} moves {total} beats")
            failures += 1
    return failures


if __name__ == "__main__":
    count = self_test()
    if count:
        print(f"FAIL {count}")
        raise SystemExit(1)
    print("PASS remap, bank fold and allreduce")
