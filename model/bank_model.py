#!/usr/bin/env python3
"""Cycle-level model of the cell buffer's link macros, pools and free lists.

Each bank's link macro does one operation per core cycle: the egress chase
read, a write-queue next-pointer write, a free-list pop (three slots) or a
free-list push (three slots).  Run with no arguments for the standard runs.
"""

import argparse
import collections
import sys

CORE_PS = 645
FAB_PS = 1000
ADDRESSES = 256
CONTEXT_SOURCES = 32
QUEUE_DEPTH = 4
RELEASE_DELAY = 7


class Packet:
    def __init__(self, plane, source):
        self.plane = plane
        self.source = source
        self.cells = 0
        self.closed = False
        self.position = 0
        self.written = 0
        self.head = None
        self.done_cycle = None


class BankModel:
    def __init__(self, planes=4, pool_depth=8, eligible=4, fixed=True,
                 recycled=True):
        self.planes = planes
        self.banks = planes + 2
        self.slots = self.banks * ADDRESSES
        self.pool_depth = pool_depth
        # a pop lands at pop_level + 3, two below push_level, to avoid pop/push churn
        self.pop_level = pool_depth - 6
        self.push_level = pool_depth - 1
        self.eligible = eligible
        self.fixed = fixed
        self.cycle = 0

        self.pool = [collections.deque() for _ in range(self.banks)]
        self.free_list = [[] for _ in range(self.banks)]
        self.counter = [0] * self.banks
        self.link = {}
        self.lost_slots = 0

        # context heads from the counter, as after a core reset
        self.tail = {}
        rotate = 0
        for plane in range(planes):
            for source in range(CONTEXT_SOURCES):
                bank = rotate % self.banks
                rotate += 1
                self.tail[(plane, source)] = bank * ADDRESSES + self.counter[bank]
                self.counter[bank] += 1

        # recycled: every other slot already cycled through the free lists
        if recycled:
            for bank in range(self.banks):
                spare = [bank * ADDRESSES + a
                         for a in range(self.counter[bank], ADDRESSES)]
                self.counter[bank] = ADDRESSES
                while len(spare) >= 3:
                    self.free_list[bank].append(tuple(spare[:3]))
                    spare = spare[3:]
                self.pool[bank].extend(spare)

        self.backlog = [collections.deque() for _ in range(planes)]
        self.queue = [[] for _ in range(planes)]
        self.open_packet = {}
        self.release = collections.deque()
        self.chase = None
        self.grant_rotate = 0
        self.write_rotate = 0
        self.alloc_rotate = 0

        self.stored = {}
        self.egress_start = 0
        self.clear_statistics()

    def clear_statistics(self):
        self.stats = collections.Counter()
        self.accepted = [0] * self.planes
        self.max_backlog = [0] * self.planes
        self.queue_hist = [collections.Counter() for _ in range(self.planes)]
        self.pool_min = [self.pool_depth] * self.banks
        self.pool_max = [0] * self.banks
        self.pool_sum = [0] * self.banks
        self.cycles = 0
        self.beats = 0
        self.first_beat = None
        self.last_beat = None
        self.min_free = self.slots

    def bank(self, slot):
        return slot // ADDRESSES

    def free_count(self):
        return (sum(len(p) for p in self.pool)
                + 3 * sum(len(f) for f in self.free_list)
                + sum(ADDRESSES - c for c in self.counter))

    # offered traffic
    def arrive(self, plane, source, last):
        key = (plane, source)
        packet = self.open_packet.get(key)
        if packet is None:
            packet = Packet(plane, source)
            self.open_packet[key] = packet
        packet.cells += 1
        self.backlog[plane].append((source, packet, last))
        if last:
            packet.closed = True
            del self.open_packet[key]

    def take_slot(self, own_bank, taken):
        for step in range(self.banks):
            bank = (self.alloc_rotate + step) % self.banks
            if bank in taken or not self.pool[bank]:
                continue
            if self.fixed and bank == own_bank:
                continue
            self.alloc_rotate = (bank + 1) % self.banks
            taken.add(bank)
            return self.pool[bank].popleft()
        return None

    def step(self):
        cycle = self.cycle

        # fresh slots from the counter need no link access
        for bank in range(self.banks):
            while self.counter[bank] < ADDRESSES and len(self.pool[bank]) < self.pool_depth - 1:
                self.pool[bank].append(bank * ADDRESSES + self.counter[bank])
                self.counter[bank] += 1

        # link operations chosen before the egress bank is known
        claimed = {}
        order = [(self.write_rotate + i) % self.planes for i in range(self.planes)]
        self.write_rotate = (self.write_rotate + 1) % self.planes
        for plane in order:
            for index, entry in enumerate(self.queue[plane][:self.eligible]):
                bank = self.bank(entry[0])
                if bank not in claimed:
                    claimed[bank] = ("write", plane, index)
                    break
        for bank in range(self.banks):
            if bank in claimed:
                continue
            level = len(self.pool[bank])
            if level <= self.pop_level and self.free_list[bank]:
                claimed[bank] = ("pop",)
            elif level >= self.push_level:
                claimed[bank] = ("push",)

        # egress chase, with a one-cycle pause on a full pool
        egress_bank = None
        if (self.chase is None and cycle >= self.egress_start and self.release
                and self.release[0].done_cycle + RELEASE_DELAY <= cycle):
            packet = self.release.popleft()
            self.chase = [packet, packet.head, 0]
        if self.chase is not None:
            egress_bank = self.bank(self.chase[1])
            if self.fixed and len(self.pool[egress_bank]) >= self.pool_depth:
                claimed[egress_bank] = ("push",)
                self.stats["chase_pause"] += 1
                egress_bank = None
            elif egress_bank in claimed:
                self.stats["cancel_" + claimed[egress_bank][0]] += 1
                del claimed[egress_bank]

        # perform the surviving operations
        done = collections.defaultdict(list)
        for bank, operation in claimed.items():
            kind = operation[0]
            self.stats["op_" + kind] += 1
            if kind == "write":
                plane, index = operation[1], operation[2]
                done[plane].append(index)
            elif kind == "pop":
                self.pool[bank].extend(self.free_list[bank].pop())
            elif kind == "push":
                node = tuple(self.pool[bank].pop() for _ in range(3))
                self.free_list[bank].append(node)
        for plane, indices in done.items():
            for index in sorted(indices, reverse=True):
                slot, next_slot, packet, position = self.queue[plane].pop(index)
                self.link[slot] = next_slot
                self.stored[slot] = (packet, position)
                packet.written += 1
                if packet.closed and packet.written == packet.cells:
                    packet.done_cycle = cycle
                    self.release.append(packet)

        if egress_bank is not None:
            self.stats["op_egress"] += 1
            packet, slot, position = self.chase
            owner = self.stored.pop(slot)
            if owner != (packet, position):
                raise RuntimeError("chase read a wrong cell at cycle %d" % cycle)
            if len(self.pool[egress_bank]) >= self.pool_depth:
                self.lost_slots += 1
            else:
                self.pool[egress_bank].append(slot)
            self.beats += 1
            if self.first_beat is None:
                self.first_beat = cycle
            self.last_beat = cycle
            if position + 1 == packet.cells:
                self.chase = None
            else:
                self.chase = [packet, self.link[slot], position + 1]

        # context stage takes one new slot per cell
        taken = set()
        order = [(self.grant_rotate + i) % self.planes for i in range(self.planes)]
        self.grant_rotate = (self.grant_rotate + 1) % self.planes
        for plane in order:
            if not self.backlog[plane]:
                continue
            if len(self.queue[plane]) >= QUEUE_DEPTH:
                self.stats["stall_queue_full"] += 1
                continue
            source, packet, last = self.backlog[plane][0]
            key = (plane, source)
            slot = self.tail[key]
            next_slot = self.take_slot(self.bank(slot), taken)
            if next_slot is None:
                self.stats["stall_no_slot"] += 1
                continue
            self.backlog[plane].popleft()
            if packet.head is None:
                packet.head = slot
            position = packet.position
            packet.position += 1
            self.queue[plane].append((slot, next_slot, packet, position))
            self.tail[key] = next_slot
            self.accepted[plane] += 1

        # statistics
        for plane in range(self.planes):
            self.queue_hist[plane][len(self.queue[plane])] += 1
            self.max_backlog[plane] = max(self.max_backlog[plane], len(self.backlog[plane]))
        self.min_free = min(self.min_free, self.free_count())
        for bank in range(self.banks):
            level = len(self.pool[bank])
            self.pool_min[bank] = min(self.pool_min[bank], level)
            self.pool_max[bank] = max(self.pool_max[bank], level)
            self.pool_sum[bank] += level
        self.cycles += 1
        self.cycle += 1

    def owned_slots(self):
        owners = []
        for bank in range(self.banks):
            owners.extend(self.pool[bank])
            for node in self.free_list[bank]:
                owners.extend(node)
            owners.extend(bank * ADDRESSES + a for a in range(self.counter[bank], ADDRESSES))
        owners.extend(self.tail.values())
        for queue in self.queue:
            owners.extend(entry[0] for entry in queue)
        owners.extend(self.stored)
        return owners

    def check_ownership(self):
        owners = self.owned_slots()
        if len(owners) + self.lost_slots != self.slots:
            return "%d slots owned, %d lost, of %d" % (len(owners), self.lost_slots, self.slots)
        if len(set(owners)) != len(owners):
            return "a slot has two owners"
        return None


def arrivals(cells, phase=0, period_ps=FAB_PS):
    """Core cycle in which each of a plane's cells reaches the context stage."""
    return [(k * period_ps + phase) // CORE_PS for k in range(cells)]


def interleaved(sources, packet_cells, packets_per_source):
    """Cells of several sources interleaved cell by cell on one plane."""
    stream = []
    for _ in range(packets_per_source):
        for index in range(packet_cells):
            for source in sources:
                stream.append((source, index == packet_cells - 1))
    return stream


def run(model, streams, limit, period_ps=FAB_PS, stop_when_idle=True):
    start = model.cycle
    schedule = collections.defaultdict(list)
    for plane, stream in streams.items():
        times = arrivals(len(stream), plane * 250, period_ps)
        for time, cell in zip(times, stream):
            schedule[start + time].append((plane, cell))
    last_arrival = max(schedule) - start
    while model.cycle < start + limit:
        for plane, (source, last) in schedule.get(model.cycle, []):
            model.arrive(plane, source, last)
        model.step()
        if model.cycle == start + last_arrival + 1:
            model.accepted_in_span = list(model.accepted)
            model.stats_in_span = collections.Counter(model.stats)
        problem = model.check_ownership() if model.cycle % 64 == 0 else None
        if problem:
            raise RuntimeError("cycle %d: %s" % (model.cycle, problem))
        idle = (stop_when_idle and model.cycle > start + last_arrival and model.chase is None and not model.release
                and not any(model.backlog) and not any(model.queue))
        if idle:
            break
    return last_arrival


def describe(name, model, streams, last_arrival):
    lines = ["%s" % name]
    span = last_arrival + 1
    for plane in sorted(streams):
        offered = len(streams[plane]) / span
        total = sum(model.queue_hist[plane].values())
        full = model.queue_hist[plane][QUEUE_DEPTH] / total
        mean = sum(k * v for k, v in model.queue_hist[plane].items()) / total
        lines.append("  plane %d: offered %.3f, accepted %.3f cells/cycle over the %d arrival cycles; "
                     "backlog max %d, write queue mean %.2f, full %.1f%% of cycles"
                     % (plane, offered, model.accepted_in_span[plane] / span,
                        span, model.max_backlog[plane], mean, 100 * full))
    if model.first_beat is not None:
        beats_span = model.last_beat - model.first_beat + 1
        lines.append("  egress: %d beats in %d cycles (%.3f per cycle), chase pauses %d"
                     % (model.beats, beats_span, model.beats / beats_span, model.stats["chase_pause"]))
    cycles = model.cycles
    ops = ", ".join("%s %.2f" % (kind, model.stats_in_span["op_" + kind] / span)
                    for kind in ("egress", "write", "pop", "push"))
    lines.append("  link operations per cycle while cells arrive: %s of %d" % (ops, model.banks))
    lines.append("  cancelled by egress: writes %d, pops %d, pushes %d; fewest free slots %d of %d"
                 % (model.stats["cancel_write"], model.stats["cancel_pop"],
                    model.stats["cancel_push"], model.min_free, model.slots))
    lines.append("  context stalls: queue full %d, no slot %d (plane-cycles)"
                 % (model.stats["stall_queue_full"], model.stats["stall_no_slot"]))
    pools = " ".join("%d/%.1f/%d" % (model.pool_min[b], model.pool_sum[b] / cycles, model.pool_max[b])
                     for b in range(model.banks))
    lines.append("  pool min/mean/max per bank (depth %d): %s" % (model.pool_depth, pools))
    problem = model.check_ownership()
    lines.append("  slots lost %d, ownership %s, %d cycles"
                 % (model.lost_slots, problem or "consistent", cycles))
    return lines


def burst(eligible, recycled, cells_per_plane, period_ps=FAB_PS):
    model = BankModel(eligible=eligible, recycled=recycled)
    streams = {}
    for plane in range(model.planes):
        sources = [plane * 4 + k for k in range(4)]
        packets = cells_per_plane // (47 * len(sources)) + 1
        streams[plane] = interleaved(sources, 47, packets)[:cells_per_plane]
        # close the last packets so that every cell is read out
        streams[plane] = close_packets(streams[plane])
    last = run(model, streams, 200000, period_ps)
    return model, streams, last


def close_packets(stream):
    seen = {}
    for index, (source, last) in enumerate(stream):
        seen[source] = index
    result = list(stream)
    for source, index in seen.items():
        result[index] = (source, True)
    return result


def burst_behind_backlog(cells_per_plane):
    """The same burst while egress reads stored packets at one cell per cycle."""
    model = BankModel(recycled=True)
    model.egress_start = 1 << 30
    stored = {plane: [(16 + plane, index % 50 == 49) for index in range(150)]
              for plane in range(model.planes)}
    run(model, stored, 400, stop_when_idle=False)
    model.egress_start = model.cycle
    model.clear_statistics()
    streams = {}
    for plane in range(model.planes):
        sources = [plane * 4 + k for k in range(4)]
        streams[plane] = close_packets(interleaved(sources, 47, 2)[:cells_per_plane])
    last = run(model, streams, 200000)
    return model, streams, last


def rotation_case(fixed, rounds):
    model = BankModel(fixed=fixed, recycled=False)
    streams = {0: interleaved(list(range(6)), 200, rounds)}
    last = run(model, streams, 20000)
    return model, streams, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=int, default=330, help="burst cells per plane")
    arguments = parser.parse_args()

    sample = BankModel()
    output = [
        "bank model: %d banks of %d slots, one link operation per bank and cycle, egress first and "
        "other operations cancelled when the egress names their bank; write queue of %d per plane, "
        "one write grant per plane and cycle; pool of %d slots per bank, one slot taken per pool "
        "and cycle by a rotating allocator, pop (3 slots) at %d or fewer, push (3 slots) at %d or "
        "more in a cycle with no other operation on the bank; release %d cycles after the last "
        "link write; eg_ready always high; RESERVE not modelled"
        % (sample.banks, ADDRESSES, QUEUE_DEPTH, sample.pool_depth, sample.pop_level,
           sample.push_level, RELEASE_DELAY),
        "",
    ]
    failures = []
    runs = [
        ("burst: 4 planes at one cell per fab cycle, pools empty and every free slot on the free "
         "lists, 47-cell packets from 4 sources per plane interleaved cell by cell, any of 4 "
         "write-queue entries eligible",
         burst(4, True, arguments.cells), True),
        ("same burst with only the write queue's head entry eligible",
         burst(1, True, arguments.cells), False),
        ("burst of 200 cells per plane that starts when 600 stored cells are released, so that "
         "egress reads at one cell per cycle throughout",
         burst_behind_backlog(200), True),
        ("same burst from reset, with unused slots from the counter",
         burst(4, False, arguments.cells), True),
        ("sustained: 4 planes at 0.25 cells per core cycle each (the egress rate in total), "
         "20,000 cells per plane, from the recycled state",
         burst(4, True, 20000, 4 * CORE_PS), True),
        ("six sources interleaved on plane 0, 200-cell packets, one round then ingress quiet, "
         "with the different-bank rule and the chase pause",
         rotation_case(True, 1), True),
        ("six sources interleaved on plane 0, 200-cell packets, two rounds so that ingress "
         "continues while egress reads, with the different-bank rule and the chase pause",
         rotation_case(True, 2), True),
        ("six sources interleaved on plane 0, one round, rotating allocator without the "
         "different-bank rule and without the chase pause",
         rotation_case(False, 1), False),
        ("six sources interleaved on plane 0, two rounds, rotating allocator without the "
         "different-bank rule and without the chase pause",
         rotation_case(False, 2), False),
    ]
    summary = ["summary: lowest accepted rate of a plane / write queue full / pool min-max / slots lost"]
    for number, (name, (model, streams, last), must_hold) in enumerate(runs, 1):
        output.extend(describe("run %d, %s" % (number, name), model, streams, last))
        output.append("")
        keeps_up = all(model.max_backlog[p] <= 2 for p in streams)
        if must_hold and (model.lost_slots or model.check_ownership() or not keeps_up):
            failures.append("run %d" % number)
        total = sum(model.queue_hist[0].values())
        full = max(model.queue_hist[p][QUEUE_DEPTH] for p in streams) / total
        summary.append("  run %d: %.3f of %.3f offered, %.1f%%, %d-%d, %d"
                       % (number, min(model.accepted_in_span[p] for p in streams) / (last + 1),
                          max(len(streams[p]) for p in streams) / (last + 1), 100 * full,
                          min(model.pool_min), max(model.pool_max), model.lost_slots))
    output.extend(summary)
    output.append("")
    output.append("command: python3 model/bank_model.py" +
                  (" --cells %d" % arguments.cells if arguments.cells != 330 else ""))
    output.append("result: %s" % ("FAIL " + "; ".join(failures) if failures else "PASS"))
    print("\n".join(output))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
