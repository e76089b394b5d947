#!/usr/bin/env python3
"""Write the round-0 bank orders of the paced peer in the bank_sorted run as a $readmemh file."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import allreduce  # noqa: E402

# Write queue rules of the specification (Memory scheduling)
OPERAND_EDGE = 4
WRITE_EDGE = 11
QUEUE_STALL = 6
BANKS = 4

# Case and file layout, as the testbench reads them
CASE = dict(name="p2_n1024_r1", p_log2=1, n_log2=10, rank=1)
ORDERS = 8
ORDER_SPAN = 1024
IDLE = 4
END = 0xF

# Search
BEAM_WIDTH = 200
DEVIATIONS = 8
CLASS_WEIGHT = 20.0


def queue_edge(queue, operand, write, retire=None):
    """One access edge: the queue after it and the bank whose write retired."""
    queue = list(queue)
    if write is not None and write == operand:
        queue.append(write)
    for position, bank in enumerate(queue):
        if bank != operand and bank != write and (retire is None or bank == retire):
            del queue[position]
            return tuple(queue), bank
    return tuple(queue), None


class Plan:
    """A partial order with its queue model, its open deviations and what they reached."""

    __slots__ = ("order", "left", "queue", "heads", "deviations", "exposed", "classes", "contested")

    def __init__(self, left):
        self.order = []
        self.left = list(left)
        self.queue = ()
        self.heads = {}
        self.deviations = []
        self.exposed = 0
        self.classes = {}
        self.contested = 0

    def extend(self, symbol):
        plan = Plan(self.left)
        plan.order = self.order + [symbol]
        plan.queue = self.queue
        plan.heads = self.heads
        plan.deviations = self.deviations
        plan.exposed = self.exposed
        plan.classes = self.classes
        plan.contested = self.contested
        if symbol != IDLE:
            plan.left[symbol] -= 1
        return plan

    def access(self, edge, offset):
        position = edge - offset
        if 0 <= position < len(self.order) and self.order[position] != IDLE:
            return self.order[position]
        return None

    def edge(self, edge):
        """Model the edge whose operand read the last symbol decided; False if it stalls."""
        operand = self.access(edge, OPERAND_EDGE)
        write = self.access(edge, WRITE_EDGE)
        deviations = [(queue_edge(queue, operand, write)[0], kind) for queue, kind in self.deviations]

        # Free banks with a queued write, oldest first
        arrived = list(self.queue) + ([write] if write is not None and write == operand else [])
        free = []
        for bank in arrived:
            if bank != operand and bank != write and bank not in free:
                free.append(bank)

        queue, retired = queue_edge(self.queue, operand, write)
        if len(queue) >= QUEUE_STALL:
            return False
        heads = dict(self.heads)
        if write is not None and write == operand and write not in self.queue:
            heads[write] = (edge, False)

        # A deviation retires another free bank's write. Its kind names the bank whose oldest
        # write came up later, when it came up because the one before it retired.
        if len(free) > 1:
            self.contested += 1
            oldest = free[0]
            for other in free[1:]:
                oldest_since = heads.get(oldest, (-1, False))
                other_since = heads.get(other, (-1, False))
                later, earlier = (oldest, other) if oldest_since[0] > other_since[0] else (other, oldest)
                kind = (later, earlier, later == oldest) if heads.get(later, (-1, False))[1] else None
                deviations.append((queue_edge(self.queue, operand, write, other)[0], kind))

        if retired is not None:
            if retired in queue:
                heads[retired] = (edge, True)
            else:
                heads.pop(retired, None)
        self.heads = heads

        # A deviation ends at the threshold or when it rejoins the model
        kept = []
        for deviation, kind in deviations:
            if len(deviation) >= QUEUE_STALL:
                self.exposed += 1
                if kind is not None:
                    self.classes = dict(self.classes)
                    self.classes[kind] = self.classes.get(kind, 0) + 1
            elif deviation != queue and all(deviation != other for other, _ in kept):
                kept.append((deviation, kind))
        self.deviations = kept[-DEVIATIONS:]
        self.queue = queue
        return True

    def score(self):
        longest = max([len(deviation) for deviation, _ in self.deviations] + [0])
        spread = sum(math.sqrt(count) for count in self.classes.values())
        return (self.exposed + CLASS_WEIGHT * spread
                + 0.1 * (len(self.queue) + 0.5 * len(self.deviations) + longest))


def search(left, seed):
    """Beam search for an order that keeps the model below the threshold and takes many deviations to it."""
    generator = random.Random(seed)
    plans = [Plan(left)]
    while any(plans[0].left):
        step = len(plans[0].order)
        candidates = []
        for plan in plans:
            for symbol in list(range(BANKS)) + [IDLE]:
                if symbol != IDLE and plan.left[symbol] == 0:
                    continue
                candidate = plan.extend(symbol)
                if candidate.edge(step + OPERAND_EDGE):
                    candidates.append(candidate)
        generator.shuffle(candidates)
        candidates.sort(key=Plan.score, reverse=True)
        plans = candidates[:BEAM_WIDTH]
    return plans[0]


def bank_counts():
    size = allreduce.half_size(0, CASE["p_log2"], CASE["n_log2"])
    counts = [0] * BANKS
    for index in range(size):
        address = allreduce.receive_address(CASE["rank"], 0, index, CASE["p_log2"], CASE["n_log2"])
        counts[allreduce.bank(address)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "paced_orders.hex"))
    arguments = parser.parse_args()

    counts = bank_counts()
    lines = ["// paced_orders: round-0 bank orders for %s (rank %d of P = %d, N = %d), %s beats of banks 0 to 3"
             % (CASE["name"], CASE["rank"], 1 << CASE["p_log2"], 1 << CASE["n_log2"],
                ", ".join(str(count) for count in counts)),
             "// one symbol per cycle: 0 to 3 a beat of that bank, 4 an empty cycle, f the end",
             "// written by: python3 tests/cases/make_paced_orders.py"]
    for number in range(ORDERS):
        # Each order turns the bank names by its number, so every bank takes every part
        plan = search(counts, number + 1)
        order = [symbol if symbol == IDLE else (symbol + number) % BANKS for symbol in plan.order]
        if len(order) >= ORDER_SPAN:
            raise SystemExit("order %d has %d cycles, more than %d" % (number, len(order), ORDER_SPAN))
        lines.append("// order %d: %d beats in %d cycles, %d of %d contested edges taken to the threshold"
                     % (number, sum(counts), len(order), plan.exposed, plan.contested))
        lines.append("@%x" % (number * ORDER_SPAN))
        lines.extend("%x" % symbol for symbol in order + [END])
        print(lines[-len(order) - 3])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
