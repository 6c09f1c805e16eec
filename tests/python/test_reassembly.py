# Far-end reassembly tests

import os
import sys
import zlib

sys.path.append(os.path.join(os.path.dirname(__file__), '..', '..'))

from model.cellmodel import (  # noqa: E402
    CARD_DOWN, SYNC, Packet, QueuePacker, make_control, make_credit, make_header, pack_queue,
    parse_credit, parse_header,
)
from model.crc import crc8  # noqa: E402
from model.reassembly import FarEnd, SentPacket, check_delivery  # noqa: E402

GROUPS = {7: (1 << 1) | (1 << 2) | (1 << 40), 9: 1 << 63, 1023: (1 << 64) - 1}
GROUP_CLASS = {7: 1, 9: 0, 1023: 2}


def make_frame(length, seed):
    body = bytes([0x02, 0, 0, 0, 0, seed & 0xFF]) + bytes((seed * 13 + index) & 0xFF for index in range(length - 10))
    return body + zlib.crc32(body).to_bytes(4, 'little')


def rewrite(cell, **changes):
    header = parse_header(cell[:8])
    header.pop('hec_ok')
    header.update(changes)
    return make_header(**header) + cell[8:]


def key(packet):
    return (packet.port, packet.port_seq, packet.frame)


class Traffic:
    def __init__(self):
        self.sent = []
        self.queues = {}
        self.port_seq = [0] * 6

    def send(self, kind, dest, cls, length, port):
        packet = Packet(make_frame(length, len(self.sent) + 1), port, self.port_seq[port], kind == 'multicast')
        self.port_seq[port] += 1
        self.sent.append(SentPacket(packet, kind, dest, cls))
        self.queues.setdefault((kind, dest, cls), []).append(packet)
        return packet

    def cells(self, queue):
        kind, dest, cls = queue
        return pack_queue(kind, dest, cls, self.queues[queue] + ['flush'])

    def interleaved(self):
        streams = [self.cells(queue) for queue in self.queues]
        cells = []
        while any(streams):
            for stream in streams:
                if stream:
                    cells.append(stream.pop(0))
        return cells


def mixed_traffic():
    traffic = Traffic()
    lengths = [64, 65, 200, 2000, 97, 124, 1500, 64, 333, 70]
    for index, length in enumerate(lengths):
        port = index % 6
        traffic.send('multicast', 7, 1, length, port)
        traffic.send('unicast', 1, 0, min(length + 3, 2000), port)
        traffic.send('unicast', 5, 1, 130 - index, port)
        if index % 3 == 0:
            traffic.send('multicast', 9, 0, length, port)
        if index % 4 == 0:
            traffic.send('multicast', 1023, 2, 64 + index, port)
    return traffic


def group7_only():
    traffic = Traffic()
    for index, length in enumerate([200, 90, 64, 150]):
        traffic.send('multicast', 7, 1, length, index % 2)
    return traffic


def assert_faulty(report, *lists):
    print('report:', report)
    assert not report.ok
    for name in lists:
        assert getattr(report, name), name


# Clean streams

def test_clean_stream_delivers_every_copy():
    print('rebuilding mixed unicast and multicast traffic for every member')
    traffic = mixed_traffic()
    cells = traffic.interleaved()
    report = check_delivery(traffic.sent, cells, GROUPS)
    assert report.ok, report
    assert report.errors == [] and report.withheld == []

    far_end = FarEnd(GROUPS)
    for cell in cells:
        far_end.receive(cell)
    assert far_end.errors == []

    expected = {card: [] for card in range(64)}
    for sent in traffic.sent:
        if sent.kind == 'unicast':
            expected[sent.dest].append(key(sent.packet))
        else:
            for card in range(64):
                if GROUPS[sent.dest] >> card & 1:
                    expected[card].append(key(sent.packet))
    copies = 0
    for card in range(64):
        assert sorted(key(packet) for packet in far_end.delivered(card)) == sorted(expected[card]), card
        copies += len(expected[card])
    assert copies == report.expected == report.delivered
    assert copies > 64 * 3


def test_queue_order_kept_per_card():
    traffic = mixed_traffic()
    far_end = FarEnd(GROUPS)
    for cell in traffic.interleaved():
        far_end.receive(cell)
    group7 = [key(packet) for packet in traffic.queues[('multicast', 7, 1)]]
    for card in (1, 2, 40):
        delivered = [key(packet) for packet in far_end.delivered(card) if packet.multicast]
        assert [item for item in delivered if item in group7] == group7


def test_no_cells_means_every_copy_lost():
    traffic = group7_only()
    report = check_delivery(traffic.sent, [], GROUPS)
    assert_faulty(report, 'lost')
    assert len(report.lost) == 4 * 3


# One planted fault each

def test_lost_cell():
    traffic = group7_only()
    cells = traffic.cells(('multicast', 7, 1))
    report = check_delivery(traffic.sent, cells[:2] + cells[3:], GROUPS)
    assert_faulty(report, 'lost', 'errors')
    assert {line.split(':')[0] for line in report.lost} >= {'port 0 port_seq 0 card 1', 'port 0 port_seq 0 card 2',
                                                            'port 0 port_seq 0 card 40'}


def test_duplicated_cell():
    traffic = group7_only()
    cells = traffic.cells(('multicast', 7, 1))
    report = check_delivery(traffic.sent, cells[:2] + [cells[1]] + cells[2:], GROUPS)
    assert_faulty(report, 'errors')
    assert report.lost == [] and report.duplicated == []


def test_duplicated_packet():
    traffic = group7_only()
    packets = traffic.queues[('multicast', 7, 1)]
    cells = pack_queue('multicast', 7, 1, packets + [packets[1], 'flush'])
    report = check_delivery(traffic.sent, cells, GROUPS)
    assert_faulty(report, 'duplicated')
    assert len(report.duplicated) == 3


def test_reordered_cells():
    traffic = group7_only()
    cells = traffic.cells(('multicast', 7, 1))
    report = check_delivery(traffic.sent, cells[:1] + [cells[2], cells[1]] + cells[3:], GROUPS)
    assert_faulty(report, 'lost', 'errors')


def test_reordered_packets():
    traffic = Traffic()
    first = traffic.send('unicast', 5, 0, 64, 2)
    second = traffic.send('unicast', 5, 0, 80, 2)
    cells = pack_queue('unicast', 5, 0, [second, first, 'flush'])
    report = check_delivery(traffic.sent, cells, GROUPS)
    assert_faulty(report, 'reordered')


def test_corrupted_payload():
    traffic = group7_only()
    cells = traffic.cells(('multicast', 7, 1))
    cells[1] = cells[1][:30] + bytes([cells[1][30] ^ 0x10]) + cells[1][31:]
    report = check_delivery(traffic.sent, cells, GROUPS)
    assert_faulty(report, 'corrupted')
    assert len(report.corrupted) == 3


def test_corrupted_header_at_expected_sequence():
    traffic = group7_only()
    cells = traffic.cells(('multicast', 7, 1))
    cells[1] = cells[1][:7] + bytes([cells[1][7] ^ 0x01]) + cells[1][8:]
    report = check_delivery(traffic.sent, cells, GROUPS)
    assert_faulty(report, 'corrupted')


def test_wrong_class():
    traffic = Traffic()
    traffic.send('unicast', 5, 1, 100, 0)
    cells = [rewrite(cell, cls=0) for cell in traffic.cells(('unicast', 5, 1))]
    report = check_delivery(traffic.sent, cells, GROUPS)
    assert not report.ok
    assert report.corrupted or report.lost


def test_unicast_class_2_rebuilt_per_queue():
    print('rebuilding card 5 in classes 0, 1 and 2')
    traffic = Traffic()
    for index, length in enumerate([64, 1998, 97, 130, 65, 500]):
        for cls in range(3):
            traffic.send('unicast', 5, cls, length + cls, index % 6)
    cells = traffic.interleaved()
    report = check_delivery(traffic.sent, cells, GROUPS)
    assert report.ok, report
    assert report.delivered == 18

    # Carry class 2 cells as class 1, so both queues break
    moved = [rewrite(cell, cls=1) if parse_header(cell[:8])['cls'] == 2 else cell for cell in cells]
    report = check_delivery(traffic.sent, moved, GROUPS)
    assert not report.ok


def test_packet_never_sent():
    traffic = Traffic()
    traffic.send('unicast', 5, 0, 100, 0)
    extra = Packet(make_frame(90, 99), 3, 0, False)
    cells = pack_queue('unicast', 5, 0, traffic.queues[('unicast', 5, 0)] + [extra, 'flush'])
    report = check_delivery(traffic.sent, cells, GROUPS)
    assert_faulty(report, 'unexpected')


def test_wrong_descriptor_start():
    traffic = group7_only()
    cells = traffic.cells(('multicast', 7, 1))
    header = parse_header(cells[3][:8])
    assert header['first_valid']
    cells[3] = rewrite(cells[3], first=header['first'] + 2)
    report = check_delivery(traffic.sent, cells, GROUPS)
    assert_faulty(report, 'errors')


def test_sequence_gap_without_card_down_is_an_error():
    traffic = Traffic()
    for length in (64, 64, 64):
        traffic.send('unicast', 40, 0, length, 0)
    cells = traffic.cells(('unicast', 40, 0))
    far_end = FarEnd(GROUPS)
    for cell in cells[:1] + cells[2:]:
        far_end.receive(cell)
    assert far_end.errors


# Card down

def test_card_down_withholds_multicast_copies():
    print('CARD_DOWN 40 between packets of group 7, then SYNC')
    packets = [Packet(make_frame(124, index), 0, index, True) for index in range(3)]
    packer = QueuePacker('multicast', 7, 1)
    cells = packer.add_packet(packets[0])
    cells.append(make_control(CARD_DOWN, 40, 0))
    cells += packer.add_packet(packets[1])
    cells.append(make_control(SYNC, 0, 1))
    cells += packer.add_packet(packets[2])

    far_end = FarEnd(GROUPS)
    for cell in cells:
        far_end.receive(cell)
    assert far_end.errors == []
    assert far_end.delivered(40) == [packets[0], packets[2]]
    assert far_end.withheld(40) == [packets[1]]
    assert far_end.delivered(1) == packets
    assert far_end.withheld(1) == []

    sent = [SentPacket(packet, 'multicast', 7, 1) for packet in packets]
    report = check_delivery(sent, cells, GROUPS)
    assert report.ok, report
    assert len(report.withheld) == 1 and 'card 40' in report.withheld[0]


def test_without_card_down_nothing_is_withheld():
    packets = [Packet(make_frame(124, index), 0, index, True) for index in range(2)]
    far_end = FarEnd(GROUPS)
    for cell in pack_queue('multicast', 7, 1, packets):
        far_end.receive(cell)
    assert far_end.delivered(40) == packets
    assert far_end.withheld(40) == []


def test_card_down_accepts_unicast_gap():
    packets = [Packet(make_frame(124, index), 0, index, False) for index in range(3)]
    cells = pack_queue('unicast', 40, 0, packets)
    assert len(cells) == 6

    # Drop the middle packet as the scheduler discards a down card's queue
    stream = cells[:2] + [make_control(CARD_DOWN, 40, 0), make_control(SYNC, 0, 1)] + cells[4:]
    far_end = FarEnd(GROUPS)
    for cell in stream:
        far_end.receive(cell)
    assert far_end.errors == []
    assert far_end.delivered(40) == [packets[0], packets[2]]


def test_unicast_packet_while_card_down_is_an_error():
    packets = [Packet(make_frame(124, index), 0, index, False) for index in range(2)]
    cells = pack_queue('unicast', 40, 0, packets)
    far_end = FarEnd(GROUPS)
    for cell in cells[:2] + [make_control(CARD_DOWN, 40, 0)] + cells[2:]:
        far_end.receive(cell)
    assert any('down' in error for error in far_end.errors), far_end.errors


def test_sync_with_restart_flag_is_accepted():
    # Build SYNC by hand because make_control has no restart argument
    word = (2 << 62) | (SYNC << 56) | (5 << 42) | (1 << 41)
    body = (word >> 8).to_bytes(7, 'big')
    sync = body + bytes([crc8(body)]) + bytes(64)
    packets = [Packet(make_frame(124, index), 0, index, False) for index in range(2)]
    cells = pack_queue('unicast', 40, 0, packets[:1]) + [sync] + pack_queue('unicast', 40, 0, packets[1:])
    far_end = FarEnd(GROUPS)
    for cell in cells:
        far_end.receive(cell)
    assert far_end.errors == []
    assert far_end.delivered(40) == packets


# Resent SYNC

def restarted_stream(first_sync, copy_sync):
    # Two packets, a core reset, then the queue starts again at sequence 0
    before = [Packet(make_frame(124, index), 0, index, False) for index in range(2)]
    after = [Packet(make_frame(124, 10 + index), 0, index, False) for index in range(2)]
    cells = pack_queue('unicast', 40, 0, before)
    cells += [sync for sync in (first_sync, copy_sync) if sync is not None]
    cells += pack_queue('unicast', 40, 0, after)
    return before + after, cells


def test_copy_of_a_lost_restart_sync_restarts_the_queues():
    print('restart SYNC lost on the link, its copy arrives')
    packets, cells = restarted_stream(None, make_control(SYNC, 0, 5, restart=True))
    far_end = FarEnd(GROUPS)
    for cell in cells:
        far_end.receive(cell)
    assert far_end.errors == []
    assert far_end.delivered(40) == packets
    assert (far_end.syncs, far_end.sync_copies) == (1, 0)


def test_copy_without_the_restart_flag_loses_the_new_packets():
    print('restart SYNC lost, copy without the flag: the far end sees a gap')
    packets, cells = restarted_stream(None, make_control(SYNC, 0, 5))
    far_end = FarEnd(GROUPS)
    for cell in cells:
        far_end.receive(cell)
    assert any('repeated or stale' in error for error in far_end.errors), far_end.errors
    assert far_end.delivered(40) != packets


def test_sync_and_its_copy_are_taken_alike():
    packets, cells = restarted_stream(make_control(SYNC, 0, 5, restart=True),
                                      make_control(SYNC, 0, 5, restart=True))
    far_end = FarEnd(GROUPS)
    for cell in cells:
        far_end.receive(cell)
    assert far_end.errors == []
    assert far_end.delivered(40) == packets
    assert (far_end.syncs, far_end.sync_copies) == (1, 1)


def test_copy_with_another_restart_flag_is_an_error():
    packets, cells = restarted_stream(make_control(SYNC, 0, 5, restart=True), make_control(SYNC, 0, 5))
    far_end = FarEnd(GROUPS)
    for cell in cells:
        far_end.receive(cell)
    assert any('SYNC copy of epoch 5' in error for error in far_end.errors), far_end.errors


def test_restart_copy_after_an_old_sync_of_the_same_epoch_restarts_the_queues():
    print('SYNC of the core before a reset, then a restart copy of the same epoch')
    packets, cells = restarted_stream(make_control(SYNC, 0, 5), make_control(SYNC, 0, 5, restart=True))
    far_end = FarEnd(GROUPS)
    for cell in cells[:3]:
        far_end.receive(cell)
    assert not far_end.restarted
    for cell in cells[3:]:
        far_end.receive(cell)
    assert far_end.errors == []
    assert far_end.delivered(40) == packets
    assert (far_end.syncs, far_end.sync_copies) == (1, 1)
    assert far_end.restarted


def test_restarted_flag_follows_the_epoch():
    far_end = FarEnd(GROUPS)
    data = pack_queue('unicast', 40, 0, [Packet(make_frame(124, 0), 0, 0, False)])
    steps = [
        (make_control(SYNC, 0, 5, restart=True), True),
        (data[0], True),
        (make_control(SYNC, 0, 5), True),
        (make_control(SYNC, 0, 6), False),
    ]
    for cell, restarted in steps:
        far_end.receive(cell)
        assert far_end.restarted == restarted
    assert far_end.errors == []


def test_sync_of_the_same_epoch_after_data_is_not_a_copy():
    packets = [Packet(make_frame(124, index), 0, index, False) for index in range(2)]
    data = pack_queue('unicast', 40, 0, packets)
    cells = [make_control(SYNC, 0, 5)] + data[:2] + [make_control(SYNC, 0, 5)] + data[2:]
    far_end = FarEnd(GROUPS)
    for cell in cells:
        far_end.receive(cell)
    assert far_end.errors == []
    assert far_end.delivered(40) == packets
    assert (far_end.syncs, far_end.sync_copies) == (2, 0)


def test_sync_without_restart_keeps_the_sequences():
    print('SYNC without restart, then sequence 0 again: a stale cell')
    packets, cells = restarted_stream(make_control(SYNC, 0, 5), None)
    far_end = FarEnd(GROUPS)
    for cell in cells:
        far_end.receive(cell)
    assert far_end.errors


# Credit messages

def test_credit_message_layout():
    message = make_credit(0x8C, True, True, 1, 33, 0x4567)
    print('credit message', message.hex())
    assert message[:7] == bytes([0x8C, 0xC1, 33, 0x45, 0x67, 0, 0])
    assert message[7] == crc8(message[:7])
    fields = parse_credit(message)
    assert fields == {'epoch': 0x8C, 'synced': True, 'restarted': True, 'class': 1, 'card': 33,
                      'limit': 0x4567, 'crc_ok': True}
    assert make_credit(0x8C, True, False, 1, 33, 0x4567)[1] == 0x81


def test_credit_message_with_a_flipped_bit_fails_its_crc():
    message = bytearray(make_credit(7, True, False, 0, 2, 100))
    message[1] ^= 0x40
    assert not parse_credit(bytes(message))['crc_ok']
