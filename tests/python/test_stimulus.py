# Stimulus and case file tests

import os
import sys
import zlib

import pytest

sys.path.append(os.path.join(os.path.dirname(__file__), '..', '..'))

from model.stimulus import PATTERNS, expected_packets, generate, read_case, write_case  # noqa: E402

UNICAST_5 = bytes.fromhex('020000000005')
UNICAST_6 = bytes.fromhex('020000000006')
GROUP_7 = bytes.fromhex('01005e000007')
GROUP_9 = bytes.fromhex('01005e000009')
MISSING = bytes.fromhex('02000000003f')
SOURCE = bytes.fromhex('02000000aa00')


def make_frame(destination, length, seed, pcp=None):
    tag = b'' if pcp is None else b'\x81\x00' + (pcp << 13 | 1).to_bytes(2, 'big')
    head = destination + SOURCE + tag + b'\x88\xb5'
    body = head + bytes((seed * 31 + index) & 0xFF for index in range(length - 4 - len(head)))
    return body + zlib.crc32(body).to_bytes(4, 'little')


def bad_fcs(frame):
    return frame[:-1] + bytes([frame[-1] ^ 0xFF])


CLASS_MAP = {0: 1, 1: 0, 2: 1, 3: 0, 4: 2, 5: 0, 6: 1, 7: 2}


def hand_case_lines(extra=()):
    lines = ['# hand-written case', 'G 7 1 0000010000000006', 'G 9 2 8000000000000000']
    lines += [f'A {UNICAST_5.hex()} u 5', f'A {UNICAST_6.hex()} u 6', f'A {GROUP_7.hex()} m 7', f'A {GROUP_9.hex()} m 9']
    lines += [f'M {pcp} {cls}' for pcp, cls in CLASS_MAP.items()]
    frames = [
        (0, 'F', make_frame(UNICAST_5, 64, 1)),
        (0, 'F', make_frame(UNICAST_5, 100, 2, pcp=1)),
        (0, 'E fcs', bad_fcs(make_frame(UNICAST_6, 80, 3))),
        (0, 'F', make_frame(GROUP_7, 200, 4, pcp=4)),
        (1, 'F', make_frame(MISSING, 70, 5)),
        (1, 'F', make_frame(UNICAST_6, 2000, 6, pcp=4)),
        (1, 'E runt', make_frame(UNICAST_6, 64, 7)[:40]),
        (1, 'F', make_frame(GROUP_9, 65, 8, pcp=0)),
        (2, 'E rxer', make_frame(UNICAST_5, 90, 9)),
        (2, 'F', make_frame(GROUP_7, 300, 10, pcp=7)),
        (2, 'E long', make_frame(UNICAST_5, 2000, 11)),
        (2, 'F', make_frame(UNICAST_6, 128, 12, pcp=6)),
    ]
    for port, record, frame in frames:
        words = record.split()
        if words[0] == 'F':
            lines.append(f'F {port} 96 {frame.hex()}')
        else:
            lines.append(f'E {port} 96 {words[1]} {frame.hex()}')
    return lines + list(extra)


def write_lines(path, lines):
    path.write_text('\n'.join(lines) + '\n')
    return str(path)


# Hand-written case

def test_hand_case_reads(tmp_path):
    case = read_case(write_lines(tmp_path / 'hand.case', hand_case_lines()))
    assert case.groups == {7: 0x0000010000000006, 9: 1 << 63}
    assert case.group_class == {7: 1, 9: 2}
    assert case.class_map == CLASS_MAP
    assert case.addresses[int.from_bytes(UNICAST_5, 'big')] == ('unicast', 5)
    assert case.addresses[int.from_bytes(GROUP_9, 'big')] == ('multicast', 9)
    assert [(frame.port, frame.error) for frame in case.frames] == [
        (0, None), (0, None), (0, 'fcs'), (0, None), (1, None), (1, None), (1, 'runt'), (1, None),
        (2, 'rxer'), (2, None), (2, 'long'), (2, None)]


def test_hand_case_expected_packets(tmp_path):
    print('applying the lookup to the hand-written case')
    case = read_case(write_lines(tmp_path / 'hand.case', hand_case_lines()))
    expected = expected_packets(case)
    found = sorted((sent.packet.port, sent.packet.port_seq, sent.kind, sent.dest, sent.cls,
                    len(sent.packet.frame), sent.packet.multicast) for sent in expected)
    assert found == [
        (0, 0, 'unicast', 5, 1, 64, False),
        (0, 1, 'unicast', 5, 0, 100, False),
        (0, 2, 'multicast', 7, 1, 200, True),
        (1, 1, 'unicast', 6, 2, 2000, False),
        (1, 2, 'multicast', 9, 2, 65, True),
        (2, 0, 'multicast', 7, 1, 300, True),
        (2, 1, 'unicast', 6, 1, 128, False),
    ]

    # Keep each port's sending order
    for port in range(3):
        sequences = [sent.packet.port_seq for sent in expected if sent.packet.port == port]
        assert sequences == sorted(sequences)

    frames = {frame.data for frame in case.frames if frame.error is None}
    assert all(sent.packet.frame in frames for sent in expected)


def test_class_map_change_moves_unicast_only(tmp_path):
    lines = [line for line in hand_case_lines() if not line.startswith('M 4 ')] + ['M 4 1']
    case = read_case(write_lines(tmp_path / 'remap.case', lines))
    classes = {(sent.packet.port, sent.packet.port_seq): sent.cls for sent in expected_packets(case)}
    assert classes[(1, 1)] == 1
    assert classes[(0, 2)] == 1


@pytest.mark.parametrize('name, line', [
    ('short frame', f'F 3 96 {make_frame(UNICAST_5, 63, 1).hex()}'),
    ('long frame', f'F 3 96 {make_frame(UNICAST_5, 2001, 1).hex()}'),
    ('bad FCS', f'F 3 96 {bad_fcs(make_frame(UNICAST_5, 64, 1)).hex()}'),
    ('group without G', f'A {bytes.fromhex("01005e000063").hex()} m 99'),
    ('unknown record', 'Q 1 2 3'),
])
def test_read_case_refuses(tmp_path, name, line):
    print('refusing', name)
    path = write_lines(tmp_path / 'bad.case', hand_case_lines([line]))
    with pytest.raises(Exception):
        read_case(path)


# Generated cases

@pytest.mark.parametrize('pattern', PATTERNS)
@pytest.mark.parametrize('mix', ['short', 'max', 'mixed'])
def test_generated_case_round_trips(tmp_path, pattern, mix):
    case = generate(11, 30, mix, pattern)
    first = tmp_path / 'first.case'
    second = tmp_path / 'second.case'
    write_case(str(first), case)
    again = read_case(str(first))
    assert again.groups == case.groups
    assert again.group_class == case.group_class
    assert again.addresses == case.addresses
    assert again.class_map == case.class_map
    assert [(frame.port, frame.gap_ns, frame.data, frame.error) for frame in again.frames] == \
        [(frame.port, frame.gap_ns, frame.data, frame.error) for frame in case.frames]
    write_case(str(second), again)
    assert first.read_text() == second.read_text()
    assert len(case.frames) == 30


def test_generator_repeats_with_its_seed():
    first = generate(5, 40)
    assert [frame.data for frame in generate(5, 40).frames] == [frame.data for frame in first.frames]
    assert [frame.data for frame in generate(6, 40).frames] != [frame.data for frame in first.frames]


@pytest.mark.parametrize('mix, lengths', [('short', range(64, 129)), ('max', [2000])])
def test_generated_lengths(mix, lengths):
    case = generate(8, 40, mix)
    for frame in case.frames:
        if frame.error is None:
            assert len(frame.data) in lengths


def test_errored_frames_and_misses_are_not_expected():
    case = generate(3, 200, 'short', 'random')
    errored = [frame for frame in case.frames if frame.error is not None]
    assert errored
    expected = expected_packets(case)
    good = [frame for frame in case.frames if frame.error is None]
    misses = [frame for frame in good if int.from_bytes(frame.data[:6], 'big') not in case.addresses]
    assert misses
    assert len(expected) == len(good) - len(misses)
    errored_data = {frame.data for frame in errored}
    assert not any(sent.packet.frame in errored_data for sent in expected)

    # Count misses in port_seq and skip errored frames
    for port in range(6):
        committed = [frame for frame in good if frame.port == port]
        sequence = {frame.data: index % 4096 for index, frame in enumerate(committed)}
        for sent in expected:
            if sent.packet.port == port:
                assert sent.packet.port_seq == sequence[sent.packet.frame]


def test_class_follows_class_map_or_group():
    case = generate(9, 200, 'short', 'random')
    for sent in expected_packets(case):
        frame = sent.packet.frame
        kind, dest = case.addresses[int.from_bytes(frame[:6], 'big')]
        assert (sent.kind, sent.dest) == (kind, dest)
        if kind == 'multicast':
            assert sent.cls == case.group_class[dest]
        else:
            pcp = frame[14] >> 5 if frame[12:14] == b'\x81\x00' else 0
            assert sent.cls == case.class_map[pcp]


def test_generated_class_map_is_three_way():
    case = generate(9, 200, 'short', 'random')
    assert case.class_map == {0: 2, 1: 2, 2: 2, 3: 2, 4: 1, 5: 1, 6: 0, 7: 0}
    classes = {(sent.kind, sent.cls) for sent in expected_packets(case)}
    assert ('unicast', 2) in classes and ('multicast', 2) in classes


def test_alternating_pattern():
    case = generate(2, 24, 'short', 'alternating')
    expected = expected_packets(case)
    assert {sent.dest for sent in expected} == {5, 6}
    assert {sent.kind for sent in expected} == {'unicast'}
    assert {sent.packet.port for sent in expected} == {0, 1, 2}


def test_multicast_class_pattern():
    case = generate(1, 48, 'short', 'multicast_class')
    group5 = [sent for sent in expected_packets(case) if sent.kind == 'multicast']
    assert {sent.dest for sent in group5} == {5}
    assert {sent.cls for sent in group5} == {case.group_class[5]}
    assert {sent.packet.port for sent in group5} == set(range(6))
    priorities = {sent.packet.frame[14] >> 5 if sent.packet.frame[12:14] == b'\x81\x00' else 0 for sent in group5}
    assert priorities == set(range(8))
