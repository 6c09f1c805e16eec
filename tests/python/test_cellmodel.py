# Cell model tests

import os
import sys
import zlib

import pytest

sys.path.append(os.path.join(os.path.dirname(__file__), '..', '..'))

from model.cellmodel import (  # noqa: E402
    CARD_DOWN, SYNC, Packet, QueuePacker, bank_of, descriptor, entry_of, make_control,
    make_header, pack_queue, parse_header, residue_entry, residue_from_entry, row_of,
)
from model.crc import crc8, crc32_fcs  # noqa: E402
from model.reassembly import check_cells_bit_exact  # noqa: E402


def reference_crc8(data):
    value = 0
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value


def reference_header(kind_type, cls, queue, sequence, first_valid, first, pad, fill):
    word = (kind_type << 62) | (cls << 60) | (queue << 50) | (sequence << 34)
    word |= (int(first_valid) << 33) | (first << 27) | (int(pad) << 26) | (fill << 20)
    body = (word >> 8).to_bytes(7, 'big')
    return body + bytes([reference_crc8(body)])


def reference_descriptor(length, port, port_seq, multicast):
    word = (length << 21) | (port << 18) | (port_seq << 6) | (int(multicast) << 5)
    return word.to_bytes(4, 'big')


def make_frame(length, seed):
    body = bytes([0x02, 0, 0, 0, 0, 0x05]) + bytes((seed * 7 + index) & 0xFF for index in range(length - 10))
    return body + zlib.crc32(body).to_bytes(4, 'little')


def fields(cell):
    header = parse_header(cell[:8])
    assert header['hec_ok']
    return header


# CRC-8 and FCS

def test_crc8_against_bitwise_reference():
    print('comparing crc8 with a bitwise CRC-8 (0x07)')
    assert reference_crc8(b'123456789') == 0xF4
    assert reference_crc8(b'\x01') == 0x07
    assert reference_crc8(b'\x80') == 0x89
    samples = [b'', b'\x00' * 7, b'\xff' * 7, bytes(range(7)), b'\x80\x00\x1c\x00\x00\x00\x00']
    samples += [bytes((seed * 37 + index * 11) & 0xFF for index in range(7)) for seed in range(64)]
    for sample in samples:
        assert crc8(sample) == reference_crc8(sample), sample.hex()


def test_crc8_reference_detects_bad_value():
    assert reference_crc8(b'123456789') != 0xF5
    assert crc8(b'123456789') != crc8(b'123456788')


def test_crc32_fcs_wire_order():
    body = bytes(range(60))
    assert crc32_fcs(body) == zlib.crc32(body).to_bytes(4, 'little')
    assert crc32_fcs(b'123456789') == bytes.fromhex('2639f4cb')


# Header layout

HEADER_CASES = [
    (0, 0, 0, 0, False, 0, False, 0),
    (0, 1, 5, 1, True, 4, False, 0),
    (1, 2, 1023, 65535, True, 63, False, 0),
    (0, 3, 63, 0x8001, False, 0, True, 63),
    (1, 0, 512, 0x5A5A, False, 0, True, 1),
]


@pytest.mark.parametrize('values', HEADER_CASES)
def test_header_layout(values):
    expected = reference_header(*values)
    assert make_header(*values) == expected
    parsed = parse_header(expected)
    assert parsed['hec_ok']
    names = ['type', 'cls', 'queue', 'sequence', 'first_valid', 'first', 'pad', 'fill']
    assert [parsed[name] for name in names] == list(values)


def test_header_hand_values():
    # Check bytes worked out by hand for unicast card 5, class 1, sequence 2, first 9
    header = make_header(0, 1, 5, 2, True, 9, False, 0)
    assert header[:7] == bytes([0x10, 0x14, 0x00, 0x0A, 0x48, 0x00, 0x00])
    assert header[7] == reference_crc8(header[:7])

    # Check a multicast flush header for group 1023, class 2, sequence 0x1234, fill 29
    header = make_header(1, 2, 1023, 0x1234, False, 0, True, 29)
    assert header[:7] == bytes([0x6F, 0xFC, 0x48, 0xD0, 0x05, 0xD0, 0x00])
    assert header[7] == reference_crc8(header[:7])


def test_header_check_fails_on_any_flipped_bit():
    header = make_header(1, 2, 1023, 65535, True, 63, False, 0)
    for bit in range(64):
        damaged = bytearray(header)
        damaged[bit // 8] ^= 0x80 >> (bit % 8)
        assert not parse_header(bytes(damaged))['hec_ok'], bit


# Descriptor

@pytest.mark.parametrize('length, port, port_seq, multicast', [
    (64, 0, 0, False), (65, 5, 4095, True), (2000, 3, 0x555, False), (1500, 1, 0xAAA, True),
])
def test_descriptor_layout(length, port, port_seq, multicast):
    packet = Packet(make_frame(length, port), port, port_seq, multicast)
    assert descriptor(packet) == reference_descriptor(length, port, port_seq, multicast)


def test_descriptor_hand_value():
    # 64 bytes, port 2, port_seq 7, unicast
    packet = Packet(make_frame(64, 1), 2, 7, False)
    assert descriptor(packet) == bytes([0x08, 0x08, 0x01, 0xC0])


@pytest.mark.parametrize('length', [60, 63, 2001])
def test_descriptor_refuses_illegal_length(length):
    packet = Packet(make_frame(length, 1), 0, 0, False)
    with pytest.raises(ValueError):
        descriptor(packet)


# Packing of one queue

def test_pack_64_65_124_2000_and_flush():
    print('packing 64, 65, 124 and 2000-byte frames into unicast card 5 class 1')
    packets = [Packet(make_frame(length, index), index, 10 + index, False)
               for index, length in enumerate([64, 65, 124, 2000])]
    stream = b''.join(reference_descriptor(len(packet.frame), packet.port, packet.port_seq, False)
                      + packet.frame for packet in packets)
    assert len(stream) == 2269

    packer = QueuePacker('unicast', 5, 1)
    emitted = [len(packer.add_packet(packet)) for packet in packets]
    assert emitted == [1, 1, 2, 31]
    assert packer.sequence == 35
    assert packer.residue == stream[2240:]
    assert len(packer.residue) == 29

    cells = pack_queue('unicast', 5, 1, packets + ['flush'])
    assert len(cells) == 36

    # Descriptors start at stream offsets 0, 68, 137 and 265
    starts = {0: 0, 1: 4, 2: 9, 4: 9}
    for index, cell in enumerate(cells[:35]):
        first_valid = index in starts
        expected = reference_header(0, 1, 5, index, first_valid, starts.get(index, 0), False, 0)
        assert cell[:8] == expected, index
        assert cell[8:] == stream[64 * index:64 * index + 64], index

    flush = cells[35]
    assert flush[:8] == reference_header(0, 1, 5, 35, False, 0, True, 29)
    assert flush[8:] == stream[2240:] + bytes(35)


def test_64_byte_frame_leaves_four_bytes():
    packet = Packet(make_frame(64, 3), 1, 0, False)
    packer = QueuePacker('unicast', 5, 0)
    cells = packer.add_packet(packet)
    assert len(cells) == 1
    assert cells[0] == reference_header(0, 0, 5, 0, True, 0, False, 0) + \
        reference_descriptor(64, 1, 0, False) + packet.frame[:60]
    assert packer.residue == packet.frame[60:]
    assert packer.sequence == 1


def test_frame_filling_whole_cells_leaves_no_residue():
    # A 124-byte frame and its descriptor fill exactly two cells
    packer = QueuePacker('unicast', 9, 0)
    cells = packer.add_packet(Packet(make_frame(124, 2), 0, 0, False))
    assert len(cells) == 2
    assert packer.residue == b''
    assert packer.flush() == []
    assert packer.sequence == 2
    more = packer.add_packet(Packet(make_frame(64, 4), 0, 1, False))
    assert fields(more[0])['sequence'] == 2
    assert (fields(more[0])['first_valid'], fields(more[0])['first']) == (True, 0)


def test_sixty_byte_frame_is_refused():
    # The specification's smallest frame is 64 bytes with FCS, so 60 bytes cannot be packed
    with pytest.raises(ValueError):
        QueuePacker('unicast', 5, 0).add_packet(Packet(make_frame(60, 1), 0, 0, False))


@pytest.mark.parametrize('first_length, offset', [(122, 62), (123, 63), (121, 61)])
def test_descriptor_straddles_cells(first_length, offset):
    first = Packet(make_frame(first_length, 1), 0, 0, True)
    second = Packet(make_frame(64, 2), 1, 0, True)
    cells = pack_queue('multicast', 700, 2, [first, second])
    second_descriptor = reference_descriptor(64, 1, 0, True)

    assert fields(cells[1])['first_valid'] and fields(cells[1])['first'] == offset
    assert cells[1][8 + offset:] == second_descriptor[:64 - offset]
    assert cells[2][8:8 + offset - 60] == second_descriptor[64 - offset:]
    assert not fields(cells[2])['first_valid'] and fields(cells[2])['first'] == 0
    assert [fields(cell)['queue'] for cell in cells] == [700] * 3
    assert all(fields(cell)['type'] == 1 and fields(cell)['cls'] == 2 for cell in cells)


def test_flush_pads_with_zero_and_sequence_continues():
    packer = QueuePacker('multicast', 77, 1)
    packer.add_packet(Packet(make_frame(64, 5), 2, 3, True))
    residue = packer.residue
    flush = packer.flush()
    assert len(flush) == 1
    assert flush[0] == reference_header(1, 1, 77, 1, False, 0, True, 4) + residue + bytes(60)
    assert packer.residue == b''
    assert packer.sequence == 2
    assert packer.flush() == []
    assert packer.sequence == 2

    # Start the next packet in a fresh cell at offset 0
    cells = packer.add_packet(Packet(make_frame(65, 6), 2, 4, True))
    assert fields(cells[0])['sequence'] == 2
    assert (fields(cells[0])['first_valid'], fields(cells[0])['first']) == (True, 0)


def test_flush_of_empty_queue_emits_nothing():
    packer = QueuePacker('unicast', 0, 0, sequence=17)
    assert packer.flush() == []
    assert packer.sequence == 17
    assert pack_queue('unicast', 0, 0, ['flush', 'flush']) == []


@pytest.mark.parametrize('start, expected', [(65535, [65535, 0]), (32767, [32767, 32768]), (255, [255, 256])])
def test_sequence_carries_and_wraps_at_16_bits(start, expected):
    packer = QueuePacker('unicast', 1, 0, sequence=start)
    cells = packer.add_packet(Packet(make_frame(124, 1), 0, 0, False))
    assert [fields(cell)['sequence'] for cell in cells] == expected
    assert packer.sequence == (expected[1] + 1) % 65536


def test_start_from_given_residue_and_discard():
    residue = bytes(range(1, 11))
    packer = QueuePacker('unicast', 3, 0, sequence=4, residue=residue)
    packet = Packet(make_frame(64, 9), 0, 0, False)
    cells = packer.add_packet(packet)
    assert cells[0] == reference_header(0, 0, 3, 4, True, 10, False, 0) + residue + \
        reference_descriptor(64, 0, 0, False) + packet.frame[:50]

    packer.discard_residue()
    assert packer.residue == b''
    assert packer.flush() == []
    cells = packer.add_packet(packet)
    assert (fields(cells[0])['sequence'], fields(cells[0])['first']) == (5, 0)


def test_two_classes_of_one_card_are_independent():
    print('interleaving class 0 and class 1 of card 5')
    class0 = QueuePacker('unicast', 5, 0)
    class1 = QueuePacker('unicast', 5, 1)
    cells = []
    for index in range(6):
        packer = class0 if index % 2 == 0 else class1
        cells += packer.add_packet(Packet(make_frame(100 + index, index), 0, index, False))
    cells += class0.flush() + class1.flush()

    sequences = {0: [], 1: []}
    for cell in cells:
        header = fields(cell)
        assert header['queue'] == 5
        sequences[header['cls']].append(header['sequence'])
    assert sequences[0] == list(range(len(sequences[0])))
    assert sequences[1] == list(range(len(sequences[1])))
    assert check_cells_bit_exact(cells) == []

    # Number both classes from one counter
    shared = [rewrite(cell, sequence=index) for index, cell in enumerate(cells)]
    assert check_cells_bit_exact(shared)


def test_three_classes_of_one_card_are_independent():
    print('interleaving classes 0, 1 and 2 of card 5')
    packers = [QueuePacker('unicast', 5, cls) for cls in range(3)]
    cells = []
    for index in range(9):
        cells += packers[index % 3].add_packet(Packet(make_frame(100 + index, index), 0, index, False))
    for packer in packers:
        cells += packer.flush()

    sequences = {0: [], 1: [], 2: []}
    for cell in cells:
        header = fields(cell)
        assert header['queue'] == 5
        sequences[header['cls']].append(header['sequence'])
    assert all(sequences[cls] == list(range(len(sequences[cls]))) for cls in range(3))
    assert sequences[2]
    assert check_cells_bit_exact(cells) == []

    # Move class 2 cells into class 1, which breaks the class 1 sequence
    moved = [rewrite(cell, cls=1) if fields(cell)['cls'] == 2 else cell for cell in cells]
    assert check_cells_bit_exact(moved)


def test_class_2_residue_entries():
    print('placing the class 2 queues of cards 0, 1, 2 and 63')
    assert [entry_of('unicast', card, 2) for card in (0, 1, 2, 63)] == [1152, 1153, 1154, 1215]
    assert [(bank_of(entry), row_of(entry)) for entry in (1152, 1153, 1154, 1215)] == \
        [(0, 384), (1, 384), (2, 384), (0, 405)]
    with pytest.raises(ValueError):
        entry_of('unicast', 5, 3)
    with pytest.raises(ValueError):
        bank_of(1216)


# Bit-exact check negatives

def bit_exact_stream():
    packets = [Packet(make_frame(length, index), 1, index, False)
               for index, length in enumerate([64, 200, 97, 64])]
    return pack_queue('unicast', 12, 0, packets + ['flush'])


def rewrite(cell, **changes):
    header = parse_header(cell[:8])
    header.pop('hec_ok')
    header.update(changes)
    return make_header(**header) + cell[8:]


def test_bit_exact_clean_stream_passes():
    assert check_cells_bit_exact(bit_exact_stream()) == []


@pytest.mark.parametrize('damage', ['first', 'fill', 'pad_byte', 'hec', 'first_valid'])
def test_bit_exact_catches_damage(damage):
    cells = bit_exact_stream()
    last = len(cells) - 1
    if damage == 'first':
        cells[1] = rewrite(cells[1], first=fields(cells[1])['first'] + 1)
    elif damage == 'fill':
        cells[last] = rewrite(cells[last], fill=fields(cells[last])['fill'] + 1)
    elif damage == 'pad_byte':
        cells[last] = cells[last][:71] + b'\x01'
    elif damage == 'hec':
        cells[2] = cells[2][:7] + bytes([cells[2][7] ^ 1]) + cells[2][8:]
    else:
        cells[0] = rewrite(cells[0], first_valid=False, first=0)
    assert check_cells_bit_exact(cells), damage


# Entries, banks and rows

def test_entry_numbering():
    assert [entry_of('multicast', group, cls) for group, cls in [(0, 0), (5, 2), (1023, 1)]] == [0, 5, 1023]
    assert entry_of('unicast', 0, 0) == 1024
    assert entry_of('unicast', 5, 0) == 1029
    assert entry_of('unicast', 6, 0) == 1030
    assert entry_of('unicast', 5, 1) == 1093
    assert entry_of('unicast', 63, 1) == 1151
    assert entry_of('unicast', 63, 2) == 1215
    for entry, bank, row in [(5, 2, 1), (6, 0, 2), (1029, 0, 343), (1030, 1, 343), (1151, 2, 383), (1215, 0, 405)]:
        assert (bank_of(entry), row_of(entry)) == (bank, row), entry


@pytest.mark.parametrize('classes, highest_row', [(2, 383), (3, 405)])
def test_every_entry_has_its_own_bank_row(classes, highest_row):
    entries = [entry_of('multicast', group, 0) for group in range(1024)]
    entries += [entry_of('unicast', card, cls) for cls in range(classes) for card in range(64)]
    assert len(entries) == len(set(entries)) == 1024 + 64 * classes
    places = {(bank_of(entry), row_of(entry)) for entry in entries}
    assert len(places) == len(entries)
    assert max(row for _, row in places) == highest_row
    assert all(0 <= bank < 3 and row < 512 for bank, row in places)


def test_residue_entry_layout():
    residue = bytes(range(0x40, 0x40 + 63))
    value = residue_entry(residue)
    for index, byte in enumerate(residue):
        assert (value >> (504 - 8 * index)) & 0xFF == byte
    assert value & 0xFF == 63
    assert residue_from_entry(value) == residue

    assert residue_entry(b'\x01\x02') == (0x01 << 504) | (0x02 << 496) | 2
    assert residue_entry(b'') == 0
    assert residue_from_entry(0) == b''


# Control cells

@pytest.mark.parametrize('opcode, card, epoch', [(SYNC, 0, 7), (CARD_DOWN, 12, 3), (CARD_DOWN, 63, 255)])
def test_control_cell_layout(opcode, card, epoch):
    cell = make_control(opcode, card, epoch)
    assert len(cell) == 72
    word = (2 << 62) | (opcode << 56) | (card << 50) | (epoch << 42)
    body = (word >> 8).to_bytes(7, 'big')
    assert cell[:8] == body + bytes([reference_crc8(body)])
    assert cell[8:] == bytes(64)


def test_control_hand_value():
    # SYNC, epoch 7: 0x80 0x00 0x1C then zeros
    assert make_control(SYNC, 0, 7)[:7] == bytes([0x80, 0x00, 0x1C, 0, 0, 0, 0])
    assert make_control(CARD_DOWN, 12, 3)[:7] == bytes([0x81, 0x30, 0x0C, 0, 0, 0, 0])
    assert (SYNC, CARD_DOWN) == (0, 1)
