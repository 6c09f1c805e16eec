#!/usr/bin/env python3
# Admission rule model

import argparse
import math
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..')
sys.path.insert(0, ROOT)

from model.stimulus import MIN_GAP_NS, read_case, vlan_pcp  # noqa: E402

CYCLE_NS = 20
CAP = 66
LARGEST_NEED = 33
SHORTEST_NEED = 3
ROWS = 512
DESCRIPTORS = 256
CELL_CYCLES = 50e6 / 12.0e6
FAR_SHARE = 64
FAST_DRAIN = 20.0
LOOKUP_CYCLES = 4
PACK_OVERHEAD = 13
MULTICAST = 64
FLUSH_CYCLES = 5000
SHARED_LIMIT = 165
RULES = ('present', 'hold', 'overshoot', 'share', 'pair', 'classes', 'pairs')


def need(length):
    return (length + 4 + 63) // 64 + 1


class Rule:
    # Answer admissions under one rule

    def __init__(self, name):
        self.name = name
        self.owner = {}
        self.reserve = {}
        self.need = {}
        self.parity = {}
        self.freed = {}
        self.holders = {}
        self.overshoot = 0

    def answer(self, port, key, cells, usage, cls=0, total=0):
        if self.name == 'pair':
            return self.answer_pair(port, key, cells, usage)
        if self.name == 'classes':
            return self.answer_classes(port, key, cells, usage, cls, total)
        if self.name == 'pairs':
            return self.answer_pairs(port, key, cells, usage, cls, total)
        free = CAP - usage
        owner = self.owner.get(key)
        if self.name == 'share' and owner is not None and owner != port:
            grant = cells <= free - self.reserve[key]
        elif self.name == 'overshoot' and owner == port:
            grant = cells <= free or self.freed[key] >= cells
        else:
            grant = cells <= free
        if grant:
            if owner == port:
                del self.owner[key]
            self.overshoot = max(self.overshoot, usage + cells - CAP)
        elif owner is None and self.name in ('share', 'overshoot') and cells > SHORTEST_NEED:
            self.owner[key] = port
            self.need[key] = cells
            self.reserve[key] = 0
            self.parity[key] = 0
            self.freed[key] = 0
        return grant

    # Keep two set-asides per card: the owner's, opened by a request of more than 3 cells,
    # and the follower's, opened by a request of 3 cells, each on alternate freed cells
    def answer_pair(self, port, key, cells, usage):
        holders = self.holders.setdefault(key, {})
        others = sum(h['cells'] for p, h in holders.items() if p != port)
        grant = usage + cells <= CAP - others
        if grant:
            holders.pop(port, None)
            self.overshoot = max(self.overshoot, usage + cells - CAP)
        elif port not in holders and cells <= CAP:
            roles = {h['role'] for h in holders.values()}
            role = None
            if 'owner' not in roles and cells > SHORTEST_NEED:
                role = 'owner'
            elif 'follower' not in roles and cells <= SHORTEST_NEED:
                role = 'follower'
            if role:
                parity = 1 - holders[next(iter(holders))]['parity'] if holders else 0
                holders[port] = {'role': role, 'need': cells, 'cells': 0, 'parity': parity}
        return grant

    # Keep half of a card's cap for class 0, let class 0 look past the set-asides of lower
    # classes, and grant above half a cap only within the shared limit of the buffer
    def answer_classes(self, port, key, cells, usage, cls, total):
        holders = self.holders.setdefault(key, {})
        lower = cls > 0 and key < MULTICAST
        half = CAP // 2 - SHORTEST_NEED if lower else 0
        seen = holders if (lower or key >= MULTICAST or any(h['top'] for h in holders.values())) else {}
        others = sum(h['cells'] for p, h in seen.items() if p != port)
        grant = usage + cells + half <= CAP - others
        if usage + cells > CAP // 2 and total + cells > SHARED_LIMIT:
            grant = False
        if grant:
            holders.pop(port, None)
            self.overshoot = max(self.overshoot, usage + cells - CAP)
        elif port not in holders and cells + half <= CAP:
            roles = {h['role'] for h in holders.values()}
            role = None
            if 'owner' not in roles and cells > SHORTEST_NEED:
                role = 'owner'
            elif 'follower' not in roles and cells <= SHORTEST_NEED:
                role = 'follower'
            if role:
                parity = 1 - holders[next(iter(holders))]['parity'] if holders else 0
                holders[port] = {'role': role, 'need': cells, 'cells': 0, 'parity': parity, 'top': not lower}
        return grant

    # Keep a set-aside pair for class 0 and one for classes 1 and 2. Class 0 counts its own
    # pair only. While the shared limit refuses an owner whose set-aside is full, every other
    # port that counts that owner's pair takes half the cap.
    def answer_pairs(self, port, key, cells, usage, cls, total):
        holders = self.holders.setdefault(key, {})
        lower = cls > 0 and key < MULTICAST
        reserve = CAP // 2 - SHORTEST_NEED if lower else 0
        seen = {p: h for p, h in holders.items() if p != port and (lower or h['top'])}
        held = any(h['held'] and h['cells'] == h['need'] for h in seen.values())
        cap = CAP // 2 if held else CAP
        shared = usage + cells > CAP // 2 and total + cells > SHARED_LIMIT
        grant = usage + cells + reserve <= cap - sum(h['cells'] for h in seen.values()) and not shared
        if grant:
            holders.pop(port, None)
            self.overshoot = max(self.overshoot, usage + cells - CAP)
        elif port in holders:
            if holders[port]['role'] == 'owner':
                holders[port]['held'] = shared
        elif cells + reserve <= CAP:
            pair = [h for h in holders.values() if h['top'] != lower]
            roles = {h['role'] for h in pair}
            role = None
            if 'owner' not in roles and cells > SHORTEST_NEED:
                role = 'owner'
            elif 'follower' not in roles and cells <= SHORTEST_NEED:
                role = 'follower'
            if role:
                parity = 1 - pair[0]['parity'] if pair else 0
                holders[port] = {'role': role, 'need': cells, 'cells': 0, 'parity': parity, 'top': not lower,
                                 'held': shared and role == 'owner'}
        return grant

    def popped(self, key):
        for holder in self.holders.get(key, {}).values():
            if holder['parity'] == 0 and holder['cells'] < holder['need']:
                holder['cells'] += 1
            holder['parity'] ^= 1
        if key not in self.owner:
            return
        self.freed[key] += 1
        if self.parity[key] == 0 and self.reserve[key] < self.need[key]:
            self.reserve[key] += 1
        self.parity[key] ^= 1


def worked_case(rule, owner_cells, freed_per_step=1, steps=2000):
    # Alternate one freed cell with the answers of the owner and then the 3-cell port
    rule = Rule(rule)
    usage = CAP
    owner_asked = True
    longest = 0
    waiting = None
    granted = [0, 0]
    for freed in range(steps):
        usage -= 1
        rule.popped(1)
        for port, cells in ((0, owner_cells), (1, SHORTEST_NEED)):
            if rule.answer(port, 1, cells, usage):
                usage += cells
                granted[port] += 1
                if port == 1 and waiting is not None:
                    longest = max(longest, freed - waiting)
                    waiting = None
            elif port == 1 and waiting is None:
                waiting = freed
    if waiting is not None:
        longest = max(longest, steps - waiting)
    return granted, longest


class Port:
    def __init__(self, frames):
        self.frames = frames
        self.next = 0
        self.arrival_ns = 0.0
        self.queue = []
        self.rows = 0
        self.peak = 0
        self.dropped = 0
        self.state = 'idle'
        self.ready_at = 0
        self.waiting_since = None
        self.longest_wait = 0
        self.asked = None
        self.waited = False


class Model:
    def __init__(self, ports, rule, slow=None, stops=(), saturated=False, cell_cycles=CELL_CYCLES):
        self.ports = [Port(frames) for frames in ports]
        self.rule = Rule(rule)
        self.slow = slow or {}
        self.stops = stops
        self.saturated = saturated
        self.cell_cycles = cell_cycles
        self.cycle = 0
        self.usage = {}
        self.queues = {}
        self.far_held = {}
        self.pointer = 0
        self.in_flight = None
        self.packing = {0: [], 1: []}
        self.packer_free = {0: 0, 1: 0}
        self.dispatch = {0: None, 1: None}
        self.serve_credit = 0.0
        self.serve_order = []
        self.residue = {}
        self.written = {}
        self.large_first = None
        self.large_longest = 0
        self.large_waits = []

    # Take arriving frames into the port buffers
    def arrive(self, now_ns):
        for port in self.ports:
            while port.next < len(port.frames):
                length, key, gap, cls = port.frames[port.next]
                if self.saturated:
                    if port.rows + math.ceil(length / 32) > ROWS or len(port.queue) >= DESCRIPTORS:
                        break
                    port.queue.append((length, key, cls))
                    port.rows += math.ceil(length / 32)
                    port.next += 1
                    continue
                end = port.arrival_ns + gap + (8 + length) * 8
                if end > now_ns:
                    break
                port.arrival_ns = end
                port.next += 1
                rows = math.ceil(length / 32)
                if key is None:
                    continue
                if port.rows + rows > ROWS or len(port.queue) >= DESCRIPTORS:
                    port.dropped += 1
                else:
                    port.queue.append((length, key, cls))
                    port.rows += rows
            port.peak = max(port.peak, port.rows)

    def stopped(self):
        now_us = self.cycle * CYCLE_NS / 1000
        return any(start <= now_us < end for start, end in self.stops)

    # Send one cell every 4.17 cycles to a queue whose counter has room, class 0 first. A
    # slow card's far end frees its cells class 0 first.
    def serve(self):
        self.serve_credit += 1.0
        for card, rate in self.slow.items():
            budget = rate * CYCLE_NS / 1000
            for cls in range(3):
                held = self.far_held.get((card, cls), 0.0)
                taken = min(held, budget)
                self.far_held[(card, cls)] = held - taken
                budget -= taken
        if self.serve_credit < self.cell_cycles or self.stopped():
            self.serve_credit = min(self.serve_credit, self.cell_cycles)
            return
        queues = [queue for queue, count in self.queues.items() if count > 0 and
                  self.far_held.get(queue, 0.0) + 1 <= FAR_SHARE]
        if not queues:
            self.serve_credit = min(self.serve_credit, self.cell_cycles)
            return
        self.serve_credit -= self.cell_cycles
        top = min(cls for _, cls in queues)
        keys = sorted(key for key, cls in queues if cls == top)
        later = [key for key in keys if self.serve_order and key > self.serve_order[-1]]
        key = (later or keys)[0]
        self.serve_order = [key]
        self.queues[(key, top)] -= 1
        if key in self.slow:
            self.far_held[(key, top)] = self.far_held.get((key, top), 0.0) + 1
        self.usage[key] -= 1
        self.rule.popped(key)

    # Finish packed packets and start the next dispatch once the packer's beats allow
    def pack(self):
        for kind in (0, 1):
            for work in [w for w in self.packing[kind] if w['done'] <= self.cycle]:
                self.packing[kind].remove(work)
                port = self.ports[work['port']]
                length, key, cls = port.queue.pop(0)
                port.rows -= math.ceil(length / 32)
                queue = (key, cls)
                before = self.residue.get(queue, 0)
                cells = (before + length + 4) // 64
                self.residue[queue] = (before + length + 4) % 64
                self.written[queue] = self.cycle
                self.queues[queue] = self.queues.get(queue, 0) + cells
                self.usage[key] -= work['cells'] - cells
                port.state = 'idle'
                port.ready_at = self.cycle + 1 + LOOKUP_CYCLES
            if self.packer_free[kind] <= self.cycle and self.dispatch[kind] is not None:
                port_number, cells = self.dispatch[kind]
                beats = math.ceil((self.ports[port_number].queue[0][0] + 4) / 32)
                self.packing[kind].append({'port': port_number, 'cells': cells,
                                           'done': self.cycle + PACK_OVERHEAD + beats})
                self.packer_free[kind] = self.cycle + beats
                self.dispatch[kind] = None

    # Flush a residue that has waited FLUSH_AGE, as one padded cell
    def flush(self):
        if self.cycle % 64:
            return
        for queue, fill in self.residue.items():
            if fill and self.cycle - self.written[queue] >= FLUSH_CYCLES:
                self.residue[queue] = 0
                self.queues[queue] = self.queues.get(queue, 0) + 1
                self.usage[queue[0]] = self.usage.get(queue[0], 0) + 1

    # Ask one ready port every three cycles and answer two cycles later
    def admit(self):
        if self.in_flight and self.in_flight['answer'] == self.cycle:
            request = self.in_flight
            self.in_flight = None
            port = self.ports[request['port']]
            key = request['key']
            usage = self.usage.get(key, 0)
            grant = self.rule.answer(request['port'], key, request['cells'], usage, request['cls'],
                                     sum(self.usage.values()))
            if request['cells'] == LARGEST_NEED and self.large_first is None:
                self.large_first = request['asked']
            if grant:
                self.usage[key] = usage + request['cells']
                self.dispatch[1 if key >= MULTICAST else 0] = (request['port'], request['cells'])
                port.state = 'sent'
                port.waited = False
                if port.waiting_since is not None:
                    port.longest_wait = max(port.longest_wait, self.cycle - port.waiting_since)
                    port.waiting_since = None
                if request['cells'] == LARGEST_NEED and self.large_first is not None:
                    self.large_waits.append(self.cycle - self.large_first)
                    self.large_first = None
            else:
                port.state = 'ready'
                port.waited = True
                if port.waiting_since is None:
                    port.waiting_since = request['asked']
        if self.in_flight is not None:
            return
        for port in self.ports:
            if port.state == 'idle' and port.queue and port.ready_at <= self.cycle:
                port.state = 'ready'
        waiting_keys = {p.queue[0][1] for p in self.ports if p.state in ('ready', 'asked') and p.waited}
        for step in range(6):
            number = (self.pointer + step) % 6
            port = self.ports[number]
            if port.state != 'ready':
                continue
            length, key, cls = port.queue[0]
            if self.dispatch[1 if key >= MULTICAST else 0] is not None:
                continue
            if self.rule.name == 'hold' and not port.waited and key in waiting_keys:
                continue
            self.in_flight = {'port': number, 'key': key, 'cls': cls, 'cells': need(length),
                              'asked': self.cycle, 'answer': self.cycle + 2}
            port.state = 'asked'
            self.pointer = (number + 1) % 6
            break
        if self.in_flight:
            self.in_flight['answer'] = self.cycle + 2

    def idle(self):
        return all(p.next >= len(p.frames) and not p.queue for p in self.ports)

    def run(self, limit_us, stop_when=None):
        limit = int(limit_us * 1000 / CYCLE_NS)
        while self.cycle < limit:
            self.arrive(self.cycle * CYCLE_NS)
            self.serve()
            self.pack()
            self.flush()
            self.admit()
            self.cycle += 1
            if self.cycle % 64 == 0 and (self.idle() or (stop_when and stop_when(self))):
                break
        return self


def case_ports(name, first_frames=None):
    case = read_case(os.path.join(ROOT, 'tests', 'cases', name + '.case'))
    ports = [[] for _ in range(6)]
    for frame in case.frames:
        if first_frames is not None and len(ports[frame.port]) >= first_frames:
            continue
        entry = case.addresses.get(int.from_bytes(frame.data[:6], 'big'))
        cls = 0
        if frame.error is not None or entry is None:
            key = None
        elif entry[0] == 'multicast':
            cls = case.group_class.get(entry[1], 0)
            key = MULTICAST + cls
        else:
            cls = case.class_map.get(vlan_pcp(frame.data), 0)
            key = entry[1]
        ports[frame.port].append((len(frame.data), key, frame.gap_ns, cls))
    return ports


def unit_ports(cls=0):
    ports = [[(2000, 9, 0, cls)] * 8]
    for _ in range(1, 6):
        ports.append([(64, 9, 0, cls)] * 300)
    return ports


def summary(model):
    ports = model.ports
    return {
        'dropped': [p.dropped for p in ports],
        'wait_us': [p.longest_wait * CYCLE_NS / 1000 for p in ports],
        'peak': [p.peak for p in ports],
        'large': max(model.large_waits, default=0),
        'overshoot': model.rule.overshoot,
        'end_us': model.cycle * CYCLE_NS / 1000,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description='Work the top-level cases through each admission rule')
    parser.add_argument('--rules', default=','.join(RULES))
    args = parser.parse_args(argv)
    rules = args.rules.split(',')

    print('worked case: cap 66 full, one freed cell at a time, the owner asks ahead of a 3-cell port')
    for rule in [r for r in rules if r in ('share', 'pair')]:
        for owner_cells in (4, 5, 33):
            granted, longest = worked_case(rule, owner_cells)
            print(f'  {rule:10} owner of {owner_cells} cells: {granted[0]} owner and {granted[1]} 3-cell grants '
                  f'in 2,000 freed cells, longest 3-cell wait {longest} freed cells')

    print('unit case: port 0 sends 8 frames of 2,000 bytes, ports 1 to 5 300 of 64 bytes, card drains 1 cell in 4 cycles')
    for rule in rules:
        for cls in ((0, 2) if rule in ('classes', 'pairs') else (0,)):
            small_done = lambda m: all(not p.queue and p.next >= len(p.frames) for p in m.ports[1:])
            model = Model(unit_ports(cls), rule, saturated=True, cell_cycles=4.0).run(2000, small_done)
            result = summary(model)
            print(f'  {rule:10} class {cls}: large packets granted {len(model.large_waits)} of 8 while small ones '
                  f'ran, longest wait {result["large"]} cycles (bound 648), overshoot {result["overshoot"]}')

    cases = (
        ('slow_share', 'top_slow_share', {5: 0.174}, ()),
        ('slow_card', 'top_slow_card', {5: 0.174}, ()),
        ('in_phase', 'top_in_phase', {}, ()),
        ('class_priority', 'top_class_priority', {5: 1.0}, ()),
    )
    for title, name, slow, stops in cases:
        print(title)
        for rule in rules:
            result = summary(Model(case_ports(name), rule, slow=slow, stops=stops).run(4000))
            print(f'  {rule:10} dropped {result["dropped"]}, longest wait (us) '
                  f'{[round(w, 1) for w in result["wait_us"]]}, peak rows {result["peak"]}, '
                  f'overshoot {result["overshoot"]}')

    print('connector_pull, first part, two stops of the link')
    for rule in rules:
        for first in (13, 14, 15, 16, 17):
            for down in (10, 12):
                resync = 3
                second = first + down + resync + first
                stops = ((first, first + down + resync), (second, second + down + resync))
                result = summary(Model(case_ports('top_connector_pull', 60), rule, stops=stops).run(3000))
                print(f'  {rule:10} pulls {first} and {down}: dropped {result["dropped"]}, longest wait (us) '
                      f'{[round(w, 1) for w in result["wait_us"]]}, peak {max(result["peak"])}, '
                      f'overshoot {result["overshoot"]}')


if __name__ == '__main__':
    main()
