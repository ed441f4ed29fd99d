#!/usr/bin/env python3
"""Cycle model of the sort passes: read, offset table, queue store, allocator, crossbar, bank writes."""

import argparse
import os
import sys
from collections import defaultdict, deque
from dataclasses import dataclass

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "tests", "cases"))

import bvh_model as model  # noqa: E402
import gen_cases  # noqa: E402

SLICES = 4
BANKS = 8
LANES = 2
SLICE_ENTRIES = 1024


@dataclass(frozen=True)
class Config:
    queue_slots: int = 32
    queue_depth: int = 0          # nonzero: four separate queues of this depth instead of a shared store
    wq_depth: int = 8
    credits: int = 0              # zero: one credit per write-queue entry
    read_latency: int = 3         # read issue to the offset table input
    offset_latency: int = 1       # offset table to the queue store
    boundary: int = 1             # one crossing, slice to top or top to slice
    copy_latency: int = 1         # top boundary flop to the allocator's copy
    grant_latency: int = 1        # allocator decision to its grant flop
    crossbar_latency: int = 1
    write_queue_latency: int = 1  # slice input flop to the write queue
    credit_latency: int = 1       # credit flop in the top to the allocator's counter
    digit_bits: int = 6
    hist_per_cycle: int = 0       # zero: BINS / 8
    scan_latency: int = 3
    policy: str = "pairs"         # rr: plain round robin

    @property
    def bank_credits(self):
        return self.credits or self.wq_depth

    @property
    def bins(self):
        return 1 << self.digit_bits

    @property
    def hist_cycles(self):
        per_cycle = self.hist_per_cycle or self.bins // 8
        return -(-self.bins // per_cycle)

    def label(self):
        if self.queue_depth:
            store = f"4 queues of {self.queue_depth}"
        else:
            store = f"shared {self.queue_slots}"
        return f"{store:<14} {self.wq_depth:>5} {self.bank_credits:>7}  {self.policy:<6}"


# turnaround

def turnaround(config):
    """Cycles from the last bank write of a pass to the first read of the next pass.

    The pass ends when the allocator has granted every entry and holds every credit again, so the
    last write is seen through the credit flops.
    """
    pass_end = 1 + config.boundary + config.credit_latency   # credit flop, top flop, counter
    hist_read = pass_end + 1 + config.boundary               # control flop, slice flop
    first_group = hist_read + 1 + config.boundary            # hist_data flop, top flop
    last_offset = first_group + config.hist_cycles - 1 + config.scan_latency
    pass_start = last_offset + config.boundary               # sent with the last offset group
    return pass_start + 1                                    # read issue flop


def drain_turnaround(config):
    return 1 + config.boundary + config.credit_latency + 1 + config.boundary + 1


# offset table

def scatter_positions(order, pass_index, digit_bits):
    """Destination of each global position, computed as the slices' offset tables do."""
    count = len(order)
    bins = 1 << digit_bits
    digits = [model.digit(key, pass_index, digit_bits) for key, _ in order]
    counts = [[0] * bins for _ in range(SLICES)]
    for position, d in enumerate(digits):
        counts[position // SLICE_ENTRIES][d] += 1

    destination = [0] * count
    base = 0
    bases = []
    for d in range(bins):
        bases.append(base)
        base += sum(counts[s][d] for s in range(SLICES))
    for s in range(SLICES):
        table = [bases[d] + sum(counts[lower][d] for lower in range(s)) for d in range(bins)]
        start = s * SLICE_ENTRIES
        for position in range(start, min(count, start + SLICE_ENTRIES), 2):
            d_a = digits[position]
            destination[position] = table[d_a]
            if position + 1 < count:
                d_b = digits[position + 1]
                destination[position + 1] = table[d_b] + (d_a == d_b)
                table[d_b] += 1
            table[d_a] += 1
    return destination


# allocator

def grantable(queue, credits, destination):
    """Entries at the head of one queue that have bank credit, at most two."""
    if not queue or credits[destination[queue[0]] % BANKS] == 0:
        return 0
    if len(queue) < 2:
        return 1
    first, second = destination[queue[0]] % BANKS, destination[queue[1]] % BANKS
    return 2 if credits[second] > (first == second) else 1


def allocate(config, copies, credits, destination, source_pointer, first_destination):
    """One cycle's grants as (source, destination, entries).

    Destinations take turns in a rotating order, and each takes the first free source after its
    own pointer. With the pairs policy a queue that can give two entries goes before one that can
    give only one.
    """
    candidates = {}
    for source in range(SLICES):
        for target in range(SLICES):
            number = grantable(copies[source][target], credits[target], destination)
            if number:
                candidates[source, target] = number

    def priority(pair):
        source, target = pair
        pairs_first = -candidates[pair] if config.policy == "pairs" else 0
        return ((target - first_destination) % SLICES, pairs_first, (source - source_pointer[target]) % SLICES)

    grants = []
    used_source = [False] * SLICES
    used_target = [False] * SLICES
    for source, target in sorted(candidates, key=priority):
        if used_source[source] or used_target[target]:
            continue
        used_source[source] = used_target[target] = True
        source_pointer[target] = (source + 1) % SLICES
        grants.append((source, target, candidates[source, target]))
    return grants


# one pass

@dataclass
class PassResult:
    last_write: int
    conflicts: int
    stall_cycles: int


def run_pass(config, destination):
    count = len(destination)
    slice_count = [max(0, min(SLICE_ENTRIES, count - s * SLICE_ENTRIES)) for s in range(SLICES)]
    credits = [[config.bank_credits] * BANKS for _ in range(SLICES)]
    copies = [[deque() for _ in range(SLICES)] for _ in range(SLICES)]
    write_queues = [[deque() for _ in range(BANKS)] for _ in range(SLICES)]
    next_pair = [0] * SLICES
    reserved = [0] * SLICES
    queued = [[0] * SLICES for _ in range(SLICES)]
    in_flight_reads = [0] * SLICES
    events = defaultdict(list)
    written = [False] * count

    source_pointer = [0] * SLICES
    first_destination = 0
    remaining = count
    cycle = 0
    last_write = 0
    conflicts = 0
    stall_cycles = 0

    enqueue_delay = config.read_latency + config.offset_latency
    copy_delay = config.boundary + config.copy_latency
    free_delay = config.grant_latency + config.boundary + 1
    arrive_delay = (config.grant_latency + config.boundary + 1 + config.boundary + config.crossbar_latency
                    + config.boundary + config.write_queue_latency)
    credit_delay = 1 + config.boundary + config.credit_latency

    while remaining:
        # scheduled arrivals
        for kind, *data in events.pop(cycle, ()):
            if kind == "credit":
                slice_index, bank = data
                credits[slice_index][bank] += 1
            elif kind == "enqueue":
                slice_index, entries = data
                in_flight_reads[slice_index] -= len(entries)
                for position in entries:
                    target = destination[position] // SLICE_ENTRIES
                    queued[slice_index][target] += 1
                events[cycle + copy_delay].append(("copy", slice_index, entries))
            elif kind == "copy":
                slice_index, entries = data
                for position in entries:
                    target = destination[position] // SLICE_ENTRIES
                    copies[slice_index][target].append(position)
            elif kind == "free":
                slice_index, target, number = data
                reserved[slice_index] -= number
                queued[slice_index][target] -= number
            elif kind == "arrive":
                for position in data[0]:
                    target = destination[position]
                    queue = write_queues[target // SLICE_ENTRIES][target % BANKS]
                    queue.append(position)
                    assert len(queue) <= config.wq_depth, "write queue overflow"

        # read sequencers
        reading = [set() for _ in range(SLICES)]
        for s in range(SLICES):
            first = 2 * next_pair[s]
            if first >= slice_count[s]:
                continue
            number = min(LANES, slice_count[s] - first)
            if config.queue_depth:
                room = config.queue_depth - max(queued[s]) - in_flight_reads[s]
            else:
                room = config.queue_slots - reserved[s]
            if room < number:
                stall_cycles += 1
                continue
            reserved[s] += number
            in_flight_reads[s] += number
            positions = [s * SLICE_ENTRIES + first + lane for lane in range(number)]
            for lane in range(number):
                reading[s].add((first + lane) % BANKS)
            events[cycle + enqueue_delay].append(("enqueue", s, positions))
            next_pair[s] += 1

        # allocator
        conflicts += sum(1 for source in range(SLICES) for target in range(SLICES)
                         if copies[source][target]
                         and credits[target][destination[copies[source][target][0]] % BANKS] == 0)
        for source, target, number in allocate(config, copies, credits, destination, source_pointer,
                                               first_destination):
            queue = copies[source][target]
            granted = [queue.popleft() for _ in range(number)]
            for position in granted:
                credits[target][destination[position] % BANKS] -= 1
            events[cycle + free_delay].append(("free", source, target, number))
            events[cycle + arrive_delay].append(("arrive", granted))
        first_destination = (first_destination + 1) % SLICES

        # bank writes, reads win
        for s in range(SLICES):
            for bank in range(BANKS):
                queue = write_queues[s][bank]
                if queue and bank not in reading[s]:
                    position = queue.popleft()
                    assert not written[destination[position]], "entry written twice"
                    written[destination[position]] = True
                    remaining -= 1
                    last_write = cycle
                    events[cycle + credit_delay].append(("credit", s, bank))
        cycle += 1

    assert all(written)
    return PassResult(last_write, conflicts, stall_cycles)


# whole build

def run_build(config, centroids, key63=False):
    entries = list(zip(model.make_keys(centroids, key63), range(len(centroids))))
    passes = model.pass_count(key63, config.digit_bits)
    orders = model.radix_passes(entries, passes, config.digit_bits)
    results = []
    for k in range(passes):
        destination = scatter_positions(orders[k], k, config.digit_bits)
        moved = [None] * len(destination)
        for position, target in enumerate(destination):
            moved[target] = orders[k][position]
        assert moved == orders[k + 1], "offset table disagrees with the stable sort"
        result = run_pass(config, destination)
        tail = drain_turnaround(config) if k == passes - 1 else turnaround(config)
        results.append((result, result.last_write + tail))
    return results


MESHES = {
    "sphere": gen_cases.uv_sphere,
    "torus": gen_cases.torus,
    "sphere shuffled": gen_cases.sphere_shuffled,
}

SIZES = [
    Config(queue_depth=4, wq_depth=4, policy="rr"),
    Config(queue_depth=4, wq_depth=4),
    Config(queue_slots=32, wq_depth=8, policy="rr"),
    Config(queue_slots=24, wq_depth=8),
    Config(queue_slots=32, wq_depth=4),
    Config(queue_slots=32, wq_depth=6),
    Config(queue_slots=32, wq_depth=8),
    Config(queue_slots=48, wq_depth=8),
]


def table_sizes(lines):
    meshes = {name: make() for name, make in MESHES.items()}
    lines.append("Pass cycles, first read to the next pass's first read (the last pass to the drain's first read),")
    lines.append("30-bit keys, DIGIT_BITS 6")
    lines.append("")
    lines.append(f"{'queue storage':<14} {'wq':>5} {'credits':>7}  {'policy':<6} {'mesh':<16} "
                 + " ".join(f"{'pass ' + str(k):>6}" for k in range(5))
                 + f" {'worst':>6} {'fill':>5} {'stalls':>6} {'waits':>6}")
    for config in SIZES:
        for name, centroids in meshes.items():
            results = run_build(config, centroids)
            cycles = [total for _, total in results]
            fill = max(result.last_write + 1 for result, _ in results)
            stalls = sum(result.stall_cycles for result, _ in results)
            conflicts = sum(result.conflicts for result, _ in results)
            lines.append(f"{config.label()} {name:<16} " + " ".join(f"{c:>6}" for c in cycles)
                         + f" {max(cycles):>6} {fill:>5} {stalls:>6} {conflicts:>6}")
    lines.append("")
    lines.append("fill: worst pass from first read to last bank write. stalls: read cycles lost to a full store,")
    lines.append("summed over slices and passes. waits: queue heads held only for a bank credit, summed over cycles.")
    lines.append("rr: plain round robin. pairs: round robin in which a queue that can give two entries goes first.")


def table_small(lines):
    build, _ = model.load_case(os.path.join(HERE, "..", "tests", "cases", "n1000"))
    lines.append("")
    lines.append("1,000 primitives, all in slice 0 (case n1000), shared 32, write queue 8")
    lines.append("")
    lines.append(f"{'policy':<6} " + " ".join(f"{'pass ' + str(k):>6}" for k in range(5)))
    for policy in ("rr", "pairs"):
        cycles = [total for _, total in run_build(Config(policy=policy), build.centroids)]
        lines.append(f"{policy:<6} " + " ".join(f"{c:>6}" for c in cycles))


def table_latency(lines):
    centroids = gen_cases.uv_sphere()
    lines.append("")
    lines.append("Sphere worst pass against the read latency and the boundary crossing, shared 32, write queue 8, pairs")
    lines.append("")
    lines.append(f"{'read latency':>12} {'crossing':>8} {'worst':>6}")
    for read_latency in (2, 3, 4):
        for boundary in (1, 2):
            config = Config(read_latency=read_latency, boundary=boundary)
            worst = max(total for _, total in run_build(config, centroids))
            lines.append(f"{read_latency:>12} {boundary:>8} {worst:>6}")


def table_digits(lines):
    centroids = gen_cases.uv_sphere()
    lines.append("")
    lines.append("Turnaround, last write to first read, and the sphere's worst pass at each DIGIT_BITS, shared 32,")
    lines.append("write queue 8, pairs")
    lines.append("")
    lines.append(f"{'DIGIT_BITS':>10} {'bins':>5} {'per cycle':>9} {'turnaround':>10} {'passes':>6} {'worst pass':>10}")
    for digit_bits in (5, 6, 7):
        for per_cycle in (0, 8):
            config = Config(digit_bits=digit_bits, hist_per_cycle=per_cycle)
            if per_cycle == 8 and config.bins == 64:
                continue
            worst = max(total for _, total in run_build(config, centroids))
            shown = per_cycle or config.bins // 8
            lines.append(f"{digit_bits:>10} {config.bins:>5} {shown:>9} {turnaround(config):>10} "
                         f"{model.pass_count(False, digit_bits):>6} {worst:>10}")


def main():
    parser = argparse.ArgumentParser(description="cycle model of the sort passes")
    parser.add_argument("--out", help="write the tables to this file")
    parser.add_argument("--quick", action="store_true", help="sizes table only")
    args = parser.parse_args()

    lines = []
    if args.out:
        lines.append(f"# generated by python3 model/scatter_model.py --out {os.path.relpath(args.out)}")
        lines.append("")
    table_sizes(lines)
    if not args.quick:
        table_small(lines)
        table_latency(lines)
        table_digits(lines)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
