# Top-level case generator

import argparse
import random
import sys

from model.stimulus import (ERROR_KINDS, MIN_GAP_NS, Case, Frame, class_of_priority, group_address,
                            make_errored, make_frame, read_case, unicast_address, write_case)

MAX_FRAME = 2000
SHORT = (64, 65, 96, 97, 127, 128)
MIXED = SHORT + (MAX_FRAME,)


def base_case():
    case = Case()
    case.class_map = {pcp: class_of_priority(pcp) for pcp in range(8)}
    return case


def add_unicast(case, cards):
    for card in cards:
        case.addresses[unicast_address(card)] = ('unicast', card)


def source_of(port):
    return 0x020000000100 | port


def stalled_card(rng):
    case = base_case()
    add_unicast(case, (3, 9, 12, 20, 33, 41))

    # Maximum frames to dead card 9 in every class, then frames that must get past it
    for port in (0, 1):
        for number in range(6):
            pcp = (7, 5, 1)[(number + port) % 3]
            case.frames.append(Frame(port, MIN_GAP_NS, make_frame(rng, unicast_address(9),
                                                                  source_of(port), MAX_FRAME, pcp)))
        for _ in range(20):
            case.frames.append(Frame(port, MIN_GAP_NS, make_frame(rng, unicast_address(3),
                                                                  source_of(port), rng.choice(SHORT))))

    # Healthy cards from the other ports all along
    for port, card in ((2, 12), (3, 20), (4, 33), (5, 41)):
        for _ in range(150):
            case.frames.append(Frame(port, MIN_GAP_NS, make_frame(rng, unicast_address(card),
                                                                  source_of(port), rng.choice(SHORT))))
    return case


def in_phase(rng):
    case = base_case()
    add_unicast(case, (7,))

    # Six ports send maximum frames to card 7 at the same moment
    for port in range(6):
        for _ in range(5):
            case.frames.append(Frame(port, MIN_GAP_NS, make_frame(rng, unicast_address(7),
                                                                  source_of(port), MAX_FRAME)))
    return case


def slow_card(rng):
    case = base_case()
    add_unicast(case, (5, 10, 11, 12, 13, 14))

    # Port 0 feeds slow card 5 while ports 1 to 5 run at line rate to other cards
    for _ in range(3):
        case.frames.append(Frame(0, MIN_GAP_NS, make_frame(rng, unicast_address(5), source_of(0),
                                                           MAX_FRAME)))
    for port in range(1, 6):
        for _ in range(120):
            case.frames.append(Frame(port, MIN_GAP_NS, make_frame(rng, unicast_address(9 + port),
                                                                  source_of(port), rng.choice(SHORT))))
    return case


def slow_share(rng):
    case = base_case()
    add_unicast(case, (5, 10, 11, 12, 13, 14))

    # Port 0 feeds slow card 5 maximum frames, and port 1 sends it five short
    # frames among 520 at line rate to card 11
    for _ in range(8):
        case.frames.append(Frame(0, MIN_GAP_NS, make_frame(rng, unicast_address(5), source_of(0),
                                                           MAX_FRAME)))
    for number in range(520):
        card = 5 if number in (150, 190, 230, 270, 310) else 11
        length = 64 if card == 5 else rng.choice(SHORT)
        case.frames.append(Frame(1, MIN_GAP_NS, make_frame(rng, unicast_address(card), source_of(1), length)))
    for port in range(2, 6):
        for _ in range(120):
            case.frames.append(Frame(port, MIN_GAP_NS, make_frame(rng, unicast_address(9 + port),
                                                                  source_of(port), rng.choice(SHORT))))
    return case


def mixed_traffic(rng, frames_per_port, sizes, errors=True, gap=None):
    case = base_case()
    cards = (2, 17, 30, 44, 58, 63)
    add_unicast(case, cards)
    for group, cls in ((6, 0), (300, 1), (700, 2)):
        case.groups[group] = sum(1 << card for card in rng.sample(range(64), 4))
        case.group_class[group] = cls
        case.addresses[group_address(group)] = ('multicast', group)
    for port in range(6):
        for number in range(frames_per_port):
            destination = (group_address(rng.choice((6, 300, 700))) if rng.random() < 0.25
                           else unicast_address(rng.choice(cards)))
            frame_gap = gap if gap is not None else rng.choice((MIN_GAP_NS, MIN_GAP_NS, 200, 480))
            if errors and number % 25 == 24:
                kind = ERROR_KINDS[(number // 25 + port) % len(ERROR_KINDS)]
                case.frames.append(Frame(port, frame_gap, make_errored(rng, kind, destination,
                                                                       source_of(port)), kind))
                continue
            pcp = rng.choice((None, 0, 3, 5, 7))
            case.frames.append(Frame(port, frame_gap, make_frame(rng, destination, source_of(port),
                                                                 rng.choice(sizes), pcp)))
    return case


def lost_clock(rng):
    case = mixed_traffic(rng, 150, SHORT, errors=False)

    # Port 2 gets a maximum frame second in line, which the testbench cuts
    case.frames = [frame for frame in case.frames if frame.port != 2]
    cards = sorted(dest for kind, dest in case.addresses.values() if kind == 'unicast')
    lengths = [96, MAX_FRAME] + [rng.choice(SHORT) for _ in range(12)]
    for length in lengths:
        case.frames.append(Frame(2, MIN_GAP_NS, make_frame(rng, unicast_address(rng.choice(cards)),
                                                           source_of(2), length)))
    return case


def connector_pull(rng):
    case = base_case()
    add_unicast(case, (12, 20, 33, 50))
    for group, cls, cards in ((4, 0, (12, 20, 50)), (5, 1, (12, 33))):
        case.groups[group] = sum(1 << card for card in cards)
        case.group_class[group] = cls
        case.addresses[group_address(group)] = ('multicast', group)

    # Frames mostly to card 12 in both classes at line rate while the connector is pulled
    for port in range(6):
        for _ in range(60):
            choice = rng.random()
            if choice < 0.6:
                destination = unicast_address(12)
            elif choice < 0.8:
                destination = group_address(rng.choice((4, 5)))
            else:
                destination = unicast_address(rng.choice((20, 33, 50)))
            case.frames.append(Frame(port, MIN_GAP_NS,
                                     make_frame(rng, destination, source_of(port), rng.choice(MIXED),
                                                rng.choice((None, 1, 5)))))

    # Then maximum frames at line rate, all of them reaching card 12
    for port in range(6):
        for number in range(12):
            if port == 5:
                frame = make_frame(rng, group_address(4), source_of(port), MAX_FRAME)
            else:
                frame = make_frame(rng, unicast_address(12), source_of(port), MAX_FRAME,
                                   (5, 1)[(port + number) % 2])
            case.frames.append(Frame(port, MIN_GAP_NS, frame))
    return case


def group_move(rng):
    case = base_case()
    add_unicast(case, (1, 12, 33, 40))

    # Group 7 leaves card 33 and takes card 40 by moving its addresses to the free group 8
    for group, cards in ((7, (1, 2, 33)), (8, (1, 2, 40))):
        case.groups[group] = sum(1 << card for card in cards)
        case.group_class[group] = 1
    second_address = group_address(0xF7)
    case.addresses[group_address(7)] = ('multicast', 7)
    case.addresses[second_address] = ('multicast', 7)
    for port in range(6):
        for _ in range(90):
            if rng.random() < 0.5:
                destination = rng.choice((group_address(7), second_address))
            else:
                destination = unicast_address(rng.choice((1, 12, 33, 40)))
            case.frames.append(Frame(port, rng.choice((MIN_GAP_NS, 200, 480)),
                                     make_frame(rng, destination, source_of(port), rng.choice(SHORT),
                                                rng.choice((None, 1, 5)))))
    return case


def trace_trigger(rng):
    case = base_case()
    cards = (3, 30, 45)
    add_unicast(case, cards)
    for group, cls in ((6, 0), (300, 1)):
        case.groups[group] = sum(1 << card for card in rng.sample(range(64), 4))
        case.group_class[group] = cls
        case.addresses[group_address(group)] = ('multicast', group)

    # Send classes 1 and 2 to every card, so a trigger on card 30 also meets headers that a class
    # filter drops. The sixth card 30 frame is class 2, which the trace keeps.
    for port in range(6):
        for _ in range(60):
            destination = (group_address(rng.choice((6, 300))) if rng.random() < 0.25
                           else unicast_address(rng.choice(cards)))
            case.frames.append(Frame(port, rng.choice((MIN_GAP_NS, 200, 480)),
                                     make_frame(rng, destination, source_of(port), rng.choice(SHORT),
                                                rng.choice((1, 5)))))
    return case


def reset_alone(rng):
    case = mixed_traffic(rng, 60, SHORT, errors=False)

    # Give every port maximum frames at positions 4 and 12, where a receive domain reset can cut them
    cards = sorted(dest for kind, dest in case.addresses.values() if kind == 'unicast')
    for port in range(6):
        frames = [frame for frame in case.frames if frame.port == port]
        for number in (4, 12):
            frames[number].data = make_frame(rng, unicast_address(rng.choice(cards)), source_of(port),
                                             MAX_FRAME, rng.choice((None, 1, 5)))
    return case


def class_priority(rng):
    case = base_case()
    case.class_map = {pcp: 0 if pcp >= 6 else 1 if pcp >= 4 else 2 for pcp in range(8)}
    add_unicast(case, (5,))

    # Feed slow card 5 classes 2 and 1 at line rate from ports 0 and 1, and
    # class 0 at 78 percent of its drain rate from port 2, a frame every 40 us
    for port, pcp, count, gap in ((0, 0, 12, MIN_GAP_NS), (1, 4, 12, MIN_GAP_NS), (2, 6, 14, 23840)):
        for _ in range(count):
            case.frames.append(Frame(port, gap, make_frame(rng, unicast_address(5), source_of(port),
                                                           MAX_FRAME, pcp)))
    return case


def class_priority_fit(rng):
    case = base_case()
    case.class_map = {pcp: 0 if pcp >= 6 else 1 if pcp >= 4 else 2 for pcp in range(8)}
    add_unicast(case, (5,))

    # Send classes 2 and 1 ten frames each, which the far end's shares, the 36 cells of the
    # lower classes and the port buffers hold while class 0 takes 0.78 of 1.0 cells/us
    for port, pcp, count, gap in ((0, 0, 10, MIN_GAP_NS), (1, 4, 10, MIN_GAP_NS), (2, 6, 14, 23840)):
        for _ in range(count):
            case.frames.append(Frame(port, gap, make_frame(rng, unicast_address(5), source_of(port),
                                                           MAX_FRAME, pcp)))
    return case


def multicast_cap(rng):
    case = base_case()
    case.class_map = {pcp: 0 if pcp >= 6 else 1 if pcp >= 4 else 2 for pcp in range(8)}
    for group, cls, cards in ((40, 2, (5,)), (41, 0, (10, 11))):
        case.groups[group] = sum(1 << card for card in cards)
        case.group_class[group] = cls
        case.addresses[group_address(group)] = ('multicast', group)

    # Send class 2 group 40, whose one member is slow card 5, from port 0 and
    # class 0 group 41 of cards 10 and 11 from port 1, both at line rate
    for port, group, count in ((0, 40, 8), (1, 41, 14)):
        for _ in range(count):
            case.frames.append(Frame(port, MIN_GAP_NS, make_frame(rng, group_address(group), source_of(port),
                                                                  MAX_FRAME)))
    return case


def lost_first_message(rng, classes):
    case = base_case()
    if classes == 2:
        case.class_map = {pcp: 0 if pcp >= 4 else 1 for pcp in range(8)}
    add_unicast(case, range(8))
    ports = [[] for _ in range(6)]

    # Eight untagged frames to card 3 from the six ports, then twelve to cards 0 to 7. Two of them
    # go to card 3 behind its untagged ones with priorities of the same class, so that no limit of
    # card 3 advances while its counter of that class has no credit.
    for number in range(8):
        port = number % 6
        ports[port].append(make_frame(rng, unicast_address(3), source_of(port), rng.randrange(200, 341)))
    for number, (card, pcp) in enumerate(((3, 3), (3, 1), (0, None), (1, 1), (2, 5), (4, 7),
                                          (5, None), (6, 1), (7, 5), (0, 7), (4, None), (6, 5))):
        port = number % 6
        ports[port].append(make_frame(rng, unicast_address(card), source_of(port),
                                      rng.choice((64, 96, 128, 200, 300)), pcp))

    # Then one 300-byte untagged frame to card 3 from each port, held until the scheduler resumes
    for port in range(6):
        ports[port].append(make_frame(rng, unicast_address(3), source_of(port), 300))
    for port, frames in enumerate(ports):
        for data in frames:
            case.frames.append(Frame(port, MIN_GAP_NS, data))
    return case


CASES = {
    'top_stalled_card': (stalled_card, 21),
    'top_in_phase': (in_phase, 22),
    'top_slow_card': (slow_card, 23),
    'top_slow_share': (slow_share, 41),
    'top_lost_clock': (lost_clock, 24),
    'top_lost_link': (lambda rng: mixed_traffic(rng, 100, SHORT), 25),
    'top_core_reset': (lambda rng: mixed_traffic(rng, 100, SHORT), 26),
    'top_connector_pull': (connector_pull, 27),
    'top_group_move': (group_move, 28),
    'top_trace_trigger': (trace_trigger, 29),
    'top_reset_alone': (reset_alone, 29),
    'top_class_priority': (class_priority, 42),
    'top_multicast_cap': (multicast_cap, 43),
    'top_class_priority_fit': (class_priority_fit, 44),
    'top_lost_first_message': (lambda rng: lost_first_message(rng, 3), 45),
    'top_lost_first_message_classes2': (lambda rng: lost_first_message(rng, 2), 45),
}

FULL = {
    'top_full_64': (lambda rng: mixed_traffic(rng, 400, (64,), errors=False, gap=MIN_GAP_NS), 31),
    'top_full_mix': (lambda rng: mixed_traffic(rng, 110, MIXED, errors=False, gap=MIN_GAP_NS), 32),
    'top_full_max': (lambda rng: mixed_traffic(rng, 24, (MAX_FRAME,), errors=False, gap=MIN_GAP_NS), 33),
    'top_trace_full': (lambda rng: mixed_traffic(rng, 1800, (64,), errors=False, gap=MIN_GAP_NS), 34),
    'top_trace_ring': (lambda rng: mixed_traffic(rng, 1000, (64,), errors=False, gap=MIN_GAP_NS), 35),
}

DESCRIPTIONS = {
    'top_lost_first_message': ['Eight untagged frames of 200 to 340 bytes to card 3 from the six ports and',
                               'twelve frames to cards 0 to 7, then one 300-byte untagged frame to card 3',
                               'from each port, which the testbench holds until the scheduler resumes',
                               'after a SYNC. Every frame must be delivered.', ''],
    'top_lost_first_message_classes2': ['The frames of top_lost_first_message.case with the class map of the',
                                        'two-class build. Every frame must be delivered.', ''],
    'top_class_priority_fit': ['Slow card 5, draining 1.0 cells/us, fed ten maximum frames in class 2 by',
                               'port 0 and in class 1 by port 1 at line rate, and fourteen in class 0 by',
                               'port 2 every 40 us, 0.78 cells/us. No frame may be dropped.', ''],
    'top_multicast_cap': ['Class 2 group 40, whose one member is slow card 5 at 0.174 cells/us, and',
                          'class 0 group 41 of cards 10 and 11 that drain at full rate, both fed',
                          'maximum frames at line rate. Every group 41 frame must be delivered.', ''],
    'top_class_priority': ['Slow card 5, draining 1.0 cells/us, fed maximum frames in class 2 by port 0',
                           'and in class 1 by port 1 at line rate, and in class 0 by port 2 every 40 us,',
                           '0.78 cells/us. Strict priority must deliver every class 0 frame.', ''],
    'top_slow_share': ['Slow card 5 fed maximum frames by port 0, while port 1 sends it five',
                       '64-byte frames among 520 at line rate to card 11. No port may wait behind',
                       'another port\'s packet for the slow card.', ''],
    'top_trace_trigger': ['Class 1 and 2 frames to cards 3, 30 and 45 and groups 6 (class 0) and 300,',
                          'for a trace that keeps class 2 and fires on a unicast cell of card 30.', ''],
    'top_trace_full': ['Six ports of 64-byte frames at line rate for 1.21 ms, 9.49 M cells/s. The',
                       'trace readout over the USB FIFO returns at most 7.5 M records/s, so its',
                       'backlog grows by at least 2.0 M records/s and passes the largest trace',
                       'command, 2,048 records, within 1.03 ms of traffic.', ''],
    'top_trace_ring': ['Six ports of 64-byte frames at line rate for 0.67 ms, which wrap a trace',
                       'ring of 4,096 records.', ''],
}


def main(argv=None):
    parser = argparse.ArgumentParser(description='Write the top-level testbench cases.')
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--full', action='store_true', help='write the line-rate cases instead')
    arguments = parser.parse_args(argv)

    for name, (generator, seed) in (FULL if arguments.full else CASES).items():
        path = f'{arguments.out}/{name}.case'
        print(f'writing {path} (seed {seed})')
        case = generator(random.Random(seed))
        command = 'python3 tb/top/make_cases.py' + (' --full' if arguments.full else '')
        case.comments = [f'Generated by {command} --out {arguments.out}',
                         'Do not edit, run the command again.', ''] + DESCRIPTIONS.get(name, [])
        write_case(path, case)
        read_case(path)
    return 0


if __name__ == '__main__':
    sys.exit(main())
