import random

import pytest

import pb_model as model
import pb_schedule as schedule
from pb_model import Command, Descriptor, Edit

ETHERNET = 14
TTL_OFFSET = ETHERNET + 8
CHECKSUM_WORD = (ETHERNET + 10) // 2


def fold(words):
    total = sum(words)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    words = [header[i] << 8 | header[i + 1] for i in range(0, 20, 2) if i != 10]
    return ~fold(words) & 0xFFFF


def ipv4_cell(rng, ttl):
    cell = bytearray(rng.randrange(256) for _ in range(model.CELL_BYTES))
    header = cell[ETHERNET:ETHERNET + 20]
    header[0] = 0x45
    header[8] = ttl
    checksum = ipv4_checksum(header)
    header[10:12] = checksum.to_bytes(2, "big")
    cell[ETHERNET:ETHERNET + 20] = header
    return bytes(cell)


def template_bytes(seed):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(model.CELL_BYTES))


# checksum

def test_checksum_update_matches_recomputation_across_zero():
    others = 0xCD7A
    checksum = ~fold([others, 0x5555]) & 0xFFFF
    assert checksum == 0xDD2F
    updated = model.checksum_update(checksum, 0x5555, 0x3285)
    assert updated == ~fold([others, 0x3285]) & 0xFFFF == 0x0000


@pytest.mark.parametrize("seed", range(8))
@pytest.mark.parametrize("ttl", [0, 1, 2, 64, 255])
def test_ttl_decrement_checksum(seed, ttl):
    rng = random.Random(seed)
    head = ipv4_cell(rng, ttl)
    command = Command(ttl_enable=True, ttl_offset=TTL_OFFSET, checksum_word=CHECKSUM_WORD)
    cells, counts = model.rewrite_head(head, 64, command, bytes(64))
    assert counts == [64]

    header = cells[0][ETHERNET:ETHERNET + 20]
    assert header[8] == max(ttl - 1, 0)
    assert int.from_bytes(header[10:12], "big") == ipv4_checksum(header)
    if ttl == 0:
        assert cells[0] == head


def test_ttl_in_low_byte_of_word():
    rng = random.Random(11)
    block = bytearray(rng.randrange(256) for _ in range(20))
    block[9] = 17
    block[10:12] = b"\0\0"
    checksum = ~fold([block[i] << 8 | block[i + 1] for i in range(0, 20, 2)]) & 0xFFFF
    block[10:12] = checksum.to_bytes(2, "big")
    head = bytes(ETHERNET) + bytes(block) + bytes(30)

    command = Command(ttl_enable=True, ttl_offset=ETHERNET + 9, checksum_word=CHECKSUM_WORD)
    cells, _ = model.rewrite_head(head, 64, command, bytes(64))
    result = cells[0][ETHERNET:ETHERNET + 20]
    assert result[9] == 16
    assert fold([result[i] << 8 | result[i + 1] for i in range(0, 20, 2)]) == 0xFFFF


def test_ttl_inside_checksum_word_is_protocol_error():
    command = Command(ttl_enable=True, ttl_offset=25, checksum_word=12)
    with pytest.raises(model.ProtocolError):
        model.rewrite_head(bytes(64), 64, command, bytes(64))


def test_edits_apply_in_order_before_ttl():
    head = ipv4_cell(random.Random(3), 9)
    edits = (Edit(TTL_OFFSET, 40), Edit(0, 0xAA), Edit(TTL_OFFSET, 30), Edit(63, 0x55))
    command = Command(ttl_enable=True, ttl_offset=TTL_OFFSET, checksum_word=CHECKSUM_WORD,
                      edits=edits)
    cells, counts = model.rewrite_head(head, 40, command, bytes(64))
    assert counts == [40]
    assert cells[0][0] == 0xAA
    assert cells[0][TTL_OFFSET] == 29
    assert cells[0][40:] == bytes(24)


# prepend

SPLITS = {
    (0, 1): [1], (0, 64): [64],
    (1, 1): [2], (1, 64): [64, 1],
    (63, 1): [64], (63, 64): [64, 63],
    (64, 1): [64, 1], (64, 64): [64, 64],
}


@pytest.mark.parametrize("length, head_bytes", sorted(SPLITS))
def test_prepend_split(length, head_bytes):
    template = template_bytes(1)
    head = template_bytes(2)
    cells, counts = model.rewrite_head(head, head_bytes, Command(encapsulation=length), template)
    assert counts == SPLITS[length, head_bytes]
    joined = b"".join(cell[:count] for cell, count in zip(cells, counts))
    assert joined == template[:length] + head[:head_bytes]


def load(buffer, index, template):
    buffer.load_template(index, 0, template[:32])
    buffer.load_template(index, 1, template[32:])


def write_packet(buffer, cells, copies=1):
    for position, (data, count) in enumerate(cells):
        assert buffer.write(data, count, position == 0, position == len(cells) - 1, copies)


def read_bytes(buffer, head):
    output = buffer.read(head)
    assert output[0].sop and output[-1].eop
    assert not any(cell.eop for cell in output[:-1])
    return b"".join(cell.data for cell in output), [cell.bytes for cell in output]


@pytest.mark.parametrize("length, head_bytes", sorted(SPLITS))
def test_prepend_in_place_and_copy_on_write(length, head_bytes):
    buffer = model.PacketBuffer()
    template = template_bytes(5)
    load(buffer, 9, template)
    head = template_bytes(6)
    tail = template_bytes(7)
    write_packet(buffer, [(head, head_bytes), (tail, 10)], copies=2)

    command = Command(template=9, encapsulation=length, queue=3)
    expected = template[:length] + head[:head_bytes] + tail[:10]
    descriptors = [model.unpack_descriptor(buffer.command(model.pack_command(command)))
                   for _ in range(2)]
    for copy, descriptor in enumerate(descriptors):
        assert descriptor == Descriptor(head=descriptor.head, queue=3, bytes=len(expected),
                                        cells=1 + len(SPLITS[length, head_bytes]), copy=copy)
    for descriptor in descriptors:
        data, counts = read_bytes(buffer, descriptor.head)
        assert data == expected
        assert counts == SPLITS[length, head_bytes] + [10]
    assert buffer.free_cells() == model.CELLS
    assert buffer.checkers.flags == [False] * model.CHECKERS


# multicast counts

def test_multicast_cells_freed_once():
    buffer = model.PacketBuffer()
    template = template_bytes(8)
    load(buffer, 1, template)
    cells = [(template_bytes(20 + i), count) for i, count in enumerate((64, 64, 10))]
    write_packet(buffer, cells, copies=4)
    body = b"".join(data[:count] for data, count in cells)

    first = model.unpack_descriptor(buffer.command(Command(template=1, encapsulation=20)))
    assert read_bytes(buffer, first.head)[0] == template[:20] + body
    dropped = model.unpack_descriptor(buffer.command(Command(drop=True)))
    assert dropped.drop and dropped.head == 0 and dropped.cells == 0
    plain = model.unpack_descriptor(buffer.command(Command()))
    last = model.unpack_descriptor(buffer.command(Command(template=1, encapsulation=8)))
    assert last.copy == 3 and last.cells == 4

    assert read_bytes(buffer, last.head)[0] == template[:8] + body
    assert model.CELLS - buffer.free_cells() == 3
    assert read_bytes(buffer, plain.head)[0] == body
    assert buffer.free_cells() == model.CELLS
    assert buffer.checkers.flags == [False] * model.CHECKERS


def test_multicast_random_orders():
    rng = random.Random(2024)
    buffer = model.PacketBuffer()
    template = template_bytes(9)
    load(buffer, 0, template)
    for _ in range(200):
        count = rng.randint(1, 5)
        copies = rng.randint(1, 8)
        cells = [(template_bytes(rng.randrange(1000)), 64 if i < count - 1 else rng.randint(1, 64))
                 for i in range(count)]
        write_packet(buffer, cells, copies)
        body = b"".join(data[:nbytes] for data, nbytes in cells)

        pending = []
        for _ in range(copies):
            length = rng.choice((0, 0, 1, 20, 63, 64))
            drop = rng.random() < 0.2
            word = buffer.command(Command(drop=drop, encapsulation=length))
            descriptor = model.unpack_descriptor(word)
            if not drop:
                pending.append((descriptor, template[:length] + body))
            if pending and rng.random() < 0.5:
                descriptor, expected = pending.pop(rng.randrange(len(pending)))
                assert read_bytes(buffer, descriptor.head)[0] == expected
        rng.shuffle(pending)
        for descriptor, expected in pending:
            assert read_bytes(buffer, descriptor.head)[0] == expected
        assert buffer.free_cells() == model.CELLS
    assert buffer.checkers.flags == [False] * model.CHECKERS


def test_second_read_fires_reference_count():
    buffer = model.PacketBuffer()
    write_packet(buffer, [(bytes(64), 64), (bytes(64), 5)])
    descriptor = model.unpack_descriptor(buffer.command(Command()))
    buffer.read(descriptor.head)
    output = buffer.read(descriptor.head)
    assert len(output) == 2 and output[-1].eop
    assert buffer.checkers.flags == [False, False, True]
    assert buffer.checkers.first_word() == 3
    assert buffer.checkers.counts_word() == 1 << 16


# truncation and reserve

@pytest.mark.parametrize("length", [64, 70])
def test_truncation(length):
    buffer = model.PacketBuffer()
    write_packet(buffer, [(bytes(64), 64)] * length, copies=2)
    assert model.CELLS - buffer.free_cells() == 63
    assert buffer.checkers.flags == [True, False, False]
    for copy in range(2):
        descriptor = model.unpack_descriptor(buffer.command(Command(queue=7)))
        assert descriptor == Descriptor(queue=7, drop=True, truncated=True, copy=copy)
    assert buffer.free_cells() == model.CELLS
    assert buffer.checkers.counts == [0, 0, 0]


@pytest.mark.parametrize("length", [63, 64, 65])
def test_chain_limit_boundary(length):
    buffer = model.PacketBuffer()
    cells = [(template_bytes(40 + i), 64) for i in range(length)]
    write_packet(buffer, cells, copies=2)
    stored = min(length, model.MAX_CELLS - 1)
    assert buffer.open is None
    assert model.CELLS - buffer.free_cells() == stored

    address = buffer.packets[0].cells[0]
    chain = 1
    while not buffer.links[address].end:
        address = buffer.links[address].next
        chain += 1
        assert chain < model.MAX_CELLS
    assert chain == stored
    assert buffer.checkers.flags == [length >= model.MAX_CELLS, False, False]

    body = b"".join(data for data, _ in cells[:stored])
    for copy in range(2):
        descriptor = model.unpack_descriptor(buffer.command(Command(queue=5)))
        if length < model.MAX_CELLS:
            assert descriptor.cells == stored and not descriptor.drop
            data, counts = read_bytes(buffer, descriptor.head)
            assert data == body and len(counts) == stored
        else:
            assert descriptor == Descriptor(queue=5, drop=True, truncated=True, copy=copy)
    assert buffer.free_cells() == model.CELLS
    assert buffer.checkers.counts == [0, 0, 0]


def hold_free_cells(buffer, keep):
    # cells taken here stand for packets outside the case
    for bank, count in enumerate(keep):
        while len(buffer.free[bank]) > count:
            buffer.allocate(max(buffer.free[bank]))


def three_and_one(buffer):
    template = template_bytes(13)
    load(buffer, 3, template)
    head = template_bytes(14)
    write_packet(buffer, [(head, 64)])
    write_packet(buffer, [(bytes(64), 64)] * 3)
    assert model.bank_of(buffer.packets[0].cells[0]) == 0
    hold_free_cells(buffer, (4, 1, 0, 0))
    assert buffer.write(template_bytes(15), 64, True, False)
    assert [len(cells) for cells in buffer.free] == [3, 1, 0, 0]
    return template[:20] + head


def test_writer_keeps_reserve_after_take():
    buffer = model.PacketBuffer()
    expected = three_and_one(buffer)
    second = template_bytes(16)
    assert not buffer.write(second, 64, False, True)
    assert [len(cells) for cells in buffer.free] == [3, 1, 0, 0]

    # the oldest prepend puts N in bank 1, away from H
    descriptor = model.unpack_descriptor(buffer.command(Command(template=3, encapsulation=20)))
    assert model.bank_of(descriptor.head) == 1
    assert read_bytes(buffer, descriptor.head)[0] == expected
    assert not buffer.write(second, 64, False, True)

    padding = model.unpack_descriptor(buffer.command(Command()))
    read_bytes(buffer, padding.head)
    assert buffer.write(second, 64, False, True)
    last = model.unpack_descriptor(buffer.command(Command()))
    assert read_bytes(buffer, last.head)[0] == template_bytes(15) + second
    assert buffer.free_cells() == 9
    assert buffer.checkers.flags == [False] * model.CHECKERS


def test_three_cells_in_one_bank_strand_prepend():
    buffer = model.PacketBuffer()
    three_and_one(buffer)
    buffer.allocate(min(buffer.free[1]))
    with pytest.raises(model.OutOfCells):
        buffer.command(Command(template=3, encapsulation=20))


def test_full_buffer_still_serves_commands():
    buffer = model.PacketBuffer()
    template = template_bytes(4)
    load(buffer, 2, template)
    written = 0
    while buffer.write(bytes(64), 64, written % 60 == 0, written % 60 == 59, 8):
        written += 1
    assert written == 1020
    assert buffer.free_cells() == model.RESERVE_CELLS

    heads = []
    for _ in range(8):
        try:
            word = buffer.command(Command(template=2, encapsulation=64))
        except model.OutOfCells:
            buffer.read(heads.pop(0))
            word = buffer.command(Command(template=2, encapsulation=64))
        heads.append(model.unpack_descriptor(word).head)
    for head in heads:
        data, counts = read_bytes(buffer, head)
        assert data == template + bytes(60 * 64) and len(counts) == 61
    assert buffer.free_cells() == model.RESERVE_CELLS + 60


def test_packet_queue_full_holds_completion():
    buffer = model.PacketBuffer()
    for _ in range(model.PACKET_QUEUE_DEPTH):
        write_packet(buffer, [(bytes(64), 64)])
    assert buffer.write(bytes(64), 64, True, False)
    assert not buffer.write(bytes(64), 64, False, True)
    buffer.command(Command())
    assert buffer.write(bytes(64), 64, False, True)


# descriptor and command formats

def test_descriptor_fields():
    descriptor = Descriptor(head=0x3A5, queue=0xC3, bytes=4096, cells=64, copy=5)
    assert model.pack_descriptor(descriptor) == 0x52040030FA5
    dropped = Descriptor(queue=1, drop=True, truncated=True, copy=7)
    assert model.pack_descriptor(dropped) == (1 << 10) | (1 << 38) | (1 << 39) | (7 << 40)
    assert model.unpack_descriptor(model.pack_descriptor(descriptor)) == descriptor
    assert model.pack_descriptor(descriptor) >> 43 == 0


def test_command_fields():
    command = Command(drop=True, queue=0x12, template=63, encapsulation=64, ttl_enable=True,
                      ttl_offset=22, checksum_word=12, edits=(Edit(5, 0xAB), Edit(63, 0xFF)))
    assert model.pack_command(command) == 0x1FFFD58A98B607E25
    assert model.unpack_command(0x1FFFD58A98B607E25) == command

    six = tuple(Edit(i, i + 1) for i in range(6))
    word = model.pack_command(Command(edits=six)) | 7 << 34
    assert model.unpack_command(word).edits == six
    assert model.unpack_command(word | 0x7F << 121) == Command(edits=six)


def test_link_entry_fields():
    entry = model.LinkEntry(next=0x2FF, bytes=64, end=True, refs=8)
    assert model.pack_link(entry) == 0x2FF | 64 << 10 | 1 << 17 | 8 << 18
    assert model.unpack_link(model.pack_link(entry)) == entry


# checkers and reset

def test_checker_first_failure_and_counts():
    checkers = model.Checkers()
    checkers.fire(model.DOUBLE_ALLOCATION)
    for _ in range(3):
        checkers.fire(model.REFERENCE_COUNT)
    for _ in range(300):
        checkers.fire(model.DOUBLE_ALLOCATION)
    assert checkers.first_word() == 2
    assert checkers.counts_word() == 255 << 8 | 2 << 16
    assert checkers.status_word() == 0b110

    checkers.cycle(fired=[model.DOUBLE_ALLOCATION], clear_mask=0b010)
    assert checkers.flags[model.DOUBLE_ALLOCATION]
    assert checkers.counts[model.DOUBLE_ALLOCATION] == 0
    assert checkers.first_word() == 2
    checkers.clear(0b110)
    assert checkers.first_word() == 0 and checkers.status_word() == 0


def test_core_reset_keeps_templates():
    buffer = model.PacketBuffer()
    template = template_bytes(12)
    load(buffer, 5, template)
    write_packet(buffer, [(bytes(64), 64)] * 3)
    buffer.inject(0b111)
    buffer.reset()
    assert buffer.free_cells() == model.CELLS
    assert not buffer.command_ready()
    assert buffer.checkers.status_word() == 0
    assert buffer.templates[5] == template


# bank scheduling

def test_schedule_meets_rate():
    policy = schedule.STEERED_URGENT
    stats = schedule.run_mix(policy, cycles=12000, warmup=1000)
    assert stats.lost_pct <= schedule.LOST_LIMIT_PCT
    assert stats.cells_in == stats.cells_out == stats.cycles

    for alignment in [(0, 0, 0), (1, 3, 5), (0, 7, 2)]:
        stats = schedule.run_fixed(policy, *alignment, cycles=1600, warmup=600)
        assert stats.lost == 0
        assert stats.cells_in == stats.cells_out == stats.cycles


def test_deep_queue_prefetch_keeps_slots():
    # commands 20 cycles late keep about ten packets waiting, every head prefetched
    behind = schedule.run_deep(schedule.BEHIND_ALL, 0, 20, 3, cycles=3000, warmup=1000)
    assert behind.lost_head > 0 and behind.lost_pct > schedule.LOST_LIMIT_PCT
    assert behind.captured == 0

    for alignment in [(0, 20, 3), (0, 18, 1), (1, 21, 5)]:
        stats = schedule.run_deep(schedule.AS_BUILT, *alignment, cycles=3000, warmup=1000)
        assert stats.captured == 0 and stats.prefetched > 0
        assert 9 <= stats.waiting_mean <= 12
        assert stats.lost == 0
        assert stats.cells_in == stats.cells_out == stats.cycles

    stats = schedule.run_deep_mix(schedule.AS_BUILT, cycles=12000, warmup=2000)
    assert stats.captured == 0
    assert stats.lost_pct <= schedule.LOST_LIMIT_PCT
