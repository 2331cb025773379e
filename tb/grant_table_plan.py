#!/usr/bin/env python3
"""Request plan of the hotspot run's grant-table case, from the pick rules of the specification."""

import argparse
import random
from collections import deque

BANKS = 4
SPEEDUP = 3
BANK_CELLS = 64
EAST, WEST, NORTH, SOUTH = 0, 1, 2, 3
PLAN_INPUTS = (EAST, WEST, SOUTH)
# First seed of 2,000,006 to 2,020,005 whose plan reaches the state
FIRST_SEED = 2016211
TAIL_STEPS = 300


class Queue:
    def __init__(self):
        self.count = [0] * BANKS
        self.order = deque()
        self.bank_start = 0
        self.first = EAST
        self.holding = [False] * 4

    def pick(self, inputs):
        """One pick cycle. Returns True when a lone south request finds no writable bank."""
        for source in inputs:
            self.holding[source] = True
        requests = [s for s in range(4) if self.holding[s]]
        head = self.order[0] if self.order else None
        writable = [b for b in ((self.bank_start + k) % BANKS for k in range(BANKS))
                    if self.count[b] < BANK_CELLS and b != head]
        refused = requests == [SOUTH] and head is not None and not writable

        # Winners in round-robin order, the k-th into the k-th writable bank
        ranked = sorted(requests, key=lambda s: (s - self.first) % 4)
        granted = min(SPEEDUP, len(ranked), len(writable))
        for bank in writable[:granted]:
            self.count[bank] += 1
            self.order.append(bank)
        for source in ranked[:granted]:
            self.holding[source] = False
        if granted:
            self.bank_start = (writable[granted - 1] + 1) % BANKS
            self.first = (ranked[0] + 1) % 4

        # An empty queue keeps the credit until its first cell is read
        if head is None and granted:
            head = self.order[0]
        if head is not None:
            self.order.popleft()
            self.count[head] -= 1
        return refused


def draw(seed):
    generator = random.Random(seed)
    choices = [(), (EAST,), (WEST,), (SOUTH,), (EAST, WEST), (EAST, SOUTH), (WEST, SOUTH), PLAN_INPUTS]
    share = generator.choice([0.5, 0.6, 0.7, 0.8])
    weights = [(1 - share) / 7] * 7 + [share]
    length = generator.randint(90, 170)
    return [generator.choices(choices, weights)[0] for _ in range(length)]


def steps_alone(plan):
    """South-alone steps until the refused cycle, or None."""
    queue = Queue()
    for inputs in plan:
        if queue.pick(inputs):
            return None
    for step in range(TAIL_STEPS):
        if queue.pick((SOUTH,)):
            return step + 1
    return None


def digits(plan):
    weight = {EAST: 1, WEST: 2, SOUTH: 4}
    return "".join(str(sum(weight[s] for s in inputs)) for inputs in plan)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first-seed", type=int, default=FIRST_SEED)
    parser.add_argument("--seeds", type=int, default=1, help="seeds to try from the first one")
    arguments = parser.parse_args()
    for seed in range(arguments.first_seed, arguments.first_seed + arguments.seeds):
        plan = draw(seed)
        alone = steps_alone(plan)
        if alone is not None:
            print(f"seed {seed}: {len(plan)} planned steps, then {alone} with south alone")
            print(digits(plan))
            return 0
    print("no seed in the range reaches the state")
    return 1


if __name__ == "__main__":
    raise SystemExit(main())
