# Packet trace cases

import argparse
import random
import sys
from dataclasses import dataclass, field

from model.cellmodel import MAX_FRAME, MIN_FRAME, PORT_SEQ_MODULO, PORTS, Packet
from model.crc import crc32_fcs, fcs_ok
from model.reassembly import SentPacket

ERROR_KINDS = ('fcs', 'runt', 'long', 'rxer')
MIN_GAP_NS = 96

FORMAT_HEADER = """\
# Format, one record a line, fields separated by spaces, numbers decimal
# unless marked hex. Frames are listed in the order each port sends them.
#   G <group> <class> <bitmap, 16 hex digits, bit c is card c>
#   A <address, 12 hex digits> <u|m> <card or group>
#   M <pcp> <class>
#   F <port> <gap_ns> <frame hex, destination address through FCS>
#   E <port> <gap_ns> <fcs|runt|long|rxer> <frame hex>
# gap_ns is the idle time on the port before the frame. E frames must be
# dropped by the receiver.
"""


@dataclass
class Frame:
    port: int
    gap_ns: int
    data: bytes
    error: str = None


@dataclass
class Case:
    groups: dict = field(default_factory=dict)
    group_class: dict = field(default_factory=dict)
    addresses: dict = field(default_factory=dict)
    class_map: dict = field(default_factory=dict)
    frames: list = field(default_factory=list)
    comments: list = field(default_factory=list)


# Case files

def write_case(path, case):
    lines = [f'# {text}' if text else '#' for text in case.comments]
    lines.append(FORMAT_HEADER.rstrip('\n'))
    for group in sorted(case.groups):
        lines.append(f'G {group} {case.group_class[group]} {case.groups[group]:016x}')
    for address in sorted(case.addresses):
        kind, dest = case.addresses[address]
        lines.append(f"A {address:012x} {kind[0]} {dest}")
    for pcp in sorted(case.class_map):
        lines.append(f'M {pcp} {case.class_map[pcp]}')
    for frame in case.frames:
        if frame.error is None:
            lines.append(f'F {frame.port} {frame.gap_ns} {frame.data.hex()}')
        else:
            lines.append(f'E {frame.port} {frame.gap_ns} {frame.error} {frame.data.hex()}')
    with open(path, 'w') as output:
        output.write('\n'.join(lines) + '\n')


def _parse_line(case, fields):
    tag = fields[0]
    if tag == 'G' and len(fields) == 4 and len(fields[3]) == 16:
        group = int(fields[1])
        case.groups[group] = int(fields[3], 16)
        case.group_class[group] = int(fields[2])
    elif tag == 'A' and len(fields) == 4 and len(fields[1]) == 12 and fields[2] in ('u', 'm'):
        kind = 'unicast' if fields[2] == 'u' else 'multicast'
        case.addresses[int(fields[1], 16)] = (kind, int(fields[3]))
    elif tag == 'M' and len(fields) == 3:
        case.class_map[int(fields[1])] = int(fields[2])
    elif tag == 'F' and len(fields) == 4:
        case.frames.append(Frame(int(fields[1]), int(fields[2]), bytes.fromhex(fields[3])))
    elif tag == 'E' and len(fields) == 5 and fields[3] in ERROR_KINDS:
        case.frames.append(Frame(int(fields[1]), int(fields[2]), bytes.fromhex(fields[4]), fields[3]))
    else:
        raise ValueError('unknown record')


def _validate(case):
    for group, cls in case.group_class.items():
        if not 0 <= group < 1024 or not 0 <= cls < 3:
            raise ValueError(f'group {group} class {cls} out of range')
    for address, (kind, dest) in case.addresses.items():
        if kind == 'multicast' and dest not in case.groups:
            raise ValueError(f'address {address:012x} names group {dest}, which has no G record')
        if kind == 'unicast' and not 0 <= dest < 64:
            raise ValueError(f'address {address:012x} names card {dest}')
    for frame in case.frames:
        if not 0 <= frame.port < PORTS or frame.gap_ns < 0:
            raise ValueError(f'frame on port {frame.port} with gap {frame.gap_ns}')
        if frame.error is None:
            if not MIN_FRAME <= len(frame.data) <= MAX_FRAME or not fcs_ok(frame.data):
                raise ValueError(f'port {frame.port} frame of {len(frame.data)} bytes is '
                                 'not a good frame but is not marked E')


def read_case(path) -> Case:
    case = Case()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            try:
                _parse_line(case, text.split())
            except ValueError as error:
                raise ValueError(f'{path}:{number}: cannot parse ({error}): {text[:60]}') from None
    _validate(case)
    return case


# Lookup

def vlan_pcp(frame):
    if frame[12:14] == b'\x81\x00':
        return frame[14] >> 5
    return 0


def expected_packets(case) -> list:
    sent = []
    counts = [0] * PORTS
    for frame in case.frames:
        if frame.error is not None:
            continue
        port_seq = counts[frame.port] % PORT_SEQ_MODULO
        counts[frame.port] += 1

        # Look up the destination address
        entry = case.addresses.get(int.from_bytes(frame.data[:6], 'big'))
        if entry is None:
            continue
        kind, dest = entry
        if kind == 'unicast':
            cls = case.class_map.get(vlan_pcp(frame.data), 0)
        else:
            cls = case.group_class[dest]
        packet = Packet(frame.data, frame.port, port_seq, kind == 'multicast')
        sent.append(SentPacket(packet, kind, dest, cls))
    return sent


# Frame generation

def unicast_address(card):
    return 0x020000000000 | card


def group_address(group):
    return 0x01005E000000 | group


MISS_ADDRESS = 0x02FFFFFFFFFF


def make_frame(rng, destination, source, length, pcp=None):
    header = destination.to_bytes(6, 'big') + source.to_bytes(6, 'big')
    if pcp is not None:
        header += b'\x81\x00' + ((pcp << 13) | 1).to_bytes(2, 'big')
    header += b'\x88\xb5'
    body = bytes(rng.randrange(256) for _ in range(max(length - len(header) - 4, 0)))
    data = (header + body)[:length - 4]
    return data + crc32_fcs(data)


def make_errored(rng, kind, destination, source):
    if kind == 'runt':
        return make_frame(rng, destination, source, rng.randrange(24, MIN_FRAME))
    if kind == 'long':
        return make_frame(rng, destination, source, rng.randrange(MAX_FRAME + 1, MAX_FRAME + 64))
    data = bytearray(make_frame(rng, destination, source, rng.choice((64, 128, 512))))
    if kind == 'fcs':
        data[-1] ^= 0x01
    return bytes(data)


SIZES = {
    'short': (64, 65, 96, 97, 127, 128),
    'max': (MAX_FRAME,),
    'mixed': (64, 65, 96, 97, 127, 128, MAX_FRAME),
}


def _gap(rng):
    return MIN_GAP_NS if rng.random() < 0.7 else rng.randrange(MIN_GAP_NS, 2000, 8)


# Map priorities 6 and 7 to class 0, 4 and 5 to class 1 and the rest to class 2
def class_of_priority(pcp):
    return 0 if pcp >= 6 else 1 if pcp >= 4 else 2


def _base_tables(case):
    case.class_map = {pcp: class_of_priority(pcp) for pcp in range(8)}


def generate_random(rng, frames, mix):
    case = Case()
    _base_tables(case)
    cards = rng.sample(range(64), 6)
    for card in cards:
        case.addresses[unicast_address(card)] = ('unicast', card)
    for group, cls in ((3, 0), (200, 1), (1023, 2)):
        case.groups[group] = sum(1 << card for card in rng.sample(range(64), rng.randrange(2, 9)))
        case.group_class[group] = cls
        case.addresses[group_address(group)] = ('multicast', group)
    sizes = SIZES[mix]

    # Cover every port and size first, with errored frames and misses at fixed places
    for number in range(frames):
        port = number % PORTS if number < PORTS else rng.randrange(PORTS)
        length = sizes[number % len(sizes)] if number < 2 * len(sizes) else rng.choice(sizes)
        source = 0x020000000100 | port
        if number % 10 == 9:
            kind = ERROR_KINDS[number // 10 % len(ERROR_KINDS)]
            destination = unicast_address(rng.choice(cards))
            case.frames.append(Frame(port, _gap(rng), make_errored(rng, kind, destination, source), kind))
            continue
        if number % 14 == 13:
            destination = MISS_ADDRESS
        elif rng.random() < 0.35:
            destination = group_address(rng.choice(sorted(case.groups)))
        else:
            destination = unicast_address(rng.choice(cards))
        pcp = rng.choice((None, 0, 2, 5, 7))
        case.frames.append(Frame(port, _gap(rng), make_frame(rng, destination, source, length, pcp)))
    return case


def generate_alternating(rng, frames, mix):
    case = Case()
    _base_tables(case)
    for card in (5, 6):
        case.addresses[unicast_address(card)] = ('unicast', card)
    sizes = SIZES[mix]

    # Two queues of one class, taken in turn across three ports
    for number in range(frames):
        port = number % 3
        card = 5 if number % 2 == 0 else 6
        length = rng.choice(sizes)
        case.frames.append(Frame(port, MIN_GAP_NS, make_frame(
            rng, unicast_address(card), 0x020000000100 | port, length, 0)))
    return case


def generate_multicast_class(rng, frames, mix):
    case = Case()
    _base_tables(case)
    group = 5
    case.groups[group] = (1 << 1) | (1 << 2) | (1 << 40)
    case.group_class[group] = 1
    case.addresses[group_address(group)] = ('multicast', group)
    case.addresses[unicast_address(2)] = ('unicast', 2)
    sizes = SIZES[mix]

    # One group fed at every priority, with class 0 unicast to a member card
    for number in range(frames):
        port = number % PORTS
        length = rng.choice(sizes)
        source = 0x020000000100 | port
        if number % 5 == 4:
            frame = make_frame(rng, unicast_address(2), source, length, 7)
        else:
            frame = make_frame(rng, group_address(group), source, length,
                               (number // PORTS + port) % 8)
        case.frames.append(Frame(port, MIN_GAP_NS, frame))
    return case


PATTERNS = {
    'random': generate_random,
    'alternating': generate_alternating,
    'multicast_class': generate_multicast_class,
}


def generate(seed, frames, mix='mixed', pattern='random') -> Case:
    rng = random.Random(seed)
    return PATTERNS[pattern](rng, frames, mix)


def main(argv=None):
    parser = argparse.ArgumentParser(description='Write a packet trace case.')
    parser.add_argument('--seed', type=int, required=True)
    parser.add_argument('--frames', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--mix', choices=sorted(SIZES), default='mixed')
    parser.add_argument('--pattern', choices=sorted(PATTERNS), default='random')
    arguments = parser.parse_args(argv)

    command = ' '.join(['python3 -m model.stimulus'] + (argv if argv is not None else sys.argv[1:]))
    print(f'generating {arguments.frames} frames, pattern {arguments.pattern}, '
          f'mix {arguments.mix}, seed {arguments.seed}')
    case = generate(arguments.seed, arguments.frames, arguments.mix, arguments.pattern)
    case.comments = [f'Generated by {command}', 'Do not edit, run the command again.', '']
    write_case(arguments.out, case)

    # Read it back as the testbench would
    sent = expected_packets(read_case(arguments.out))
    errored = sum(frame.error is not None for frame in case.frames)
    print(f'wrote {arguments.out}: {len(case.frames)} frames, {errored} errored, '
          f'{len(sent)} packets expected')
    return 0


if __name__ == '__main__':
    sys.exit(main())
