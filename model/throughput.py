#!/usr/bin/env python3
import argparse
import bisect
import heapq
import math
import random
import sys
from collections import defaultdict, deque
from multiprocessing import Pool

# CLOCKS
CLOCK_NS = 0.840
PCLK_NS = 10.0

# APB COMMAND RATE
PCLK_ACCESS = 2                                   # setup and access phase, no wait state
CORE_ACCESS = 8                                   # handshake into clk and back
TABLE_WRITE_PCLK = 4 * PCLK_ACCESS + CORE_ACCESS  # DATA0 to DATA3, then COMMAND
AGING_CLEAR_PCLK = 2 * PCLK_ACCESS + CORE_ACCESS  # DATA0, DATA1, then COMMAND
PEAK_COMMAND_PCLK = CORE_ACCESS                   # COMMAND alone, DATA left as it was

# SEQUENCER AND BANKS
SLOTS = 64
BANKS = 4
RELAY = (0, 0, 1, 1)                              # outbound relay stages
RETURN = (1, 1, 1, 1)                             # return registers at the head end of the band
MAX_PROBES = 6
ACCEPT_TO_ALLOCATE = 5
RETIRE_TO_PORT = 4
RESULT_CREDIT_LOOP = 9
RESULT_BUFFERS = 9
DEPTHS = (8, 16, 24)

FIRST = 0
PROBE = 1
AGING = 2


def launch_to_bank(bank):
    return 2 + RELAY[bank]


def dequeue_to_credit(bank):
    return 2 + RETURN[bank]


def dequeue_to_decision(bank):
    return 4 + RETURN[bank]


def binomial_weights(mean):
    chance = (mean - 1) / (MAX_PROBES - 1)
    return [math.comb(MAX_PROBES - 1, k) * chance ** k * (1 - chance) ** (MAX_PROBES - 1 - k)
            for k in range(MAX_PROBES)]


def geometric_weights(mean):
    # Truncated geometric mix of 1 to 6 probes, the maximum-entropy one for the mean.
    counts = range(1, MAX_PROBES + 1)

    def mix_mean(tilt):
        weights = [math.exp(tilt * n) for n in counts]
        return sum(n * w for n, w in zip(counts, weights)) / sum(weights)

    low, high = -30.0, 30.0
    for _ in range(100):
        middle = (low + high) / 2
        if mix_mean(middle) < mean:
            low = middle
        else:
            high = middle
    weights = [math.exp(low * n) for n in counts]
    total = sum(weights)
    return [w / total for w in weights]


def cumulative(weights):
    running = 0.0
    table = []
    for w in weights:
        running += w
        table.append(running)
    table[-1] = 1.0
    return table


class Lookup:
    __slots__ = ("sequence", "accept", "banks", "next_probe", "aging_bank",
                 "allocate", "resolve", "retire_ready")

    def __init__(self, sequence, accept, banks, aging_bank):
        self.sequence = sequence
        self.accept = accept
        self.banks = banks
        self.next_probe = 0
        self.aging_bank = aging_bank
        self.allocate = None
        self.resolve = None
        self.retire_ready = None


MIXES = {"geometric": geometric_weights, "binomial": binomial_weights}


def simulate(depth, mean_probes, clocks, warmup=2000, slots=SLOTS, mix="geometric",
             star_fraction=0.5, command_pclk=PEAK_COMMAND_PCLK, command_bank=3,
             seed=1, script=None):
    generator = random.Random(seed)
    probe_table = cumulative(MIXES[mix](mean_probes))
    command_interval = command_pclk * PCLK_NS / CLOCK_NS

    # STATE
    credits = [depth] * BANKS
    last_launch = [-1] * BANKS
    ready = [[] for _ in range(BANKS)]
    queues = [deque() for _ in range(BANKS)]
    commands_pending = [0] * BANKS
    credit_returns = defaultdict(list)
    decisions = defaultdict(list)
    allocations = defaultdict(list)
    result_credit_returns = defaultdict(int)
    result_credits = RESULT_BUFFERS
    in_order = deque()
    occupancy = 0
    sequence = 0
    next_command = command_interval

    # MEASURES
    accepted = 0
    latencies = []
    own_latencies = []
    queue_peak = [0] * BANKS
    credit_stalls = [0] * BANKS
    credits_peak = 0
    end = warmup + clocks

    for clock in range(end):
        measuring = clock >= warmup

        # credit and decision returns
        for bank in credit_returns.pop(clock, ()):
            credits[bank] += 1
        result_credits += result_credit_returns.pop(clock, 0)

        for lookup in decisions.pop(clock, ()):
            if lookup.next_probe < len(lookup.banks):
                bank = lookup.banks[lookup.next_probe]
                heapq.heappush(ready[bank], (lookup.sequence, PROBE, lookup))
                continue
            lookup.resolve = clock
            if lookup.aging_bank is not None:
                heapq.heappush(ready[lookup.aging_bank], (lookup.sequence, AGING, lookup))
            else:
                lookup.retire_ready = clock + 1

        # ingress
        offer = True
        if script is not None:
            offer = script.pop(0) if script else None
        if offer and occupancy < slots:
            if script is not None:
                banks, aging_bank = offer
            else:
                count = bisect.bisect_left(probe_table, generator.random()) + 1
                banks = [generator.randrange(BANKS) for _ in range(count)]
                aging_bank = None
                if generator.random() < star_fraction:
                    aging_bank = generator.randrange(BANKS)
            lookup = Lookup(sequence, clock, banks, aging_bank)
            sequence += 1
            occupancy += 1
            in_order.append(lookup)
            allocations[clock + ACCEPT_TO_ALLOCATE].append(lookup)
            if measuring:
                accepted += 1

        # allocation
        for lookup in allocations.pop(clock, ()):
            lookup.allocate = clock
            bank = lookup.banks[0]
            heapq.heappush(ready[bank], (lookup.sequence, FIRST, lookup))

        # bank issue ports
        for bank in range(BANKS):
            if not ready[bank]:
                continue
            if credits[bank] == 0:
                credit_stalls[bank] += measuring
                continue
            _, kind, lookup = heapq.heappop(ready[bank])
            credits[bank] -= 1
            credits_peak = max(credits_peak, depth - credits[bank])

            # The first probe skips the key read only in its allocation
            # clock and only when the launch register is free then.
            if kind == FIRST and clock == lookup.allocate and last_launch[bank] < clock:
                launch = clock
            else:
                launch = clock + 1
            last_launch[bank] = launch
            queues[bank].append((launch + launch_to_bank(bank), kind, lookup))
            if kind == AGING:
                lookup.retire_ready = launch + 1
            else:
                lookup.next_probe += 1

        # banks
        for bank in range(BANKS):
            queue = queues[bank]
            waiting = 0
            for arrival, _, _ in queue:
                if arrival > clock:
                    break
                waiting += 1
            if waiting > queue_peak[bank]:
                queue_peak[bank] = waiting
            if waiting > depth:
                raise RuntimeError(f"bank {bank} queue overflow at clock {clock}")
            if commands_pending[bank]:
                commands_pending[bank] -= 1
                continue
            if waiting:
                _, kind, lookup = queue.popleft()
                credit_returns[clock + dequeue_to_credit(bank)].append(bank)
                if kind != AGING:
                    decisions[clock + dequeue_to_decision(bank)].append(lookup)

        # in-order retire
        if in_order and result_credits:
            head = in_order[0]
            if head.retire_ready is not None and head.retire_ready <= clock:
                in_order.popleft()
                occupancy -= 1
                result_credits -= 1
                result_credit_returns[clock + RESULT_CREDIT_LOOP] += 1
                if head.accept >= warmup:
                    latencies.append(clock + RETIRE_TO_PORT - head.accept)
                    own_latencies.append(head.resolve + 1 + RETIRE_TO_PORT - head.accept)

        # table writes and aging clears
        if script is None and clock >= next_command:
            commands_pending[command_bank] += 1
            next_command += command_interval

    latencies.sort()
    return {
        "rate": accepted / clocks,
        "latency_mean": sum(latencies) / len(latencies) if latencies else float("nan"),
        "latency_p99": latencies[int(0.99 * (len(latencies) - 1))] if latencies else 0,
        "latency_max": latencies[-1] if latencies else 0,
        "own_latency_mean": sum(own_latencies) / len(own_latencies) if own_latencies else float("nan"),
        "queue_peak": max(queue_peak),
        "credit_stalls": sum(credit_stalls),
        "credits_peak": credits_peak,
    }


def unloaded_latency(banks):
    script = [(list(banks), None)]
    result = simulate(16, 2.0, 200, warmup=0, script=script)
    return result["latency_max"]


def highest_full_rate(clocks, resolution, threshold=0.995, **settings):
    # Bisect on the mean with one seed, so every point sees the same draws.
    low, high = 1.0, 4.0
    if simulate(mean_probes=high, clocks=clocks, **settings)["rate"] >= threshold:
        return high
    while high - low > resolution:
        middle = (low + high) / 2
        if simulate(mean_probes=middle, clocks=clocks, **settings)["rate"] >= threshold:
            low = middle
        else:
            high = middle
    return low


def measure(case):
    label, clocks, resolution, settings = case
    limit = highest_full_rate(clocks, resolution, **settings)
    at_limit = simulate(mean_probes=limit, clocks=clocks, **settings)
    nominal = simulate(mean_probes=2.5, clocks=clocks, **settings)
    return label, limit, at_limit, nominal


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--clocks", type=int)
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2))
    options = parser.parse_args()

    clocks, resolution = (20000, 0.08) if options.quick else (400000, 0.02)
    if options.clocks:
        clocks = options.clocks

    # APB command rate
    for name, pclk in (("TABLE_WRITE", TABLE_WRITE_PCLK), ("AGING_CLEAR", AGING_CLEAR_PCLK),
                       ("COMMAND alone", PEAK_COMMAND_PCLK)):
        print(f"{name:14s} {pclk:3d} pclk  {pclk * PCLK_NS:5.0f} ns  {pclk * PCLK_NS / CLOCK_NS:6.1f} clk")

    # unloaded latency
    two_far = unloaded_latency((3, 3))
    added = unloaded_latency((3, 3, 3)) - two_far
    two_near = unloaded_latency((0, 0))
    print(f"unloaded, two probes: bank 3 {two_far} clk, bank 0 {two_near} clk, added probe at bank 3 {added} clk")
    print(f"{clocks} clocks a point, threshold 0.995 lookups a clock")
    print()

    cases = [(f"depth {depth}", clocks, resolution, {"depth": depth}) for depth in DEPTHS]
    cases += [
        ("16, binomial mix", clocks, resolution, {"depth": 16, "mix": "binomial"}),
        ("16, no (*,G) update", clocks, resolution, {"depth": 16, "star_fraction": 0.0}),
        ("16, all (*,G) update", clocks, resolution, {"depth": 16, "star_fraction": 1.0}),
        ("16, 80 slots", clocks, resolution, {"depth": 16, "slots": 80}),
    ]
    if options.jobs > 1:
        with Pool(options.jobs) as pool:
            results = pool.map(measure, cases)
    else:
        results = [measure(case) for case in cases]

    header = ("case", "max probes", "rate there", "rate 2.5", "latency 2.5",
              "p99 2.5", "own 2.5", "queue peak", "credits peak", "credit stalls")
    rows = []
    for label, limit, at_limit, nominal in results:
        rows.append((label, f"{limit:.2f}", f"{at_limit['rate']:.4f}", f"{nominal['rate']:.4f}",
                     f"{nominal['latency_mean']:.1f}", nominal["latency_p99"],
                     f"{nominal['own_latency_mean']:.1f}", nominal["queue_peak"],
                     nominal["credits_peak"], nominal["credit_stalls"]))
    print_table(header, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
