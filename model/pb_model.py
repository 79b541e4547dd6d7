from collections import deque
from dataclasses import dataclass, replace

CELL_BYTES = 64
BANKS = 4
CELLS_PER_BANK = 256
CELLS = BANKS * CELLS_PER_BANK
MAX_CELLS = 64
MAX_COPIES = 8
MAX_EDITS = 6
TEMPLATES = 64
RESERVE_CELLS = 4
RESERVE_BANKS = 2
PACKET_QUEUE_DEPTH = 32
COUNT_LIMIT = 255

CHAIN_LENGTH = 0
DOUBLE_ALLOCATION = 1
REFERENCE_COUNT = 2
CHECKERS = 3


class ProtocolError(Exception):
    pass


class OutOfCells(Exception):
    pass


def get_field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def put_field(value, lsb, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{value} does not fit in {width} bits")
    return value << lsb


def bank_of(address):
    return address // CELLS_PER_BANK


# edit command

@dataclass(frozen=True)
class Edit:
    offset: int
    value: int


@dataclass(frozen=True)
class Command:
    drop: bool = False
    queue: int = 0
    template: int = 0
    encapsulation: int = 0
    ttl_enable: bool = False
    ttl_offset: int = 0
    checksum_word: int = 0
    edits: tuple = ()


def pack_command(command):
    if len(command.edits) > MAX_EDITS:
        raise ValueError("more than six edits")
    data = put_field(int(command.drop), 0, 1)
    data |= put_field(command.queue, 1, 8)
    data |= put_field(command.template, 9, 6)
    data |= put_field(command.encapsulation, 15, 7)
    data |= put_field(int(command.ttl_enable), 22, 1)
    data |= put_field(command.ttl_offset, 23, 6)
    data |= put_field(command.checksum_word, 29, 5)
    data |= put_field(len(command.edits), 34, 3)
    for index, edit in enumerate(command.edits):
        group = put_field(edit.offset, 0, 6) | put_field(edit.value, 6, 8)
        data |= group << (37 + 14 * index)
    return data


def unpack_command(data):
    count = min(get_field(data, 34, 3), MAX_EDITS)
    edits = []
    for index in range(count):
        group = get_field(data, 37 + 14 * index, 14)
        edits.append(Edit(get_field(group, 0, 6), get_field(group, 6, 8)))
    return Command(
        drop=bool(get_field(data, 0, 1)),
        queue=get_field(data, 1, 8),
        template=get_field(data, 9, 6),
        encapsulation=get_field(data, 15, 7),
        ttl_enable=bool(get_field(data, 22, 1)),
        ttl_offset=get_field(data, 23, 6),
        checksum_word=get_field(data, 29, 5),
        edits=tuple(edits),
    )


# head descriptor

@dataclass(frozen=True)
class Descriptor:
    head: int = 0
    queue: int = 0
    bytes: int = 0
    cells: int = 0
    drop: bool = False
    truncated: bool = False
    copy: int = 0


def pack_descriptor(descriptor):
    data = put_field(descriptor.head, 0, 10)
    data |= put_field(descriptor.queue, 10, 8)
    data |= put_field(descriptor.bytes, 18, 13)
    data |= put_field(descriptor.cells, 31, 7)
    data |= put_field(int(descriptor.drop), 38, 1)
    data |= put_field(int(descriptor.truncated), 39, 1)
    data |= put_field(descriptor.copy, 40, 3)
    return data


def unpack_descriptor(data):
    return Descriptor(
        head=get_field(data, 0, 10),
        queue=get_field(data, 10, 8),
        bytes=get_field(data, 18, 13),
        cells=get_field(data, 31, 7),
        drop=bool(get_field(data, 38, 1)),
        truncated=bool(get_field(data, 39, 1)),
        copy=get_field(data, 40, 3),
    )


# link entry

@dataclass(frozen=True)
class LinkEntry:
    next: int = 0
    bytes: int = 0
    end: bool = False
    refs: int = 0


def pack_link(entry):
    data = put_field(entry.next, 0, 10)
    data |= put_field(entry.bytes, 10, 7)
    data |= put_field(int(entry.end), 17, 1)
    data |= put_field(entry.refs, 18, 4)
    return data


def unpack_link(data):
    return LinkEntry(
        next=get_field(data, 0, 10),
        bytes=get_field(data, 10, 7),
        end=bool(get_field(data, 17, 1)),
        refs=get_field(data, 18, 4),
    )


# checksum

def ones_complement_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def checksum_update(checksum, old_word, new_word):
    """HC' = ~(~HC + ~m + m') in 16-bit one's complement arithmetic."""
    total = ones_complement_add(~checksum & 0xFFFF, ~old_word & 0xFFFF)
    total = ones_complement_add(total, new_word)
    return ~total & 0xFFFF


def internet_checksum(data):
    total = 0
    for offset in range(0, len(data) - 1, 2):
        total = ones_complement_add(total, data[offset] << 8 | data[offset + 1])
    if len(data) % 2:
        total = ones_complement_add(total, data[-1] << 8)
    return ~total & 0xFFFF


def read_word(cell, offset):
    return cell[offset] << 8 | cell[offset + 1]


def write_word(cell, offset, word):
    cell[offset] = word >> 8
    cell[offset + 1] = word & 0xFF


# head rewrite

def apply_edits(cell, edits):
    edited = bytearray(cell)
    for edit in edits:
        edited[edit.offset] = edit.value
    return edited


def decrement_ttl(cell, ttl_offset, checksum_word):
    word_offset = ttl_offset & ~1
    checksum_offset = 2 * checksum_word
    if word_offset == checksum_offset:
        raise ProtocolError("TTL byte inside the checksum word")
    if cell[ttl_offset] == 0:
        return
    old_word = read_word(cell, word_offset)
    cell[ttl_offset] -= 1
    new_word = read_word(cell, word_offset)
    checksum = read_word(cell, checksum_offset)
    write_word(cell, checksum_offset, checksum_update(checksum, old_word, new_word))


def pad_cell(data):
    return bytes(data) + bytes(CELL_BYTES - len(data))


def rewrite_head(head_bytes, B, command, template):
    """Edited and prepended head of a forwarded copy as one or two cells.

    Returns the cells (64 bytes each, zero above their counts) and their
    byte counts.
    """
    if not 1 <= B <= CELL_BYTES:
        raise ProtocolError("head byte count outside 1 to 64")
    if command.encapsulation > CELL_BYTES:
        raise ProtocolError("encapsulation longer than 64 bytes")
    cell = apply_edits(pad_cell(head_bytes[:CELL_BYTES]), command.edits)
    if command.ttl_enable:
        decrement_ttl(cell, command.ttl_offset, command.checksum_word)

    result = bytes(template[:command.encapsulation]) + bytes(cell[:B])
    if len(result) <= CELL_BYTES:
        return [pad_cell(result)], [len(result)]
    rest = result[CELL_BYTES:]
    return [result[:CELL_BYTES], pad_cell(rest)], [CELL_BYTES, len(rest)]


# checkers

class Checkers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.flags = [False] * CHECKERS
        self.counts = [0] * CHECKERS
        self.first = 0

    def fire(self, checker):
        if self.flags[checker]:
            self.counts[checker] = min(COUNT_LIMIT, self.counts[checker] + 1)
            return
        self.flags[checker] = True
        if self.first == 0:
            self.first = checker + 1

    def clear(self, mask):
        for checker in range(CHECKERS):
            if mask >> checker & 1:
                self.flags[checker] = False
                self.counts[checker] = 0
                if self.first == checker + 1:
                    self.first = 0

    def cycle(self, fired=(), clear_mask=0):
        # a clear and a firing in one cycle leave the flag set
        self.clear(clear_mask)
        for checker in fired:
            self.fire(checker)

    def status_word(self, core_in_reset=False):
        word = sum(int(flag) << checker for checker, flag in enumerate(self.flags))
        return word | int(core_in_reset) << 3

    def first_word(self):
        return self.first

    def counts_word(self):
        return sum(count << 8 * checker for checker, count in enumerate(self.counts))


# packet buffer

@dataclass
class OpenPacket:
    copies: int
    cells: list
    written: int = 0
    bytes: int = 0
    last_bytes: int = 0
    truncated: bool = False


@dataclass
class QueuedPacket:
    cells: list
    copies: int
    bytes: int
    truncated: bool
    next_copy: int = 0


@dataclass(frozen=True)
class OutputCell:
    data: bytes
    bytes: int
    sop: bool
    eop: bool


class PacketBuffer:
    def __init__(self):
        self.templates = [bytes(CELL_BYTES) for _ in range(TEMPLATES)]
        self.checkers = Checkers()
        self.reset()

    def reset(self):
        # core reset keeps the templates
        self.data = [bytes(CELL_BYTES)] * CELLS
        self.links = [LinkEntry()] * CELLS
        self.free = [set(range(bank * CELLS_PER_BANK, (bank + 1) * CELLS_PER_BANK))
                     for bank in range(BANKS)]
        self.packets = deque()
        self.open = None
        self.write_bank = 0
        self.checkers.reset()

    def load_template(self, index, half, data):
        if len(data) != CELL_BYTES // 2:
            raise ValueError("a template half is 32 bytes")
        template = bytearray(self.templates[index])
        template[32 * half:32 * half + 32] = data
        self.templates[index] = bytes(template)

    def inject(self, mask):
        for checker in range(CHECKERS):
            if mask >> checker & 1:
                self.checkers.fire(checker)

    def free_cells(self):
        return sum(len(cells) for cells in self.free)

    # allocation

    def pick_cell(self, avoid_banks, start_bank=0):
        for step in range(BANKS):
            bank = (start_bank + step) % BANKS
            if bank not in avoid_banks and self.free[bank]:
                return min(self.free[bank])
        return None

    def allocate(self, address):
        bank = bank_of(address)
        if address not in self.free[bank]:
            self.checkers.fire(DOUBLE_ALLOCATION)
        self.free[bank].discard(address)

    def release(self, address):
        bank = bank_of(address)
        if address in self.free[bank]:
            self.checkers.fire(DOUBLE_ALLOCATION)
        self.free[bank].add(address)

    def decrement(self, address):
        entry = self.links[address]
        if entry.refs == 0:
            self.checkers.fire(REFERENCE_COUNT)
            return
        self.links[address] = replace(entry, refs=entry.refs - 1)
        if entry.refs == 1:
            self.release(address)

    # write port

    def reserve_kept(self, taken_bank=None):
        counts = [len(cells) for cells in self.free]
        if taken_bank is not None:
            counts[taken_bank] -= 1
        banks = sum(1 for count in counts if count)
        return sum(counts) >= RESERVE_CELLS and banks >= RESERVE_BANKS

    def stores_next(self, sop):
        packet = self.open
        return sop or packet is None or (not packet.truncated and packet.written + 1 < MAX_CELLS)

    def writer_cell(self, sop):
        # A bank is open to the writer only if the reserve still holds after
        # the take. Checked before the take, four cells split three and one can
        # lose their single cell and strand a two-cell result.
        packet = self.open
        avoid = set()
        if not sop and packet is not None and packet.cells:
            avoid.add(bank_of(packet.cells[-1]))
        avoid |= {bank for bank in range(BANKS)
                  if self.free[bank] and not self.reserve_kept(bank)}
        return self.pick_cell(avoid, self.write_bank)

    def write_ready(self, sop=False, eop=False):
        # a full packet queue holds back only the cell that would complete a packet
        if eop and len(self.packets) >= PACKET_QUEUE_DEPTH:
            return False
        if self.stores_next(sop):
            return self.writer_cell(sop) is not None
        return self.reserve_kept()

    def write(self, data, nbytes, sop, eop, copies=1):
        if not self.write_ready(sop, eop):
            return False
        if not 1 <= nbytes <= CELL_BYTES:
            raise ProtocolError("cell byte count outside 1 to 64")
        if sop and self.open is not None:
            raise ProtocolError("sop inside an open packet")
        if not sop and self.open is None:
            raise ProtocolError("cell outside a packet")
        if sop and not 1 <= copies <= MAX_COPIES:
            raise ProtocolError("copies outside 1 to 8")

        if sop:
            self.open = OpenPacket(copies, [])
        packet = self.open
        packet.written += 1
        if packet.written == MAX_CELLS:
            self.checkers.fire(CHAIN_LENGTH)
            packet.truncated = True
            self.link_previous(packet, None)
        if not packet.truncated:
            self.store(packet, pad_cell(data[:CELL_BYTES]), nbytes)

        if eop:
            if not packet.truncated:
                self.link_previous(packet, None)
            self.packets.append(QueuedPacket(packet.cells, packet.copies, packet.bytes,
                                             packet.truncated))
            self.open = None
        return True

    def store(self, packet, data, nbytes):
        address = self.writer_cell(not packet.cells)
        self.allocate(address)
        self.write_bank = (bank_of(address) + 1) % BANKS
        self.data[address] = data
        if packet.cells:
            self.link_previous(packet, address)
        packet.cells.append(address)
        packet.bytes += nbytes
        packet.last_bytes = nbytes

    def link_previous(self, packet, next_address):
        # a cell's link entry is written once its successor, or its end, is known
        self.links[packet.cells[-1]] = LinkEntry(
            next=0 if next_address is None else next_address,
            bytes=packet.last_bytes,
            end=next_address is None,
            refs=packet.copies,
        )

    # command port

    def command_ready(self):
        return bool(self.packets)

    def command(self, data):
        if not self.packets:
            raise ProtocolError("no complete packet lacks a command")
        command = unpack_command(data) if isinstance(data, int) else data
        packet = self.packets[0]
        copy = packet.next_copy
        last = copy == packet.copies - 1

        if packet.truncated or command.drop:
            self.walk(packet.cells[0])
            descriptor = Descriptor(queue=command.queue, drop=True,
                                    truncated=packet.truncated, copy=copy)
        else:
            descriptor = self.forward(packet, command, copy, last)

        packet.next_copy += 1
        if last:
            self.packets.popleft()
        return pack_descriptor(descriptor)

    def forward(self, packet, command, copy, last):
        head = packet.cells[0]
        entry = self.links[head]
        successor = None if entry.end else entry.next
        cells, counts = rewrite_head(self.data[head], entry.bytes, command,
                                     self.templates[command.template])

        if last:
            first = self.rewrite_in_place(head, entry, cells, counts)
        else:
            first = self.rewrite_copy(head, successor, cells, counts)

        return Descriptor(
            head=first,
            queue=command.queue,
            bytes=packet.bytes + command.encapsulation,
            cells=len(packet.cells) - 1 + len(cells),
            copy=copy,
        )

    def rewrite_in_place(self, head, entry, cells, counts):
        if len(cells) == 1:
            self.data[head] = cells[0]
            self.links[head] = replace(entry, bytes=counts[0])
            return head

        new = self.pick_cell({bank_of(head)})
        if new is None:
            raise OutOfCells()
        self.allocate(new)
        self.data[new] = cells[0]
        self.links[new] = LinkEntry(next=head, bytes=counts[0], end=False, refs=1)
        self.data[head] = cells[1]
        self.links[head] = replace(entry, bytes=counts[1])
        return new

    def rewrite_copy(self, head, successor, cells, counts):
        # pick every new cell before changing anything, so a refusal has no effect
        tail = self.pick_cell(set() if successor is None else {bank_of(successor)})
        first = tail
        if tail is not None and len(cells) == 2:
            first = self.pick_cell({bank_of(tail)})
        if first is None:
            raise OutOfCells()

        self.allocate(tail)
        self.data[tail] = cells[-1]
        self.links[tail] = LinkEntry(next=0 if successor is None else successor,
                                     bytes=counts[-1], end=successor is None, refs=1)
        if len(cells) == 2:
            self.allocate(first)
            self.data[first] = cells[0]
            self.links[first] = LinkEntry(next=tail, bytes=counts[0], end=False, refs=1)
        self.decrement(head)
        return first

    # read port and drop walks

    def walk(self, head):
        cells = []
        address = head
        for position in range(MAX_CELLS):
            entry = self.links[address]
            last = entry.end or position == MAX_CELLS - 1
            if not entry.end and position == MAX_CELLS - 1:
                self.checkers.fire(CHAIN_LENGTH)
            cells.append((address, entry, last))
            self.decrement(address)
            if last:
                break
            address = entry.next
        return cells

    def read(self, head):
        cells = self.walk(head)
        return [OutputCell(self.data[address][:entry.bytes], entry.bytes, position == 0, last)
                for position, (address, entry, last) in enumerate(cells)]
