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
RELEASE_TO_ACCEPT = 2                             # slot_release register, then req_ready
RETIRE_TO_AGING = 2                               # retire register, then the aging queue write
AGING_DEPTH = 8
AGING_WAIT = 32                                   # clocks at the queue head before it takes the grant
LATE_PROBES = 3
BENCH_WINDOW = 8192
ALLOCATION_DEPTH = 8
UPDATE_DEPTH = 8                                  # update queue at a bank's aging write port
# The update path as specified (Specification, Aging update path): retire register,
# update register with the bucket hash, the relay of banks 2 and 3, the bank's update
# input register and its queue, so the head may write 4 clocks after retire plus the
# relay. Its credit is back at the retire decision 3 clocks after the write (the bank's
# credit register, the return register, the counter). A head that has waited 16 clocks
# has the bank leave one pipeline clock empty.
UPDATE_ARRIVE = 4
UPDATE_CREDIT_LOOP = 3
UPDATE_WAIT = 16
DEPTHS = (8, 16, 24)

PROBE = 1
AGING = 2

# Probe kinds of the source phase
NORMAL = 1                                        # lowest undecided candidate, sets aging bits
AHEAD = 2                                         # sent ahead, sets none, decides only a miss
GROUP_INDEX = -10                                 # queue index of group candidate 0
LATE_SHARE = 1 / 3                                # bench flows behind a /32 that misses
NEAR_SLOTS = 24                                   # oldest slots that send ahead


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
                 "allocate", "resolve", "retire_ready", "retire", "aging_launch",
                 "groups", "sources", "lowest", "sent", "answer", "kinds", "out",
                 "probes_sent", "serial_probes", "near", "source_phase",
                 "group_lowest", "group_sent", "group_answer")

    def __init__(self, sequence, accept, banks, aging_bank):
        self.sequence = sequence
        self.accept = accept
        self.banks = banks
        self.next_probe = 0
        self.aging_bank = aging_bank
        self.allocate = None
        self.resolve = None
        self.retire_ready = None
        self.retire = None
        self.aging_launch = None
        self.groups = None
        self.sources = None
        self.lowest = 0
        self.sent = None
        self.answer = None
        self.kinds = None
        self.out = 0
        self.probes_sent = 0
        self.serial_probes = len(banks)
        self.near = False
        self.source_phase = False
        self.group_lowest = 0
        self.group_sent = [False, False]
        self.group_answer = [None, None]


def structured_lookup(generator, count, star, late_share=LATE_SHARE):
    # Group candidates and source candidates as the bench's flows have them, each with a
    # uniformly drawn bank. An (S,G) lookup keeps missing candidates after its hit up to
    # the sixth probe, the worst case for probes sent past the deciding one.
    late = generator.random() < late_share
    if star:
        late = late and count >= 2
        groups = [False, True] if late else [True]
        sources = [False] * (count - len(groups))
    elif count == 1:
        groups = [False]
        sources = []
    else:
        late = late and count >= 3
        groups = [False, True] if late else [True]
        misses = count - len(groups) - 1
        sources = [False] * misses + [True] + [False] * (MAX_PROBES - count)
    groups = [(generator.randrange(BANKS), hit) for hit in groups]
    sources = [(generator.randrange(BANKS), hit) for hit in sources]
    return groups, sources


MIXES = {"geometric": geometric_weights, "binomial": binomial_weights}


def simulate(depth, mean_probes, clocks, warmup=2000, slots=SLOTS, mix="geometric",
             star_fraction=0.5, command_pclk=PEAK_COMMAND_PCLK, command_bank=3,
             aging="slot", aging_depth=AGING_DEPTH, aging_priority=False, aging_wait=AGING_WAIT,
             allocation_depth=0, late_probes=None, ahead=None,
             loop_shorter=(0, 0, 0, 0), credit_shorter=(0, 0, 0, 0), update_depth=UPDATE_DEPTH,
             commands=None, release_to_accept=RELEASE_TO_ACCEPT, seed=1, script=None,
             update_arrive=None, update_credit_loop=None, update_wait=None, update_port="set"):
    generator = random.Random(seed)

    # loop_shorter takes clocks out of the probe loop between dequeue and decision at
    # each bank, and credit_shorter those of them that lie on the bank queue's credit
    # loop too. aging = "side" sends each (*,G) update on its own wires into a queue of
    # update_depth at the bank's aging write port, with a credit per entry, and takes
    # no issue port, launch register or bank queue entry. update_arrive is the clocks from
    # retire to the first clock in which the update may write, not counting the relay
    # (None: RETIRE_TO_AGING), update_credit_loop the clocks from the write to the credit
    # at retire (None: 1 + RETURN + RELAY), and update_wait the head's wait after which
    # the bank leaves a pipeline clock empty (None: never). update_port "set" lets an
    # update write in any clock without an aging set, "kind" only in clocks whose compare
    # stage holds no probe that may be an (S,G) probe.
    def to_decision(bank):
        return dequeue_to_decision(bank) - loop_shorter[bank]

    def to_credit(bank):
        return dequeue_to_credit(bank) - credit_shorter[bank]

    # ahead: None for the sequencer without probes sent ahead, else a dict with
    # "limit" (probes past the lowest undecided candidate that may be out) and
    # "gate" ("all", ("near", K) for the K oldest slots, ("count", X) once the
    # serial count reaches X, or ("age", T) clocks after allocation).
    ahead_limit = ahead["limit"] if ahead else 0
    gate = ahead["gate"] if ahead else None
    retire_waits = ahead.get("retire_waits", False) if ahead else False
    ahead_last = ahead.get("last", False) if ahead else False
    group_ahead = ahead.get("groups", False) if ahead else False
    ahead_room = ahead.get("room") if ahead else None
    burst = ahead.get("burst", False) if ahead else False

    # Slots that have sent late_probes probes or more go ahead of younger and older
    # slots alike; oldest first within each class.
    def entry(lookup, kind, index=0):
        late = late_probes is not None and lookup.next_probe >= late_probes
        priority = 0 if late else 1
        if ahead_last and index >= 0 and lookup.source_phase and index != lookup.lowest:
            priority = 2
        return (priority, lookup.sequence, index, kind, lookup)

    def gate_open(lookup, clock):
        if gate == "all":
            return True
        if gate[0] == "near":
            return lookup.near
        if gate[0] == "count":
            return len(lookup.groups) + lookup.lowest >= gate[1] if lookup.source_phase else False
        if gate[0] == "age":
            return clock - lookup.allocate >= gate[1]
        if gate[0] == "slack":
            # sends ahead once its remaining candidates, one round trip each, would
            # outlast the retires ahead of it
            position = lookup.sequence - in_order[0].sequence
            remaining = sum(1 for answer in lookup.answer[lookup.lowest:] if answer != "miss")
            return position < gate[1] + gate[2] * remaining
        raise ValueError(gate)

    def pending(lookup, index):
        return not lookup.sent[index] and lookup.answer[index] is None

    def may_send(lookup, index, clock):
        if lookup.resolve is not None or not pending(lookup, index):
            return False
        if index == lookup.lowest:
            return True
        ahead_out = lookup.out - (1 if lookup.sent[lookup.lowest] else 0)
        return ahead_out < ahead_limit and gate_open(lookup, clock)

    def may_send_group(lookup, number, clock):
        if lookup.resolve is not None or lookup.source_phase or lookup.group_sent[number]:
            return False
        return number == lookup.group_lowest or (group_ahead and gate_open(lookup, clock))

    def offer_groups(lookup, clock):
        for number in range(lookup.group_lowest, len(lookup.groups)):
            if may_send_group(lookup, number, clock):
                heapq.heappush(ready[lookup.groups[number][0]], entry(lookup, PROBE, GROUP_INDEX + number))

    def offer_sources(lookup, clock):
        if not lookup.source_phase or lookup.resolve is not None:
            return
        for index in range(lookup.lowest, len(lookup.sources)):
            if may_send(lookup, index, clock):
                heapq.heappush(ready[lookup.sources[index][0]], entry(lookup, PROBE, index))

    def resolve(lookup, clock):
        lookup.resolve = clock
        if lookup.out == 0 or not retire_waits:
            lookup.retire_ready = clock + 1
        if lookup.aging_bank is not None and aging == "slot":
            heapq.heappush(ready[lookup.aging_bank], entry(lookup, AGING))

    def decide(lookup, index, clock):
        # a response in its decision clock
        if index < 0:
            number = index - GROUP_INDEX
            lookup.out -= 1
            if lookup.resolve is not None or lookup.source_phase:
                return
            lookup.group_answer[number] = lookup.groups[number][1]
            while lookup.group_answer[lookup.group_lowest] is False:
                lookup.group_lowest += 1
                if lookup.group_lowest == len(lookup.groups):
                    resolve(lookup, clock)
                    return
            if lookup.group_answer[lookup.group_lowest] is None:
                offer_groups(lookup, clock)
                return
            if not lookup.sources:
                resolve(lookup, clock)
                return
            lookup.source_phase = True
            lookup.sent = [False] * len(lookup.sources)
            lookup.answer = [None] * len(lookup.sources)
            lookup.kinds = [None] * len(lookup.sources)
            offer_sources(lookup, clock)
            return
        lookup.out -= 1
        if lookup.resolve is not None:
            if lookup.out == 0 and retire_waits:
                lookup.retire_ready = clock + 1
            return
        hit = lookup.sources[index][1]
        if not hit:
            lookup.answer[index] = "miss"
        elif lookup.kinds[index] == NORMAL:
            lookup.answer[index] = "hit"
        else:
            lookup.answer[index] = "held"
        if burst and lookup.out > 0 and any(kind == AHEAD for kind in lookup.kinds):
            # once probes are sent ahead, the lookup decides when all of them are back
            return
        while lookup.lowest < len(lookup.sources) and lookup.answer[lookup.lowest] == "miss":
            lookup.lowest += 1
        if lookup.lowest == len(lookup.sources) or lookup.answer[lookup.lowest] == "hit":
            resolve(lookup, clock)
            return
        if lookup.answer[lookup.lowest] == "held":
            # an early hit decides only through a probe of its own that sets the aging bits
            lookup.answer[lookup.lowest] = None
            lookup.sent[lookup.lowest] = False
        offer_sources(lookup, clock)

    probe_table = cumulative(MIXES[mix](mean_probes))
    command_interval = command_pclk * PCLK_NS / CLOCK_NS
    release_to_credit = release_to_accept
    retire_to_release = 1 if aging == "slot" else 0

    # STATE
    credits = [depth] * BANKS
    last_launch = [-1] * BANKS
    ready = [[] for _ in range(BANKS)]
    queues = [deque() for _ in range(BANKS)]
    aging_queues = [deque() for _ in range(BANKS)]
    aging_head_since = [0] * BANKS
    commands_pending = [0] * BANKS
    port_busy = [set() for _ in range(BANKS)]
    update_arrivals = [deque() for _ in range(BANKS)]
    update_queues = [deque() for _ in range(BANKS)]
    update_credits = [update_depth] * BANKS
    update_credit_returns = defaultdict(list)
    update_peak = 0
    update_head_since = [0] * BANKS
    update_bubbled = [False] * BANKS
    update_bubbles = 0
    update_wait_peak = 0
    stall_heads = defaultdict(int)
    credit_returns = defaultdict(list)
    decisions = defaultdict(list)
    arrivals = defaultdict(list)
    late_requests = defaultdict(list)
    slot_credit_returns = defaultdict(int)
    result_credit_returns = defaultdict(int)
    result_credits = RESULT_BUFFERS
    in_order = deque()
    retired = deque()
    waiting_allocation = deque()
    ingress_credits = slots + allocation_depth
    in_use = 0
    sequence = 0
    next_command = command_interval

    # MEASURES
    accepted = 0
    stalls = 0
    window_stalls = []
    latencies = []
    own_latencies = []
    queue_peak = [0] * BANKS
    aging_peak = 0
    aging_full_clocks = 0
    aging_grants = 0
    aging_wait_grants = 0
    aging_wait_peak = 0
    waiting_peak = 0
    credit_stalls = [0] * BANKS
    credits_peak = 0
    bank_grants = [0] * BANKS
    aged = defaultdict(list)
    skipped = []
    added_probes = 0
    measured_lookups = 0
    end = warmup + clocks

    for clock in range(end):
        measuring = clock >= warmup

        # credit and decision returns
        for bank in credit_returns.pop(clock, ()):
            credits[bank] += 1
        for bank in update_credit_returns.pop(clock, ()):
            update_credits[bank] += 1
        result_credits += result_credit_returns.pop(clock, 0)
        ingress_credits += slot_credit_returns.pop(clock, 0)
        for bank, request in late_requests.pop(clock, ()):
            heapq.heappush(ready[bank], request)

        for lookup, index in decisions.pop(clock, ()):
            if ahead is not None:
                decide(lookup, index, clock)
                continue
            if lookup.next_probe < len(lookup.banks):
                bank = lookup.banks[lookup.next_probe]
                heapq.heappush(ready[bank], entry(lookup, PROBE))
                continue
            lookup.resolve = clock
            lookup.retire_ready = clock + 1
            if lookup.aging_bank is not None and aging == "slot":
                heapq.heappush(ready[lookup.aging_bank], entry(lookup, AGING))

        # ingress
        offer = True
        if script is not None:
            offer = script[0] if script else None
            if offer is None and script:
                script.popleft() if isinstance(script, deque) else script.pop(0)
        ingress_blocked = ingress_credits == 0
        if offer and not ingress_blocked:
            if script is not None:
                banks, aging_bank = offer
                script.popleft() if isinstance(script, deque) else script.pop(0)
            else:
                count = bisect.bisect_left(probe_table, generator.random()) + 1
                banks = [generator.randrange(BANKS) for _ in range(count)]
                aging_bank = None
                if generator.random() < star_fraction:
                    aging_bank = generator.randrange(BANKS)
            if ahead is not None and script is None:
                groups, sources = structured_lookup(generator, count, aging_bank is not None)
                if aging_bank is not None:
                    aging_bank = groups[-1][0]
                banks = [groups[0][0]]
            lookup = Lookup(sequence, clock, banks, aging_bank)
            if ahead is not None and script is None:
                lookup.groups = groups
                lookup.sources = sources
                lookup.serial_probes = count
            sequence += 1
            ingress_credits -= 1
            arrivals[clock + ACCEPT_TO_ALLOCATE].append(lookup)
            if measuring:
                accepted += 1
        elif offer and measuring:
            stalls += 1
            # what the oldest lookup in flight waits for
            if in_order:
                head = in_order[0]
                state = "unresolved" if head.resolve is None else "resolved"
                stall_heads[f"{state} {len(head.banks)}-probe"] += 1
            else:
                stall_heads["retired, slot not yet released"] += 1
        if measuring and offer:
            window = (clock - warmup) // BENCH_WINDOW
            if window == len(window_stalls):
                window_stalls.append(0)
            window_stalls[window] += ingress_blocked

        # allocation, one a clock, in order
        waiting_allocation.extend(arrivals.pop(clock, ()))
        waiting_peak = max(waiting_peak, len(waiting_allocation))
        if waiting_allocation and in_use < slots:
            lookup = waiting_allocation.popleft()
            in_use += 1
            in_order.append(lookup)
            lookup.allocate = clock
            if ahead is not None and gate != "all" and gate[0] == "age":
                aged[clock + gate[1]].append(lookup)
            bank = lookup.banks[0]
            # The first probe leaves from the lookup fields when the launch register is
            # free in this clock and two credits are left; otherwise its slot asks the
            # issue port from the next clock and takes the key read.
            if last_launch[bank] < clock and credits[bank] >= 2:
                credits[bank] -= 1
                credits_peak = max(credits_peak, depth - credits[bank])
                last_launch[bank] = clock
                queues[bank].append((clock + launch_to_bank(bank), PROBE, lookup, GROUP_INDEX))
                lookup.next_probe += 1
                lookup.out += 1
                lookup.probes_sent += 1
                lookup.group_sent[0] = True
                bank_grants[bank] += measuring
            else:
                late_requests[clock + 1].append((bank, entry(lookup, PROBE, GROUP_INDEX)))
        elif allocation_depth == 0 and waiting_allocation:
            raise RuntimeError(f"lookup without a slot at clock {clock}")

        # the oldest slots and old lookups may send ahead
        if ahead is not None and gate != "all" and gate[0] == "near":
            for position, lookup in enumerate(in_order):
                if position >= gate[1]:
                    break
                if not lookup.near:
                    lookup.near = True
                    offer_groups(lookup, clock)
                    offer_sources(lookup, clock)
        if ahead is not None and gate != "all" and gate[0] == "slack":
            for position, lookup in enumerate(in_order):
                if position >= gate[1] + gate[2] * MAX_PROBES:
                    break
                if lookup.source_phase and lookup.resolve is None:
                    offer_sources(lookup, clock)
        if ahead is not None and gate != "all" and gate[0] == "age":
            for lookup in aged.pop(clock, ()):
                offer_groups(lookup, clock)
                offer_sources(lookup, clock)

        # bank issue ports
        for bank in range(BANKS):
            granted = False
            credits_before = credits[bank]
            # A full aging queue, or a head that has waited aging_wait clocks, takes the
            # grant ahead of the probes and launches in the next clock.
            queue = aging_queues[bank]
            head_wait = clock - max(aging_head_since[bank], queue[0]) if queue and queue[0] <= clock else -1
            if head_wait > aging_wait_peak and measuring:
                aging_wait_peak = head_wait
            full = aging_priority and len(queue) >= aging_depth
            waited = aging_priority and aging_wait is not None and head_wait >= aging_wait
            if (full or waited) and head_wait >= 0 and credits[bank] >= 1:
                queue.popleft()
                aging_head_since[bank] = clock + 2
                credits[bank] -= 1
                credits_peak = max(credits_peak, depth - credits[bank])
                queues[bank].append((clock + 1 + launch_to_bank(bank), AGING, None, 0))
                last_launch[bank] = clock + 1
                bank_grants[bank] += measuring
                aging_grants += measuring and full
                aging_wait_grants += measuring and not full
                continue
            # entries of probes that may no longer be sent are dropped here, and offered
            # again when they may
            while ahead is not None and ready[bank]:
                _, _, index, kind, lookup = ready[bank][0]
                if kind == PROBE and index >= 0 and not may_send(lookup, index, clock):
                    heapq.heappop(ready[bank])
                    continue
                if (kind == PROBE and index >= 0 and ahead_room is not None and index != lookup.lowest
                        and credits[bank] < depth - ahead_room):
                    # an ahead probe waits for a nearly empty bank; look past it
                    skipped.append(heapq.heappop(ready[bank]))
                    continue
                if kind == PROBE and index < 0 and not may_send_group(lookup, index - GROUP_INDEX, clock):
                    heapq.heappop(ready[bank])
                    continue
                break
            if ready[bank]:
                if credits[bank] == 0:
                    credit_stalls[bank] += measuring
                else:
                    _, _, index, kind, lookup = heapq.heappop(ready[bank])
                    credits[bank] -= 1
                    credits_peak = max(credits_peak, depth - credits[bank])
                    launch = clock + 1
                    queues[bank].append((launch + launch_to_bank(bank), kind, lookup, index))
                    bank_grants[bank] += measuring
                    if kind == AGING:
                        lookup.aging_launch = launch
                    else:
                        lookup.next_probe += 1
                        lookup.out += 1
                        lookup.probes_sent += 1
                        if ahead is not None and index < 0:
                            lookup.group_sent[index - GROUP_INDEX] = True
                            offer_groups(lookup, clock)
                        if ahead is not None and index >= 0:
                            lookup.sent[index] = True
                            lookup.kinds[index] = NORMAL if index == lookup.lowest else AHEAD
                            offer_sources(lookup, clock)
                    granted = True

            for item in skipped:
                heapq.heappush(ready[bank], item)
            skipped.clear()

            # An aging update from the queue takes the launch register only in a clock
            # that carries no probe. It needs two credits, because the grant of the same
            # clock is not known when it is sent.
            if (queue and queue[0] <= clock and last_launch[bank] < clock
                    and credits_before >= 2 and credits[bank] >= 1):
                queue.popleft()
                aging_head_since[bank] = clock + 1
                credits[bank] -= 1
                credits_peak = max(credits_peak, depth - credits[bank])
                last_launch[bank] = clock
                queues[bank].append((clock + launch_to_bank(bank), AGING, None, 0))
                bank_grants[bank] += measuring
            # A grant of this clock launches after the key read, in the next one.
            if granted:
                last_launch[bank] = clock + 1

        # banks
        for bank in range(BANKS):
            queue = queues[bank]
            waiting = 0
            for arrival, _, _, _ in queue:
                if arrival > clock:
                    break
                waiting += 1
            if waiting > queue_peak[bank]:
                queue_peak[bank] = waiting
            if waiting > depth:
                raise RuntimeError(f"bank {bank} queue overflow at clock {clock}")
            if aging == "side" and update_wait is not None and update_queues[bank] and not update_bubbled[bank]:
                since = max(update_head_since[bank], update_queues[bank][0])
                if clock - since >= update_wait:
                    # the update head's bubble: no probe or command leaves the queue
                    update_bubbled[bank] = True
                    update_bubbles += measuring
                    continue
            if commands_pending[bank]:
                commands_pending[bank] -= 1
                port_busy[bank].add(clock + 1)
                continue
            if waiting:
                _, kind, lookup, index = queue.popleft()
                credit_returns[clock + to_credit(bank)].append(bank)
                if kind != AGING:
                    decisions[clock + to_decision(bank)].append((lookup, index))
                    # the deciding probe of an (S,G) lookup may set aging bits in the
                    # compare stage; counted for every last probe of a lookup without
                    # a (*,G) update
                    if update_port == "kind":
                        # the port is taken by every probe that may be an (S,G) probe:
                        # all but the first of a lookup
                        if lookup.next_probe >= 2:
                            port_busy[bank].add(clock + 1)
                    elif lookup.aging_bank is None and lookup.next_probe >= len(lookup.banks):
                        port_busy[bank].add(clock + 1)

        # update queues at the aging write ports
        if aging == "side":
            for bank in range(BANKS):
                busy = clock in port_busy[bank]
                port_busy[bank].discard(clock)
                while update_arrivals[bank] and update_arrivals[bank][0] <= clock:
                    update_queues[bank].append(update_arrivals[bank].popleft())
                update_peak = max(update_peak, len(update_queues[bank]))
                if update_queues[bank] and not busy:
                    written = update_queues[bank].popleft()
                    if measuring:
                        update_wait_peak = max(update_wait_peak,
                                               clock - max(update_head_since[bank], written))
                    update_head_since[bank] = clock + 1
                    update_bubbled[bank] = False
                    loop = (1 + RETURN[bank] + RELAY[bank] if update_credit_loop is None
                            else update_credit_loop)
                    update_credit_returns[clock + loop].append(bank)
        else:
            for bank in range(BANKS):
                port_busy[bank].discard(clock)

        # in-order retire
        if in_order and result_credits:
            head = in_order[0]
            room = True
            if aging == "queue" and head.aging_bank is not None:
                room = len(aging_queues[head.aging_bank]) < aging_depth
                if head.retire_ready is not None and head.retire_ready <= clock and not room:
                    aging_full_clocks += measuring
            if aging == "side" and head.aging_bank is not None:
                room = update_credits[head.aging_bank] > 0
                if head.retire_ready is not None and head.retire_ready <= clock and not room:
                    aging_full_clocks += measuring
            if head.retire_ready is not None and head.retire_ready <= clock and room:
                in_order.popleft()
                result_credits -= 1
                result_credit_returns[clock + RESULT_CREDIT_LOOP] += 1
                if aging == "queue" and head.aging_bank is not None:
                    aging_queues[head.aging_bank].append(clock + RETIRE_TO_AGING)
                    aging_peak = max(aging_peak, len(aging_queues[head.aging_bank]))
                if aging == "side" and head.aging_bank is not None:
                    # retire register, then the update wires with the bank's relay
                    update_credits[head.aging_bank] -= 1
                    update_arrivals[head.aging_bank].append(
                        clock + (RETIRE_TO_AGING if update_arrive is None else update_arrive)
                        + RELAY[head.aging_bank])
                head.retire = clock
                retired.append(head)
                if head.accept >= warmup:
                    added_probes += head.probes_sent - head.serial_probes
                    measured_lookups += 1
                if head.accept >= warmup:
                    latencies.append(clock + RETIRE_TO_PORT - head.accept)
                    own_latencies.append(head.resolve + 1 + RETIRE_TO_PORT - head.accept)

        # in-order release of retired slots
        if retired:
            oldest = retired[0]
            released = oldest.retire + retire_to_release <= clock
            if aging == "slot" and oldest.aging_bank is not None:
                released = released and oldest.aging_launch is not None and oldest.aging_launch < clock
            if released:
                retired.popleft()
                in_use -= 1
                slot_credit_returns[clock + release_to_credit] += 1

        # table writes and aging clears
        if commands is not None:
            for bank in commands.get(clock, ()):
                commands_pending[bank] += 1
        elif script is None and clock >= next_command:
            commands_pending[command_bank] += 1
            next_command += command_interval

    latencies.sort()
    return {
        "rate": accepted / clocks,
        "stalls": stalls,
        "bench_worst": min((BENCH_WINDOW - stalled) * 1000 // BENCH_WINDOW
                           for stalled in window_stalls[:clocks // BENCH_WINDOW]) if clocks >= BENCH_WINDOW else None,
        "latency_mean": sum(latencies) / len(latencies) if latencies else float("nan"),
        "latency_p99": latencies[int(0.99 * (len(latencies) - 1))] if latencies else 0,
        "latency_max": latencies[-1] if latencies else 0,
        "own_latency_mean": sum(own_latencies) / len(own_latencies) if own_latencies else float("nan"),
        "queue_peak": max(queue_peak),
        "aging_peak": aging_peak,
        "aging_full_clocks": aging_full_clocks,
        "aging_grants": aging_grants,
        "aging_wait_grants": aging_wait_grants,
        "aging_wait_peak": aging_wait_peak,
        "waiting_peak": waiting_peak,
        "update_peak": update_peak,
        "update_bubbles": update_bubbles,
        "stall_heads": dict(stall_heads),
        "update_wait_peak": update_wait_peak,
        "window_stalls": window_stalls,
        "credit_stalls": sum(credit_stalls),
        "credits_peak": credits_peak,
        "added_probes": added_probes / measured_lookups if measured_lookups else 0.0,
        "port_load": [grants / clocks for grants in bank_grants],
    }


def unloaded_latency(banks, **settings):
    script = [(list(banks), None)]
    settings = {key: value for key, value in settings.items() if key not in ("depth", "seed")}
    result = simulate(16, 2.0, 200, warmup=0, script=script, **settings)
    return result["latency_max"]


def highest_full_rate(clocks, resolution, **settings):
    # Bisect on the mean with one seed, so every point sees the same draws. Full rate
    # means no clock in which ingress refuses the offered request.
    low, high = 1.0, 4.0
    if simulate(mean_probes=high, clocks=clocks, **settings)["stalls"] == 0:
        return high
    while high - low > resolution:
        middle = (low + high) / 2
        if simulate(mean_probes=middle, clocks=clocks, **settings)["stalls"] == 0:
            low = middle
        else:
            high = middle
    return low


def measure(case):
    label, clocks, resolution, settings = case
    limit = highest_full_rate(clocks, resolution, **settings)
    nominal = simulate(mean_probes=2.5, clocks=clocks, **settings)
    above = simulate(mean_probes=2.6, clocks=clocks, **settings)
    return label, limit, nominal, above


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--clocks", type=int)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--ahead-only", action="store_true")
    parser.add_argument("--plans", action="store_true", help="only the shorter loop and update path plans")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--traces", nargs="*", help="bench traces to replay, as PREFIX of PREFIX.lookups.csv")
    options = parser.parse_args()

    clocks, resolution = (20000, 0.08) if options.quick else (400000, 0.02)
    if options.clocks:
        clocks = options.clocks
    if options.plans or options.traces:
        return plan_tables(clocks, resolution, options)

    # APB command rate
    for name, pclk in (("TABLE_WRITE", TABLE_WRITE_PCLK), ("AGING_CLEAR", AGING_CLEAR_PCLK),
                       ("COMMAND alone", PEAK_COMMAND_PCLK)):
        print(f"{name:14s} {pclk:3d} pclk  {pclk * PCLK_NS:5.0f} ns  {pclk * PCLK_NS / CLOCK_NS:6.1f} clk")

    # unloaded latency
    two_far = unloaded_latency((3, 3))
    added = unloaded_latency((3, 3, 3)) - two_far
    two_near = unloaded_latency((0, 0))
    print(f"unloaded, two probes: bank 3 {two_far} clk, bank 0 {two_near} clk, added probe at bank 3 {added} clk")
    print(f"{clocks} clocks a point, full rate is no stall clock")
    print()

    queue = {"depth": 24, "aging": "queue", "aging_priority": True}
    allocation = dict(queue, allocation_depth=ALLOCATION_DEPTH)
    cases = [(f"depth {depth}", clocks, resolution, {"depth": depth}) for depth in DEPTHS]
    cases += [
        ("16, no (*,G) update", clocks, resolution, {"depth": 16, "star_fraction": 0.0}),
        ("16, 80 slots", clocks, resolution, {"depth": 16, "slots": 80}),
        ("aging queue 4", clocks, resolution, dict(queue, aging_depth=4)),
        ("aging queue 8", clocks, resolution, dict(queue, aging_depth=8)),
        ("aging queue 8, allocation queue", clocks, resolution, allocation),
        ("aging queue 8, allocation queue, late class", clocks, resolution,
         dict(allocation, late_probes=LATE_PROBES)),
        ("aging queue 8, allocation queue, no (*,G)", clocks, resolution,
         dict(allocation, star_fraction=0.0)),
        ("aging queue 8, allocation queue, all (*,G)", clocks, resolution,
         dict(allocation, star_fraction=1.0)),
        ("aging queue 8, allocation queue, depth 8", clocks, resolution, dict(allocation, depth=8)),
        ("aging queue 8, allocation queue, depth 16", clocks, resolution, dict(allocation, depth=16)),
        ("aging queue 8, allocation queue, no wait bound", clocks, resolution,
         dict(allocation, aging_wait=None)),
    ]
    # probes sent ahead, on the bench's flows: every case has the queues of attempts 1 and 2
    near = {"limit": MAX_PROBES - 1, "gate": ("near", NEAR_SLOTS), "burst": True}
    ahead_cases = [
        ("serial", clocks, resolution, dict(allocation, ahead={"limit": 0, "gate": "all"})),
        ("every lookup", clocks, resolution, dict(allocation, ahead={"limit": MAX_PROBES - 1, "gate": "all"})),
        ("every lookup, one ahead", clocks, resolution, dict(allocation, ahead={"limit": 1, "gate": "all"})),
        ("after a source miss", clocks, resolution,
         dict(allocation, ahead={"limit": MAX_PROBES - 1, "gate": ("count", 3)})),
        ("30 clocks after allocation, ahead last", clocks, resolution,
         dict(allocation, ahead={"limit": MAX_PROBES - 1, "gate": ("age", 30), "last": True})),
        ("oldest 16 slots", clocks, resolution, dict(allocation, ahead=dict(near, gate=("near", 16)))),
        (f"oldest {NEAR_SLOTS} slots", clocks, resolution, dict(allocation, ahead=near)),
        ("oldest 32 slots", clocks, resolution, dict(allocation, ahead=dict(near, gate=("near", 32)))),
        (f"oldest {NEAR_SLOTS}, one ahead", clocks, resolution, dict(allocation, ahead=dict(near, limit=1))),
        (f"oldest {NEAR_SLOTS}, decided at the lowest candidate", clocks, resolution,
         dict(allocation, ahead=dict(near, burst=False))),
        (f"oldest {NEAR_SLOTS}, group candidates too", clocks, resolution,
         dict(allocation, ahead=dict(near, groups=True))),
        (f"oldest {NEAR_SLOTS}, queue depth 8", clocks, resolution, dict(allocation, depth=8, ahead=near)),
    ]
    if options.ahead_only:
        cases = []
    with Pool(max(options.jobs, 1)) as pool:
        results = pool.map(measure, cases + ahead_cases)
    ahead_results = results[len(cases):]
    results = results[:len(cases)]

    header = ("case", "max probes", "rate 2.5", "stalls 2.5", "bench 2.5", "bench 2.6",
              "latency 2.5", "p99 2.5", "own 2.5", "queue peak", "credits peak",
              "aging peak", "aging full", "full grants", "wait grants", "head wait", "waiting peak")
    rows = []
    for label, limit, nominal, above in results:
        rows.append((label, f"{limit:.2f}", f"{nominal['rate']:.4f}", nominal["stalls"],
                     nominal["bench_worst"], above["bench_worst"],
                     f"{nominal['latency_mean']:.1f}", nominal["latency_p99"],
                     f"{nominal['own_latency_mean']:.1f}", nominal["queue_peak"],
                     nominal["credits_peak"], nominal["aging_peak"],
                     nominal["aging_full_clocks"], nominal["aging_grants"],
                     nominal["aging_wait_grants"], nominal["aging_wait_peak"], nominal["waiting_peak"]))
    if rows:
        print_table(header, rows)
        print()

    header = ("sending ahead", "max probes", "rate 2.5", "stalls 2.5", "bench 2.5", "rate 2.6",
              "stalls 2.6", "bench 2.6", "added 2.5", "added 2.6", "port load 2.5", "port load 2.6",
              "latency 2.5", "own 2.5")
    rows = []
    for label, limit, nominal, above in ahead_results:
        rows.append((label, f"{limit:.2f}", f"{nominal['rate']:.4f}", nominal["stalls"],
                     nominal["bench_worst"], f"{above['rate']:.4f}", above["stalls"], above["bench_worst"],
                     f"{nominal['added_probes']:.3f}", f"{above['added_probes']:.3f}",
                     "/".join(f"{load:.3f}" for load in nominal["port_load"]),
                     "/".join(f"{load:.3f}" for load in above["port_load"]),
                     f"{nominal['latency_mean']:.1f}", f"{nominal['own_latency_mean']:.1f}"))
    print_table(header, rows)
    return 0


# BENCH TRACES
# A trace of the bench's workload test gives every accepted lookup in order with the banks
# of its probes and its (*,G) update's bank, and the configuration accesses that hold a
# bank. The bench offers a request in every clock from the start of its warm-up, and its
# window is the 8,192 clocks from bench clock 0.
def load_trace(prefix):
    import csv
    import os
    lookups = []
    with open(prefix + ".lookups.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            banks = [int(bank) for bank in row["banks"].split()]
            if not banks or len(banks) != int(row["probes"]):
                raise ValueError(f"{prefix}: lookup {row['seq']} has no probe list")
            update = int(row["update_bank"])
            lookups.append((int(row["accept"]), banks, None if update < 0 else update))
    if not lookups:
        raise ValueError(f"{prefix}: no lookups")
    start = lookups[0][0]
    commands = defaultdict(list)
    with open(prefix + ".events.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            if row["event"].startswith("cfg_"):
                commands[int(row["clock"]) - start].append(int(row["bank"]))
    return {"name": os.path.basename(prefix), "warmup": -start,
            "script": [(banks, update) for _, banks, update in lookups], "commands": dict(commands)}


def replay(case):
    label, settings, trace = case
    result = simulate(mean_probes=2.5, clocks=BENCH_WINDOW, warmup=trace["warmup"],
                      script=deque(trace["script"]), commands=trace["commands"], **settings)
    stalled = result["window_stalls"][0] if result["window_stalls"] else 0
    result["window_stalls"] = stalled
    result["window"] = (BENCH_WINDOW - stalled) * 1000 // BENCH_WINDOW
    return label, trace["name"], result


# PLANS OF THE FIFTH ATTEMPT
# Clocks out of the probe loop at every bank, and (*,G) updates on wires of their own.
BUILT = {"depth": 24, "aging": "queue", "aging_priority": True, "allocation_depth": ALLOCATION_DEPTH}
SIDE = dict(BUILT, aging="side")
# The update path of the sixth attempt, with the timing of its specification.
SPECIFIED = dict(SIDE, update_arrive=UPDATE_ARRIVE, update_credit_loop=UPDATE_CREDIT_LOOP, update_wait=UPDATE_WAIT,
                 update_port="kind")
PLANS = [
    ("as built", BUILT),
    ("loop 1 shorter", dict(BUILT, loop_shorter=(1,) * BANKS, credit_shorter=(1,) * BANKS)),
    ("loop 2 shorter", dict(BUILT, loop_shorter=(2,) * BANKS, credit_shorter=(1,) * BANKS)),
    ("updates aside", SIDE),
    ("updates aside, loop 1 shorter", dict(SIDE, loop_shorter=(1,) * BANKS, credit_shorter=(1,) * BANKS)),
    ("updates aside, loop 2 shorter", dict(SIDE, loop_shorter=(2,) * BANKS, credit_shorter=(1,) * BANKS)),
    ("updates aside, loop 1 shorter, late class", dict(SIDE, loop_shorter=(1,) * BANKS,
                                                       credit_shorter=(1,) * BANKS, late_probes=LATE_PROBES)),
    ("updates aside, loop 1 shorter at banks 2 and 3", dict(SIDE, loop_shorter=(0, 0, 1, 1),
                                                            credit_shorter=(0, 0, 1, 1))),
    ("updates aside, ingress credit a clock sooner", dict(SIDE, release_to_accept=RELEASE_TO_ACCEPT - 1)),
    ("update path as specified", SPECIFIED),
    ("update path as specified, queue 4", dict(SPECIFIED, update_depth=4)),
    ("update path as specified, port free without a set", dict(SPECIFIED, update_port="set")),
]


def plan_point(case):
    label, settings, mean, clocks, seed = case
    return label, mean, seed, simulate(mean_probes=mean, clocks=clocks, seed=seed, **settings)


def plan_limit(case):
    label, settings, clocks, resolution = case
    return label, highest_full_rate(clocks, resolution, **settings)


def plan_tables(clocks, resolution, options):
    seeds = range(1, options.seeds + 1)
    with Pool(max(options.jobs, 1)) as pool:
        if options.plans:
            points = pool.map(plan_point, [(label, settings, mean, clocks, seed) for label, settings in PLANS
                                           for mean in (2.5, 2.6) for seed in seeds])
            limits = dict(pool.map(plan_limit, [(label, settings, clocks, resolution) for label, settings in PLANS]))
            print(f"random draws, geometric mix, {clocks} clocks a point, seeds 1 to {options.seeds}")
            header = ("plan", "max probes", "rate 2.5", "stalls 2.5", "stalls 2.6", "bench 2.5", "bench 2.6",
                      "latency 2.5", "two probes", "round trip", "update peak", "retire waits", "bubbles",
                      "head wait")
            rows = []
            for label, settings in PLANS:
                mine = {(mean, seed): result for name, mean, seed, result in points if name == label}
                low = [mine[2.5, seed] for seed in seeds]
                high = [mine[2.6, seed] for seed in seeds]
                rows.append((label, f"{limits[label]:.2f}", f"{min(r['rate'] for r in low):.4f}",
                             ",".join(str(r["stalls"]) for r in low), ",".join(str(r["stalls"]) for r in high),
                             min(r["bench_worst"] for r in low), min(r["bench_worst"] for r in high),
                             f"{sum(r['latency_mean'] for r in low) / len(low):.1f}",
                             unloaded_latency((3, 3), **settings),
                             unloaded_latency((3, 3, 3), **settings) - unloaded_latency((3, 3), **settings),
                             max(r["update_peak"] for r in low) if settings.get("aging") == "side" else "-",
                             ",".join(str(r["aging_full_clocks"]) for r in low),
                             ",".join(str(r["update_bubbles"]) for r in low),
                             max(r["update_wait_peak"] for r in low)))
            print_table(header, rows)
            print()
        if options.traces:
            traces = [load_trace(prefix) for prefix in options.traces]
            runs = pool.map(replay, [(label, settings, trace) for label, settings in PLANS for trace in traces])
            print("bench traces replayed, window of the bench")
            header = ("plan",) + tuple(trace["name"] for trace in traces)
            rows = []
            for label, _ in PLANS:
                row = [label]
                for trace in traces:
                    result = next(r for name, t, r in runs if name == label and t == trace["name"])
                    row.append(f"{result['window']} ({result['window_stalls']})")
                rows.append(tuple(row))
            print_table(header, rows)
            print()
            print("oldest lookup at each stall clock of the window, update path as specified")
            for trace in traces:
                result = next(r for name, t, r in runs if name == "update path as specified" and t == trace["name"])
                heads = ", ".join(f"{key} {count}" for key, count in sorted(result["stall_heads"].items()))
                print(f"  {trace['name']}: {heads or 'no stall clock'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
