# Reference model smoke tests

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..'))

from model.cellmodel import (  # noqa: E402
    CARD_DOWN, SYNC, Packet, QueuePacker, make_control, make_header, pack_queue, parse_header,
    residue_entry, residue_from_entry,
)
from model.crc import crc8, crc32_fcs  # noqa: E402
from model.reassembly import (  # noqa: E402
    FarEnd, SentPacket, check_cells_bit_exact, check_delivery,
)
from model.segmenter import run_case  # noqa: E402
from model.stimulus import expected_packets, generate, read_case, write_case  # noqa: E402

CASES = os.path.join(os.path.dirname(__file__), '..', 'cases')


def frame(length, seed, destination=b'\x02\0\0\0\0\x05'):
    body = destination + bytes((seed + index) & 0xFF for index in range(length - 10))
    return body + crc32_fcs(body)


def test_check_values():
    print('checking CRC check values')
    assert crc8(b'123456789') == 0xF4
    assert crc32_fcs(b'123456789') == bytes.fromhex('2639f4cb')


def test_header_round_trip():
    header = make_header(1, 1, 1023, 65535, True, 63, False, 0)
    fields = parse_header(header)
    assert fields == {'type': 1, 'cls': 1, 'queue': 1023, 'sequence': 65535, 'first_valid': True,
                      'first': 63, 'pad': False, 'fill': 0, 'hec_ok': True}
    damaged = bytes([header[0] ^ 0x20]) + header[1:]
    assert not parse_header(damaged)['hec_ok']


def test_packing_and_far_end():
    print('packing two packets with a flush and rebuilding them')
    first = Packet(frame(64, 1), 0, 7, False)
    second = Packet(frame(97, 2), 3, 9, False)
    cells = pack_queue('unicast', 5, 0, [first, second, 'flush'])
    assert len(cells) == 3
    headers = [parse_header(cell[:8]) for cell in cells]
    assert [header['sequence'] for header in headers] == [0, 1, 2]
    assert (headers[1]['first_valid'], headers[1]['first']) == (True, 4)
    assert (headers[2]['pad'], headers[2]['fill']) == (True, 169 - 128)

    far_end = FarEnd({})
    for cell in cells:
        far_end.receive(cell)
    assert far_end.delivered(5) == [first, second]
    assert far_end.errors == []


def test_residue_entry():
    residue = bytes(range(1, 40))
    value = residue_entry(residue)
    assert value & 0x3F == 39
    assert (value >> 504) & 0xFF == 1
    assert residue_from_entry(value) == residue


def test_bit_exact_catches_one_flipped_bit():
    print('flipping one header bit in a clean stream')
    packer = QueuePacker('multicast', 9, 1)
    cells = []
    for number in range(4):
        cells += packer.add_packet(Packet(frame(128, number), 1, number, True))
    cells += packer.flush()
    assert check_cells_bit_exact(cells) == []
    header = parse_header(cells[2][:8])
    header.pop('hec_ok')
    header['first'] ^= 1
    bad = cells[:2] + [make_header(**header) + cells[2][8:]] + cells[3:]
    assert check_cells_bit_exact(bad)


def test_packing_order_swap_is_reordered():
    print('packing two packets of one port in the wrong order')
    first = Packet(frame(64, 1), 2, 0, False)
    second = Packet(frame(64, 2), 2, 1, False)
    sent = [SentPacket(first, 'unicast', 5, 0), SentPacket(second, 'unicast', 5, 0)]
    cells = pack_queue('unicast', 5, 0, [second, first, 'flush'])
    report = check_delivery(sent, cells, {})
    assert report.reordered and not report.lost and not report.ok


def test_card_down_withholds_multicast_until_sync():
    groups = {4: (1 << 3) | (1 << 8)}
    packer = QueuePacker('multicast', 4, 0)
    packets = [Packet(frame(64, number), 0, number, True) for number in range(3)]
    cells = [make_control(CARD_DOWN, 8, 0)]
    cells += packer.add_packet(packets[0]) + packer.add_packet(packets[1])
    cells += [make_control(SYNC, 0, 1)]
    cells += packer.add_packet(packets[2]) + packer.flush()
    sent = [SentPacket(packet, 'multicast', 4, 0) for packet in packets]
    report = check_delivery(sent, cells, groups)
    assert len(report.withheld) == 1
    assert report.ok


def test_cases_pack_and_check_clean():
    for name in ('short_mix', 'alternating', 'multicast_class'):
        print(f'checking {name}.case through the ideal segmenter')
        case = read_case(os.path.join(CASES, f'{name}.case'))
        cells = run_case(case)
        assert check_cells_bit_exact(cells) == []
        assert check_delivery(expected_packets(case), cells, case.groups).ok


def test_case_file_round_trip(tmp_path):
    case = generate(7, 20, 'mixed')
    path = tmp_path / 'round.case'
    write_case(path, case)
    again = read_case(path)
    assert again.frames == case.frames
    assert again.groups == case.groups and again.class_map == case.class_map
