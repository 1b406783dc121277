#!/usr/bin/env python3
import heapq
import itertools
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.decoder import MAX_ITERATIONS  # noqa: E402

# CHANNEL TIMING (core cycles)
COMMAND = 16
COMMAND_GAP = 4
RECEIVE = 1024
WORDS = 256
WORD_CYCLES = 4
LOAD_READY_WORDS = 171
ITERATION = 128
STOP = 16
RAW_UNLOAD = 226
BUFFERS = 3
NEVER = float("inf")


@dataclass
class Codeword:
    iterations: int
    command: int = None
    receive: int = None
    load: int = None
    load_end: int = None
    engine: int = None
    decode_end: int = None
    unload: int = None
    release: int = None

    @property
    def failed(self):
        return self.iterations >= MAX_ITERATIONS


def load_end(receive, start):
    """The engine reads three words in four cycles during reception, then one a cycle."""
    into = start - receive
    if into >= RECEIVE:
        return start + WORDS
    read = min(WORDS, (3 * (RECEIVE - into)) // 4)
    return receive + RECEIVE + WORDS - read


@dataclass
class Channel:
    iterations: list
    latency: int = 200
    engines: int = 2
    turns: bool = False
    codewords: list = field(init=False)

    def run(self):
        self.codewords = [Codeword(n) for n in self.iterations]
        events = []
        sequence = itertools.count()

        def at(time, kind, index=None):
            heapq.heappush(events, (time, -1 if index is None else index, next(sequence), kind, index))

        next_command = 0
        lane_free = 0
        receiver_free = 0
        held = 0
        engine_free = [0] * self.engines
        waiting = []
        unload_queue = []
        unloader_free = 0

        at(0, "start")
        while events:
            now, _, _, kind, index = heapq.heappop(events)
            word = self.codewords[index] if index is not None else None

            # EVENTS
            if kind == "ready":
                waiting.append(index)
                waiting.sort()
            elif kind == "decoded":
                unload_queue.append(index)
                if word.failed:
                    engine_free[word.engine] = now
                else:
                    word.release = now
                    held -= 1
            elif kind == "unloaded":
                unloader_free = now
                if word.failed:
                    word.release = now
                    held -= 1

            # COMMANDS
            while next_command < len(self.codewords) and held < BUFFERS:
                if lane_free > now:
                    at(lane_free, "lane")
                    break
                issued = self.codewords[next_command]
                issued.command = now
                issued.receive = max(now + COMMAND + self.latency, receiver_free)
                receiver_free = issued.receive + RECEIVE
                at(issued.receive + LOAD_READY_WORDS * WORD_CYCLES, "ready", next_command)
                lane_free = now + COMMAND + COMMAND_GAP
                held += 1
                next_command += 1

            # UNLOAD
            # The next load of an engine may not overtake the unload of its
            # last corrected codeword, so the engine is free only once that
            # unload has started.
            if unload_queue and unloader_free <= now:
                index = unload_queue.pop(0)
                done = self.codewords[index]
                done.unload = now
                unloader_free = NEVER
                at(now + RAW_UNLOAD, "unloaded", index)
                if not done.failed:
                    engine_free[done.engine] = now

            # DISPATCH
            while waiting:
                index = waiting[0]
                free = [e for e in range(self.engines) if engine_free[e] <= now]
                if self.turns:
                    free = [e for e in free if e == index % self.engines]
                if not free:
                    break
                waiting.pop(0)
                started = self.codewords[index]
                started.engine = free[0]
                started.load = now
                started.load_end = load_end(started.receive, now)
                started.decode_end = (started.load_end + ITERATION * started.iterations
                                      + STOP)
                engine_free[free[0]] = NEVER
                at(started.decode_end, "decoded", index)
        return self

    def intervals(self):
        starts = [word.receive for word in self.codewords]
        return [b - a for a, b in zip(starts, starts[1:])]

    def mean_interval(self):
        starts = [word.receive for word in self.codewords]
        return (starts[-1] - starts[0]) / (len(starts) - 1)

    def holds(self):
        return all(gap == RECEIVE for gap in self.intervals())

    def decode_end_order(self):
        return sorted(range(len(self.codewords)),
                      key=lambda k: (self.codewords[k].decode_end, k))


def simulate(iterations, latency=200, engines=2, repeat=1, turns=False):
    return Channel(list(iterations) * repeat, latency, engines, turns).run()


# CONDITION

MAX_DECODE = 14
MAX_TWO_APART = 26
PHY_LATENCY = 200


def meets_condition(iterations, cyclic=False):
    """Codeword k+2 usually loads into the engine that codeword k used, so their sum is bounded."""
    n = len(iterations)
    pairs = range(n) if cyclic else range(n - 2)
    return (all(value <= MAX_DECODE for value in iterations)
            and all(iterations[k] + iterations[(k + 2) % n] <= MAX_TWO_APART for k in pairs))


def max_latency(iterations, repeat=4, limit=1024):
    """Largest PHY latency, to 4 cycles, at which the sequence still holds 1,024."""
    if not simulate(iterations, 0, repeat=repeat).holds():
        return None
    low, high = 0, limit
    while high - low > 4:
        middle = (low + high) // 2
        if simulate(iterations, middle, repeat=repeat).holds():
            low = middle
        else:
            high = middle
    return low


def cyclic_orders(values, length):
    for order in itertools.product(values, repeat=length):
        if order == min(order[k:] + order[:k] for k in range(length)):
            yield order


def row(name, iterations, latencies=(0, 100, PHY_LATENCY), **options):
    rates = [simulate(iterations, latency, **options).mean_interval() for latency in latencies]
    return f"{name:34s} " + " ".join(f"{rate:8.1f}" for rate in rates)


def main():
    from model.gen_vectors import CHANNELS, plan

    print(f"Condition: every decode at most {MAX_DECODE} iterations, codewords k and k+2 "
          f"at most {MAX_TWO_APART} together, PHY latency up to {PHY_LATENCY}.")

    # EXHAUSTIVE CHECK
    length = 6
    checked = failing = broken = 0
    adjacent_rule_failures = []
    for order in cyclic_orders(range(10, 15), length):
        holds = simulate(order, PHY_LATENCY, repeat=8).holds()
        checked += 1
        failing += not holds
        if meets_condition(order, cyclic=True) and not holds:
            broken += 1
        adjacent = all(order[k] + order[(k + 1) % length] <= MAX_TWO_APART for k in range(length))
        if adjacent and not holds:
            adjacent_rule_failures.append(order)
    print(f"\nCyclic orders of {length} from 10..14 at latency {PHY_LATENCY}: {checked} checked, "
          f"{failing} below 1,024, {broken} of them within the condition.")
    print(f"A bound of {MAX_TWO_APART} on adjacent codewords instead lets "
          f"{len(adjacent_rule_failures)} of them through, for example {adjacent_rule_failures[0]}.")

    # WORST PERMITTED ORDER
    margins = [(max_latency(order), order) for order in cyclic_orders(range(10, 15), 4)
               if meets_condition(order, cyclic=True)]
    latency, order = min(margins)
    print(f"Worst permitted order {order} (repeated) holds 1,024 up to latency {latency}.")

    # NAMED CASES
    print(f"\nMean interval in core cycles at PHY latency {(0, 100, PHY_LATENCY)}")
    print(row("constant 12", [12] * 24))
    print(row("constant 13", [13] * 24))
    print(row("constant 14", [14] * 24))
    print(row("14, 10, 14 then 12", [14, 10, 14] + [12] * 21))
    print(row("14, 11, 13 then 12", [14, 11, 13] + [12] * 21))
    print(row("14, 14, 12, 12 repeated", [14, 14, 12, 12] * 6))
    print(row("diemix 14/10 by die", plan("diemix", 0) * 2))
    print(row("dieskew 20/4 by die", plan("dieskew", 0) * 2))
    print(row("dieskew 20/4, engines in turn", plan("dieskew", 0) * 2, turns=True))
    print(row("constant 12, one engine", [12] * 24, engines=1))
    print(row("one failure in 20, else 12", ([24] + [12] * 19) * 2))
    print(row("one failure in 10, else 12", ([24] + [12] * 9) * 2))

    # TEST SETS
    print(f"\nTest sets at PHY latency {PHY_LATENCY}")
    for name in ("workload", "failures", "diemix", "dieskew"):
        for channel in range(CHANNELS):
            iterations = plan(name, channel)
            channel_run = simulate(iterations)
            order = channel_run.decode_end_order()
            print(f"{name:9s} ch{channel} {iterations}  condition {meets_condition(iterations)!s:5s} "
                  f"mean {channel_run.mean_interval():7.1f}  decode end order {order}")


if __name__ == "__main__":
    main()
