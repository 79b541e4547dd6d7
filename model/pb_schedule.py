import multiprocessing
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, field
from itertools import islice

from pb_model import (BANKS, CELL_BYTES, CELLS_PER_BANK, PACKET_QUEUE_DEPTH, RESERVE_BANKS,
                      RESERVE_CELLS)

# pipeline timing in slots and cycles
HEAD_ENTRIES = 2
SLOT_CYCLES = 2
WRITE_STAGE = 4
DESCRIPTOR_DELAY = 1
REQUEST_DELAY = 2
LOST_LIMIT_PCT = 5.0

FIXED_CYCLES = 1600
FIXED_WARMUP = 800
DEEP_DELAYS = range(18, 22)
DEEP_MIX_DELAY = 26
DEEP_CYCLES = 6000
DEEP_WARMUP = 2000
MIX_CYCLES = 40000
MIX_WARMUP = 2000
MIX_SEED = 7
WORKERS = 2


@dataclass(frozen=True)
class Policy:
    name: str
    queue_depth: int = 2
    head_buffer: bool = True
    steer_around_prefetch: bool = False
    urgent_prefetch: bool = False
    head_read_priority: int = 4
    link_ahead: bool = False
    head_entries: int = HEAD_ENTRIES
    prefetch_ahead_of: str = None
    single_request: bool = False


PREFETCH_LAST = Policy("prefetch last, queue 2")
PREFETCH_LAST_QUEUE_1 = Policy("prefetch last, queue 1", queue_depth=1)
STEERED = Policy("steered around prefetch, queue 2", steer_around_prefetch=True)
URGENT = Policy("urgent oldest prefetch, queue 2", urgent_prefetch=True)
STEERED_URGENT = Policy("steered and urgent, queue 2", steer_around_prefetch=True,
                        urgent_prefetch=True)
STEERED_URGENT_QUEUE_1 = Policy("steered and urgent, queue 1", queue_depth=1,
                                steer_around_prefetch=True, urgent_prefetch=True)
NO_HEAD_BUFFER = Policy("no head buffer, head read at 4", head_buffer=False)
NO_HEAD_BUFFER_RAISED = Policy("no head buffer, head read at 2", head_buffer=False,
                               head_read_priority=2)
LINK_AHEAD = Policy("no head buffer, at 2, link read ahead", head_buffer=False,
                    head_read_priority=2, link_ahead=True)


# One prefetch request at a time, for the oldest complete packet without its
# head, as pb_packet_queue issues them.
BEHIND_ALL = Policy("behind every other port, 3 heads", head_entries=3, single_request=True)
AHEAD_OF_REWRITE = Policy("ahead of rewrite, 3 heads", head_entries=3,
                          steer_around_prefetch=True, prefetch_ahead_of="rewrite",
                          single_request=True)
AHEAD_OF_REWRITE_4 = Policy("ahead of rewrite, 4 heads", head_entries=4, steer_around_prefetch=True,
                            prefetch_ahead_of="rewrite", single_request=True)
AS_BUILT = Policy("as built, ahead of writer, 3 heads", head_entries=3,
                  steer_around_prefetch=True, prefetch_ahead_of="writer", single_request=True)
AHEAD_OF_WRITER = Policy("ahead of writer, 4 heads", head_entries=4, steer_around_prefetch=True,
                         prefetch_ahead_of="writer", single_request=True)

POLICIES = (PREFETCH_LAST, PREFETCH_LAST_QUEUE_1, STEERED, URGENT, STEERED_URGENT,
            STEERED_URGENT_QUEUE_1, NO_HEAD_BUFFER, NO_HEAD_BUFFER_RAISED, LINK_AHEAD, AS_BUILT,
            AHEAD_OF_WRITER)
DEEP_POLICIES = (PREFETCH_LAST, BEHIND_ALL, AHEAD_OF_REWRITE, AHEAD_OF_REWRITE_4, AS_BUILT,
                 AHEAD_OF_WRITER)


# workload

@dataclass
class Packet:
    cells: int
    head_bytes: int
    copies: list = field(default_factory=list)
    addresses: list = field(default_factory=list)
    head_ready: bool = False
    complete: bool = False


@dataclass
class Copy:
    packet: Packet
    index: int
    drop: bool
    prepend: int
    offered: int = 0

    @property
    def last(self):
        return self.index == len(self.packet.copies) - 1

    @property
    def split(self):
        return self.packet.head_bytes + self.prepend > CELL_BYTES


def make_packet(cells, head_bytes, plan):
    packet = Packet(cells, head_bytes)
    packet.copies = [Copy(packet, index, drop, prepend)
                     for index, (drop, prepend) in enumerate(plan)]
    return packet


def two_cell_unicast():
    while True:
        yield make_packet(2, CELL_BYTES, [(False, 0)])


ENCAPSULATIONS = (4, 8, 14, 18, 22, 36, 50, 64)


def mixed_traffic(seed):
    # Drops offset the extra reads of multicast copies and split heads, so
    # that the cells read follow the cells written within a few cells.
    rng = random.Random(seed)
    balance = 0
    while True:
        cells = rng.choices((1, 2, 3, 4), weights=(20, 30, 25, 25))[0]
        head_bytes = CELL_BYTES if cells > 1 else rng.randint(20, CELL_BYTES)
        copies = 1 if rng.random() < 0.92 else rng.choice((2, 3))
        balance += cells
        plan = []
        for _ in range(copies):
            prepend = rng.choice(ENCAPSULATIONS) if rng.random() < 0.25 else 0
            reads = cells + (head_bytes + prepend > CELL_BYTES)
            drop = rng.random() < 0.15
            if balance - reads < -8:
                drop = True
            elif balance > 8:
                drop = False
            if not drop:
                balance -= reads
            plan.append((drop, prepend))
        yield make_packet(cells, head_bytes, plan)


# rewrite pipeline

@dataclass
class NewCell:
    neighbours: list
    address: int = None


@dataclass
class Job:
    copy: Copy
    head_read: bool = False
    prepared: bool = False
    writeback: bool = False
    new_cells: list = field(default_factory=list)
    chain: list = field(default_factory=list)

    def pending(self):
        return self.writeback or any(cell.address is None for cell in self.new_cells)


@dataclass
class Statistics:
    cycles: int = 0
    cells_in: int = 0
    cells_out: int = 0
    commands: int = 0
    lost_head: int = 0
    lost_write: int = 0
    writer_stalls: int = 0
    reader_idle: int = 0
    queue_max: int = 0
    link_max: int = 0
    captured: int = 0
    prefetched: int = 0
    waiting_sum: int = 0
    port_busy: int = 0
    third_busy: int = 0

    @property
    def lost(self):
        return self.lost_head + self.lost_write

    @property
    def lost_pct(self):
        used = self.commands + self.lost
        return 100.0 * self.lost / used if used else 0.0

    @property
    def waiting_mean(self):
        return self.waiting_sum / self.cycles if self.cycles else 0.0

    @property
    def port_busy_pct(self):
        return 100.0 * self.port_busy / (BANKS * self.cycles) if self.cycles else 0.0

    @property
    def third_busy_pct(self):
        return 100.0 * self.third_busy / (BANKS * self.cycles) if self.cycles else 0.0


def bank_of(address):
    return address // CELLS_PER_BANK


class BankScheduler:
    def __init__(self, policy, packets, write_start=0, command_delay=0, read_backlog=8,
                 read_offset=0, warmup=0):
        self.policy = policy
        self.packets = packets
        self.write_start = write_start
        self.command_delay = command_delay
        self.read_backlog = read_backlog
        self.read_offset = read_offset
        self.warmup = warmup
        self.cycle = 0
        self.counting = False
        self.stats = Statistics()

        # cells
        self.free = [deque(range(bank * CELLS_PER_BANK, (bank + 1) * CELLS_PER_BANK))
                     for bank in range(BANKS)]
        self.free_total = BANKS * CELLS_PER_BANK
        self.is_free = [True] * (BANKS * CELLS_PER_BANK)
        self.refs = [0] * (BANKS * CELLS_PER_BANK)
        self.free_after_drain = set()
        self.writeback = [deque() for _ in range(BANKS)]

        # Link writes wait per bank without limit, one retiring per cycle, and
        # the deepest backlog is reported instead of stalling their sources.
        self.link_backlog = [0] * BANKS

        # writer and steering
        self.writing = None
        self.write_index = 0
        self.writer_pointer = 0
        self.rewrite_pointer = 0
        self.prefetch_banks = ()
        self.request = None
        self.busy_run = [0] * BANKS

        # packet queue and head buffer
        self.binding = deque()
        self.queued_packets = 0
        self.head_order = deque()

        # rewrite unit
        self.stages = [None] * (WRITE_STAGE + 1)

        # reader and drop walker
        self.requests = deque()
        self.chain = deque()
        self.read_from = None
        self.walks = deque()
        self.walk = deque()

    def run(self, cycles):
        while self.cycle < cycles:
            self.step()
        return self.stats

    def step(self):
        policy = self.policy
        self.counting = self.cycle >= self.warmup
        data_busy = [False] * BANKS
        link_busy = [False] * BANKS
        served = [None] * BANKS
        if self.cycle % SLOT_CYCLES == 0:
            self.begin_slot()
        if policy.single_request:
            self.prefetch_banks = ()
            if policy.steer_around_prefetch and self.request is not None:
                self.prefetch_banks = (bank_of(self.request.addresses[0]),)
        elif policy.steer_around_prefetch:
            self.prefetch_banks = {bank_of(packet.addresses[0])
                                   for packet in islice(self.head_order, policy.head_entries)
                                   if not packet.head_ready}

        # grants in priority order
        prefetched = []
        self.read_cell(data_busy, link_busy, served)
        self.drain_writebacks(data_busy, served, urgent_only=True)
        if policy.head_buffer and policy.urgent_prefetch:
            prefetched += self.prefetch_head(data_busy, entries=1)
        if not policy.head_buffer and policy.head_read_priority == 2:
            self.read_head(data_busy, link_busy)
        if policy.prefetch_ahead_of == "writer":
            prefetched += self.prefetch(data_busy)
        self.write_cell(data_busy)
        if not policy.head_buffer and policy.head_read_priority == 4:
            self.read_head(data_busy, link_busy)
        if policy.prefetch_ahead_of == "rewrite":
            prefetched += self.prefetch(data_busy)
        self.issue_rewrite(data_busy)
        self.drain_writebacks(data_busy, served, urgent_only=False)
        if policy.head_buffer and policy.prefetch_ahead_of is None:
            prefetched += self.prefetch(data_busy)
        self.walk_drop(link_busy)
        self.retire_links()
        if policy.single_request and self.request is None:
            self.request = self.next_request()
        self.count_busy(data_busy, prefetched)

        if self.cycle % SLOT_CYCLES == SLOT_CYCLES - 1:
            self.end_slot()
        if self.counting:
            self.stats.cycles += 1
        self.cycle += 1

    # cell bookkeeping

    def allocate(self, bank):
        address = self.free[bank].popleft()
        if not self.is_free[address]:
            raise AssertionError(f"cell {address} allocated twice")
        self.is_free[address] = False
        self.free_total -= 1
        return address

    def release(self, address):
        if self.refs[address] == 0:
            raise AssertionError(f"count of cell {address} below zero")
        self.refs[address] -= 1
        if self.refs[address] > 0:
            return
        if address in self.writeback[bank_of(address)]:
            self.free_after_drain.add(address)
        else:
            self.free_cell(address)

    def free_cell(self, address):
        if self.is_free[address]:
            raise AssertionError(f"cell {address} freed twice")
        self.is_free[address] = True
        self.free[bank_of(address)].append(address)
        self.free_total += 1

    def add_link_write(self, bank):
        self.link_backlog[bank] += 1
        if self.counting and self.link_backlog[bank] > self.stats.link_max:
            self.stats.link_max = self.link_backlog[bank]

    def steer(self, data_busy, avoid, pointer):
        fallback = None
        for step in range(BANKS):
            bank = (pointer + step) % BANKS
            if data_busy[bank] or bank in avoid or not self.free[bank]:
                continue
            if not self.writeback[bank] and bank not in self.prefetch_banks:
                return bank
            if fallback is None:
                fallback = bank
        return fallback

    # read engine, priority 1

    def read_cell(self, data_busy, link_busy, served):
        if self.read_from is None:
            ready = sum(len(chain) for when, chain in self.requests if when <= self.cycle)
            if ready >= self.read_backlog:
                self.read_from = self.cycle + self.read_offset
        if self.read_from is None or self.cycle < self.read_from:
            return
        if not self.chain:
            if not self.requests or self.requests[0][0] > self.cycle:
                if self.counting:
                    self.stats.reader_idle += 1
                return
            self.chain = deque(self.requests.popleft()[1])

        address = self.chain.popleft()
        bank = bank_of(address)
        if address in self.writeback[bank]:
            served[bank] = address
        else:
            data_busy[bank] = True

        link_bank = bank
        if self.policy.link_ahead:
            link_bank = None
            if self.chain:
                link_bank = bank_of(self.chain[0])
            elif self.requests and self.requests[0][0] <= self.cycle + 1:
                link_bank = bank_of(self.requests[0][1][0])
        if link_bank is not None:
            link_busy[link_bank] = True

        self.add_link_write(bank)
        self.release(address)
        if self.counting:
            self.stats.cells_out += 1

    # data ports taken by other work than head prefetches
    def count_busy(self, data_busy, prefetched):
        for bank in range(BANKS):
            if data_busy[bank] and bank not in prefetched:
                self.busy_run[bank] += 1
            else:
                self.busy_run[bank] = 0
            if self.counting:
                self.stats.port_busy += self.busy_run[bank] > 0
                self.stats.third_busy += self.busy_run[bank] >= 3
        if self.counting:
            self.stats.waiting_sum += self.queued_packets

    # queued write-backs: priority 2 when a read hit them or the queue is full, else 4

    def drain_writebacks(self, data_busy, served, urgent_only):
        for bank in range(BANKS):
            queue = self.writeback[bank]
            if not queue or data_busy[bank]:
                continue
            if served[bank] is not None:
                address = served[bank]
                queue.remove(address)
            elif urgent_only and len(queue) < self.policy.queue_depth:
                continue
            else:
                address = queue.popleft()
            data_busy[bank] = True
            if address in self.free_after_drain:
                self.free_after_drain.discard(address)
                self.free_cell(address)

    # head read in the command's own slot, without a head buffer

    def read_head(self, data_busy, link_busy):
        job = self.stages[0]
        if job is None or job.copy.drop or job.head_read:
            return
        bank = bank_of(job.copy.packet.addresses[0])
        if data_busy[bank]:
            return
        if self.policy.link_ahead:
            if link_busy[bank]:
                return
            link_busy[bank] = True
        data_busy[bank] = True
        job.head_read = True

    # writer, priority 3

    def write_ready(self, eop):
        return not eop or self.queued_packets < PACKET_QUEUE_DEPTH

    def reserve_banks(self):
        # banks whose take would leave fewer than four cells in two banks
        if self.free_total > CELLS_PER_BANK + RESERVE_CELLS:
            return ()
        counts = [len(cells) for cells in self.free]
        closed = []
        for bank in range(BANKS):
            banks = sum(1 for other in range(BANKS) if counts[other] > (other == bank))
            if self.free_total - 1 < RESERVE_CELLS or banks < RESERVE_BANKS:
                closed.append(bank)
        return closed

    def write_cell(self, data_busy):
        if self.cycle < self.write_start:
            return
        if self.writing is None:
            self.writing = next(self.packets)
            self.write_index = 0
        packet = self.writing
        sop = self.write_index == 0
        eop = self.write_index == packet.cells - 1

        bank = None
        if self.write_ready(eop):
            avoid = list(self.reserve_banks())
            if not sop:
                avoid.append(bank_of(packet.addresses[-1]))
            bank = self.steer(data_busy, avoid, self.writer_pointer)
        if bank is None:
            if self.counting:
                self.stats.writer_stalls += 1
            return
        address = self.allocate(bank)
        data_busy[bank] = True
        self.writer_pointer = (bank + 1) % BANKS
        self.refs[address] = len(packet.copies)
        if not sop:
            self.add_link_write(bank_of(packet.addresses[-1]))
        packet.addresses.append(address)
        if self.counting:
            self.stats.cells_in += 1

        if sop:
            self.head_order.append(packet)
            if self.policy.head_buffer and len(self.head_order) <= self.policy.head_entries:
                packet.head_ready = True
                if self.counting:
                    self.stats.captured += 1
        if eop:
            packet.complete = True
            self.add_link_write(bank)
            self.queued_packets += 1
            for copy in packet.copies:
                copy.offered = self.cycle + 1 + self.command_delay
                self.binding.append(copy)
            self.writing = None
        else:
            self.write_index += 1

    # rewrite unit, priority 4

    def prepare(self, job):
        copy = job.copy
        packet = copy.packet
        head = packet.addresses[0]
        rest = packet.addresses[1:]
        job.prepared = True
        if copy.drop:
            return
        if copy.last:
            job.writeback = True
            if copy.split:
                job.new_cells = [NewCell([head])]
            if copy.prepend:
                self.add_link_write(bank_of(head))
            job.chain = job.new_cells + [head] + rest
            return

        # copy-on-write leaves H as it is and lowers its count
        self.add_link_write(bank_of(head))
        tail = NewCell(rest[:1])
        job.new_cells = [tail]
        if copy.split:
            first = NewCell([tail])
            tail.neighbours.append(first)
            job.new_cells = [first, tail]
        job.chain = job.new_cells + rest

    def issue_rewrite(self, data_busy):
        job = self.stages[WRITE_STAGE]
        if job is None:
            return
        head = job.copy.packet.addresses[0]
        queue = self.writeback[bank_of(head)]
        if job.writeback and len(queue) < self.policy.queue_depth:
            queue.append(head)
            job.writeback = False
            if self.counting and len(queue) > self.stats.queue_max:
                self.stats.queue_max = len(queue)

        for cell in job.new_cells:
            if cell.address is not None:
                continue
            avoid = []
            for neighbour in cell.neighbours:
                address = neighbour.address if isinstance(neighbour, NewCell) else neighbour
                if address is not None:
                    avoid.append(bank_of(address))
            bank = self.steer(data_busy, avoid, self.rewrite_pointer)
            if bank is None:
                continue
            cell.address = self.allocate(bank)
            self.refs[cell.address] = 1
            data_busy[bank] = True
            self.rewrite_pointer = (bank + 1) % BANKS
            self.add_link_write(bank)

    def finish(self, job):
        copy = job.copy
        packet = copy.packet
        if copy.drop:
            self.walks.append(deque(packet.addresses))
        else:
            chain = [cell.address if isinstance(cell, NewCell) else cell for cell in job.chain]
            if not copy.last:
                self.release(packet.addresses[0])
            ready = self.cycle + 1 + DESCRIPTOR_DELAY + REQUEST_DELAY
            self.requests.append((ready, chain))
        if self.counting:
            self.stats.commands += 1

    def begin_slot(self):
        if self.stages[0] is None and self.binding and self.binding[0].offered <= self.cycle:
            copy = self.binding.popleft()
            self.stages[0] = Job(copy)
            if copy.last:
                self.queued_packets -= 1
        job = self.stages[WRITE_STAGE]
        if job is not None and not job.prepared:
            self.prepare(job)

    def head_in_time(self, job):
        # A head read issued by the last cycle of the accept slot is in time,
        # because decode covers its latency.
        if job.copy.drop:
            return True
        if self.policy.head_buffer:
            return job.copy.packet.head_ready
        return job.head_read

    def end_slot(self):
        # a command that has not issued every write holds the whole pipeline
        job = self.stages[WRITE_STAGE]
        if job is not None and job.pending():
            if self.counting:
                self.stats.lost_write += 1
            return
        if job is not None:
            self.finish(job)
            self.stages[WRITE_STAGE] = None

        front = self.stages[0]
        if front is not None and not self.head_in_time(front):
            if self.counting:
                self.stats.lost_head += 1
            self.stages[2:] = self.stages[1:-1]
            self.stages[1] = None
            return
        self.stages[1:] = self.stages[:-1]
        self.stages[0] = None
        if front is not None and front.copy.last:
            if self.head_order.popleft() is not front.copy.packet:
                raise AssertionError("head buffer out of packet order")

    # head prefetch, placed by the policy, or at 2 for the oldest packet when urgent

    def prefetch(self, data_busy):
        if self.policy.single_request:
            return self.prefetch_request(data_busy)
        return self.prefetch_head(data_busy, self.policy.head_entries)

    def prefetch_head(self, data_busy, entries):
        granted = []
        for packet in islice(self.head_order, entries):
            if packet.head_ready:
                continue
            bank = bank_of(packet.addresses[0])
            if not data_busy[bank]:
                data_busy[bank] = True
                packet.head_ready = True
                granted.append(bank)
                if self.counting:
                    self.stats.prefetched += 1
        return granted

    def prefetch_request(self, data_busy):
        packet = self.request
        if packet is None:
            return []
        bank = bank_of(packet.addresses[0])
        if data_busy[bank]:
            return []
        data_busy[bank] = True
        packet.head_ready = True
        self.request = None
        if self.counting:
            self.stats.prefetched += 1
        return [bank]

    def next_request(self):
        # The packet behind the head slots is read early once the oldest
        # packet's last command has been accepted.
        entries = self.policy.head_entries
        front = self.stages[0]
        if (front is not None and front.copy.last and self.head_order
                and front.copy.packet is self.head_order[0]):
            entries += 1
        for packet in islice(self.head_order, entries):
            if packet.complete and not packet.head_ready:
                return packet
        return None

    # drop walks use link read ports that the reader leaves idle

    def walk_drop(self, link_busy):
        if not self.walk:
            if not self.walks:
                return
            self.walk = self.walks.popleft()
        address = self.walk[0]
        bank = bank_of(address)
        if link_busy[bank]:
            return
        link_busy[bank] = True
        self.walk.popleft()
        self.add_link_write(bank)
        self.release(address)

    def retire_links(self):
        backlog = self.link_backlog
        for bank in range(BANKS):
            if backlog[bank]:
                backlog[bank] -= 1


# cases

def run_fixed(policy, write_phase, command_delay, read_offset, cycles=FIXED_CYCLES,
              warmup=FIXED_WARMUP):
    scheduler = BankScheduler(policy, two_cell_unicast(), write_start=write_phase,
                              command_delay=command_delay, read_backlog=8,
                              read_offset=read_offset, warmup=warmup)
    return scheduler.run(cycles)


def fixed_alignments():
    for write_phase in range(2):
        for command_delay in range(16):
            for read_offset in range(8):
                yield write_phase, command_delay, read_offset


def sweep_fixed(policy, pool, cycles=FIXED_CYCLES, warmup=FIXED_WARMUP):
    alignments = list(fixed_alignments())
    arguments = [(policy, *alignment, cycles, warmup) for alignment in alignments]
    runs = pool.starmap(run_fixed, arguments)
    return list(zip(alignments, runs))


def run_mix(policy, cycles=MIX_CYCLES, warmup=MIX_WARMUP, seed=MIX_SEED):
    scheduler = BankScheduler(policy, mixed_traffic(seed), read_backlog=64, warmup=warmup)
    return scheduler.run(cycles)


# deep queue: commands late enough that about ten packets wait, so every
# head is prefetched

def run_deep(policy, write_phase, command_delay, read_offset, cycles=DEEP_CYCLES,
             warmup=DEEP_WARMUP):
    return run_fixed(policy, write_phase, command_delay, read_offset, cycles, warmup)


def deep_alignments():
    for write_phase in range(2):
        for command_delay in DEEP_DELAYS:
            for read_offset in range(8):
                yield write_phase, command_delay, read_offset


def run_deep_mix(policy, cycles=MIX_CYCLES, warmup=MIX_WARMUP, seed=MIX_SEED):
    scheduler = BankScheduler(policy, mixed_traffic(seed), command_delay=DEEP_MIX_DELAY,
                              read_backlog=64, warmup=warmup)
    return scheduler.run(cycles)


def meets(stats):
    full_rate = stats.cells_in == stats.cells_out == stats.cycles
    return full_rate and stats.lost_pct <= LOST_LIMIT_PCT


def rate(cells, cycles):
    return cells / cycles if cycles else 0.0


def print_fixed(pool):
    count = sum(1 for _ in fixed_alignments())
    print(f"Fixed phase: two-cell unicast packets, one command every {SLOT_CYCLES} cycles")
    print(f"{count} alignments (write phase 0-1, command delay 0-15, read offset 0-7), "
          f"{FIXED_CYCLES} cycles each, counted from cycle {FIXED_WARMUP}")
    print("rates are the lowest over the alignments")
    print()
    print(f"{'policy':38} {'worst %':>7} {'mean %':>6} {'head':>5} {'write':>5} "
          f"{'in/cycle':>9} {'out/cycle':>9} {'meets':>5}  worst alignment")
    for policy in POLICIES:
        results = sweep_fixed(policy, pool)
        runs = [stats for _, stats in results]
        alignment, worst = max(results, key=lambda result: (result[1].lost_pct,
                                                            -result[1].cells_out))
        mean = sum(stats.lost_pct for stats in runs) / len(runs)
        lowest_in = min(rate(stats.cells_in, stats.cycles) for stats in runs)
        lowest_out = min(rate(stats.cells_out, stats.cycles) for stats in runs)
        where = "none lost"
        if worst.lost:
            where = f"write {alignment[0]}, command {alignment[1]}, read {alignment[2]}"
        verdict = "yes" if all(meets(stats) for stats in runs) else "no"
        print(f"{policy.name:38} {worst.lost_pct:7.2f} {mean:6.2f} {worst.lost_head:5} "
              f"{worst.lost_write:5} {lowest_in:9.4f} {lowest_out:9.4f} {verdict:>5}  {where}")
    print()


def print_mix(pool):
    print("Workload mix: 1 to 4 cells, 8% multicast with 2 or 3 copies, 25% prepends, "
          f"drops that balance reads to writes, seed {MIX_SEED}")
    print(f"{MIX_CYCLES} cycles, counted from cycle {MIX_WARMUP}")
    print()
    print(f"{'policy':38} {'lost %':>7} {'head':>5} {'write':>5} {'commands':>8} "
          f"{'in/cycle':>9} {'out/cycle':>9} {'cmd/cycle':>9} {'wb max':>6} {'link max':>8} "
          f"{'meets':>5}")
    for policy, stats in zip(POLICIES, pool.map(run_mix, POLICIES)):
        verdict = "yes" if meets(stats) else "no"
        print(f"{policy.name:38} {stats.lost_pct:7.2f} {stats.lost_head:5} {stats.lost_write:5} "
              f"{stats.commands:8} {rate(stats.cells_in, stats.cycles):9.4f} "
              f"{rate(stats.cells_out, stats.cycles):9.4f} "
              f"{rate(stats.commands, stats.cycles):9.3f} {stats.queue_max:6} {stats.link_max:8} "
              f"{verdict:>5}")
    print()


def print_deep(pool):
    alignments = list(deep_alignments())
    print("Deep queue: two-cell unicast packets, commands late enough that about ten packets "
          "wait, so heads are prefetched, not captured")
    print(f"{len(alignments)} alignments (write phase 0-1, command delay "
          f"{DEEP_DELAYS.start}-{DEEP_DELAYS.stop - 1}, read offset 0-7), {DEEP_CYCLES} cycles "
          f"each, counted from cycle {DEEP_WARMUP}")
    print("busy: data port taken by other work than prefetches, "
          "third: busy in this cycle and the two before, both per bank cycle")
    print()
    print(f"{'policy':38} {'worst %':>7} {'mean %':>6} {'head':>5} {'write':>5} {'waiting':>7} "
          f"{'captured':>8} {'busy %':>6} {'third %':>7} {'in/cycle':>9} {'out/cycle':>9} "
          f"{'meets':>5}")
    for policy in DEEP_POLICIES:
        arguments = [(policy, *alignment) for alignment in alignments]
        runs = pool.starmap(run_deep, arguments)
        worst = max(runs, key=lambda stats: (stats.lost_pct, -stats.cells_out))
        mean = sum(stats.lost_pct for stats in runs) / len(runs)
        waiting = sum(stats.waiting_mean for stats in runs) / len(runs)
        captured = sum(stats.captured for stats in runs)
        busy = [stats.port_busy_pct for stats in runs]
        third = [stats.third_busy_pct for stats in runs]
        lowest_in = min(rate(stats.cells_in, stats.cycles) for stats in runs)
        lowest_out = min(rate(stats.cells_out, stats.cycles) for stats in runs)
        verdict = "yes" if all(meets(stats) for stats in runs) else "no"
        print(f"{policy.name:38} {worst.lost_pct:7.2f} {mean:6.2f} {worst.lost_head:5} "
              f"{worst.lost_write:5} {waiting:7.1f} {captured:8} {max(busy):6.1f} "
              f"{max(third):7.1f} {lowest_in:9.4f} {lowest_out:9.4f} {verdict:>5}")
    print()
    print(f"Deep queue, workload mix as above with commands {DEEP_MIX_DELAY} cycles late, "
          f"seed {MIX_SEED}, {MIX_CYCLES} cycles, counted from cycle {MIX_WARMUP}")
    print()
    print(f"{'policy':38} {'lost %':>7} {'head':>5} {'write':>5} {'waiting':>7} {'captured':>8} "
          f"{'busy %':>6} {'third %':>7} {'in/cycle':>9} {'out/cycle':>9} {'cmd/cycle':>9} "
          f"{'meets':>5}")
    for policy, stats in zip(DEEP_POLICIES, pool.map(run_deep_mix, DEEP_POLICIES)):
        verdict = "yes" if meets(stats) else "no"
        print(f"{policy.name:38} {stats.lost_pct:7.2f} {stats.lost_head:5} {stats.lost_write:5} "
              f"{stats.waiting_mean:7.1f} {stats.captured:8} {stats.port_busy_pct:6.1f} "
              f"{stats.third_busy_pct:7.1f} {rate(stats.cells_in, stats.cycles):9.4f} "
              f"{rate(stats.cells_out, stats.cycles):9.4f} "
              f"{rate(stats.commands, stats.cycles):9.3f} {verdict:>5}")
    print()


def main():
    start = time.monotonic()
    with multiprocessing.Pool(WORKERS) as pool:
        print_fixed(pool)
        print_mix(pool)
        print_deep(pool)
    print(f"lost-slot limit {LOST_LIMIT_PCT:.0f}%, meets: within the limit at exactly one cell "
          f"in and one cell out per cycle")
    print(f"run time {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
