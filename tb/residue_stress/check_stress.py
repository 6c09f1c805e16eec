#!/usr/bin/env python3
# Residue stress cell check

import argparse
import sys

from model.cellmodel import Packet, QueuePacker, parse_header
from model.reassembly import SentPacket, check_delivery


def read_cells(path):
    cells = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split('#')[0].strip()
            if not text:
                continue
            if len(text) != 144:
                raise ValueError(f'{path}:{number}: expected 144 hex digits')
            cells.append(bytes.fromhex(text))
    return cells


def read_packets(path):
    packets = []
    groups = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split('#')[0].split()
            if not words:
                continue
            if words[0] == 'P' and len(words) == 7:
                kind = 'multicast' if words[1] == 'm' else 'unicast'
                dest, cls, port, port_seq = (int(word) for word in words[2:6])
                packet = Packet(bytes.fromhex(words[6]), port, port_seq, kind == 'multicast')
                packets.append(SentPacket(packet, kind, dest, cls))
            elif words[0] == 'G' and len(words) == 3:
                groups[int(words[1])] = int(words[2], 16)
            else:
                raise ValueError(f'{path}:{number}: cannot parse {line.strip()!r}')
    return packets, groups


def queue_of(header):
    kind = {0: 'unicast', 1: 'multicast'}.get(header['type'])
    return kind, header['queue'], header['cls']


def check_queue(queue, packets, cells):
    kind, dest, cls = queue
    packer = QueuePacker(kind, dest, cls)
    waiting = list(packets)
    ready = []
    faults = []
    for number, cell in cells:
        header = parse_header(cell[:8])
        if header['pad']:
            if ready:
                faults.append(f'cell {number}: flush cell while {len(ready)} full cells of earlier packets are missing')
                ready = []
            expected = packer.flush()
            if not expected:
                faults.append(f'cell {number}: flush cell for a queue with no residue')
                continue
        else:
            if not ready:
                if not waiting:
                    faults.append(f'cell {number}: cell beyond every packet started on this queue')
                    break
                ready = packer.add_packet(waiting.pop(0).packet)
            expected = [ready.pop(0)]
        if cell != expected[0]:
            got = parse_header(cell[:8])
            want = parse_header(expected[0][:8])
            fields = [name for name in want if got.get(name) != want[name]]
            payload = [index for index in range(64) if cell[8 + index] != expected[0][8 + index]]
            faults.append(f'cell {number}: differs in {fields} and {len(payload)} payload bytes '
                          f'(sequence {got["sequence"]}, expected {want["sequence"]})')
            if len(faults) > 8:
                break
    if ready:
        faults.append(f'{len(ready)} full cells never arrived')
    if waiting:
        faults.append(f'{len(waiting)} started packets never appeared in a cell')
    if packer.residue:
        faults.append(f'{len(packer.residue)} residue bytes never flushed')
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True)
    parser.add_argument('--packets', required=True)
    arguments = parser.parse_args()

    passed = failed = 0

    def result(name, faults):
        nonlocal passed, failed
        if faults:
            failed += 1
            print(f'{name}: FAIL')
            for fault in faults[:20]:
                print(f'  {fault}')
            if len(faults) > 20:
                print(f'  and {len(faults) - 20} more')
        else:
            passed += 1
            print(f'{name}: pass')

    try:
        cells = read_cells(arguments.cells)
        sent, groups = read_packets(arguments.packets)
    except (OSError, ValueError) as error:
        print(f'cannot read the run: {error}')
        print('0 passed, 1 failed')
        return 1
    print(f'{len(cells)} cells, {len(sent)} packets')
    if not cells or not sent:
        result('capture', ['no cell or no packet in the run'])
        print(f'{passed} passed, {failed} failed')
        return 1

    # Split cells by queue and check every header
    queues = {}
    bad_headers = []
    for number, cell in enumerate(cells):
        header = parse_header(cell[:8])
        if not header['hec_ok'] or header['type'] > 1:
            bad_headers.append(f'cell {number}: bad header {cell[:8].hex()}')
            continue
        queues.setdefault(queue_of(header), []).append((number, cell))
    result('headers', bad_headers)

    # Count flush cells, and those that came while packets were still being packed
    pads = [number for number, cell in enumerate(cells) if parse_header(cell[:8])['pad']]
    last_data = max((number for number, cell in enumerate(cells) if not parse_header(cell[:8])['pad']), default=0)
    print(f'{len(pads)} flush cells, {sum(number < last_data for number in pads)} of them amid traffic')

    # Keep every queue's sequence contiguous from 0
    gaps = []
    for queue, items in sorted(queues.items()):
        sequences = [parse_header(cell[:8])['sequence'] for _, cell in items]
        expected = [index % 65536 for index in range(len(sequences))]
        if sequences != expected:
            first = next(index for index, pair in enumerate(zip(sequences, expected)) if pair[0] != pair[1])
            gaps.append(f'{queue}: cell {items[first][0]} has sequence {sequences[first]}, expected {expected[first]}')
    result('sequences', gaps)

    # Repack each queue in packer start order and compare bit for bit
    by_queue = {}
    for item in sent:
        by_queue.setdefault((item.kind, item.dest, item.cls), []).append(item)
    faults = []
    for queue in sorted(set(by_queue) | set(queues)):
        for fault in check_queue(queue, by_queue.get(queue, []), queues.get(queue, [])):
            faults.append(f'{queue[0]} {queue[1]} class {queue[2]}: {fault}')
    print(f'{len(by_queue)} queues repacked')
    result('bit-exact', faults)

    # Rebuild every copy at the far end
    report = check_delivery(sent, cells, groups)
    lines = []
    for name in ('lost', 'duplicated', 'reordered', 'corrupted', 'unexpected', 'errors'):
        lines += [f'{name}: {text}' for text in getattr(report, name)]
    result(f'delivery ({report.delivered} of {report.expected} copies)', lines)

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
