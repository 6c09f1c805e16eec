# Trace readback check

import argparse
import random
import sys

START_MARKER = 0xC100000000000000
MASK64 = (1 << 64) - 1


class LogError(Exception):
    pass


class Settings:
    def __init__(self, filter_value=0, filter_mask=0, trigger_value=0, trigger_mask=0,
                 trigger_count=0, post_depth=0, mode=0):
        self.filter_value = filter_value
        self.filter_mask = filter_mask
        self.trigger_value = trigger_value
        self.trigger_mask = trigger_mask
        self.trigger_count = trigger_count
        self.post_depth = post_depth
        self.mode = mode

    @property
    def start_on_trigger(self):
        return bool(self.mode & 1)

    def passes(self, header):
        return ((header ^ self.filter_value) & self.filter_mask) == 0

    def matches(self, header):
        return ((header ^ self.trigger_value) & self.trigger_mask) == 0


class Command:
    def __init__(self, count, status, written, read, skipped):
        self.count = count
        self.status = status
        self.written = written
        self.read = read
        self.skipped = skipped
        self.records = []


class Final:
    FIELDS = ('records', 'written', 'read', 'skipped', 'matches', 'lost', 'trigger_index', 'state')

    def __init__(self, values):
        for name, value in zip(self.FIELDS, values):
            setattr(self, name, value)


class TraceLog:
    def __init__(self):
        self.window = None
        self.settings = Settings()
        self.commands = []
        self.final = None


def number(text):
    return int(text, 0)


def read_log(lines):
    log = TraceLog()
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        tag = fields[0]
        try:
            if tag == 'window' and len(fields) == 2:
                log.window = number(fields[1])
            elif tag == 'filter' and len(fields) == 3:
                log.settings.filter_value = int(fields[1], 16)
                log.settings.filter_mask = int(fields[2], 16)
            elif tag == 'trigger' and len(fields) == 5:
                log.settings.trigger_value = int(fields[1], 16)
                log.settings.trigger_mask = int(fields[2], 16)
                log.settings.trigger_count = number(fields[3])
                log.settings.post_depth = number(fields[4])
            elif tag == 'mode' and len(fields) == 2:
                log.settings.mode = number(fields[1])
            elif tag == 'command' and len(fields) == 6:
                log.commands.append(Command(*(number(field) for field in fields[1:])))
            elif tag == 'record' and len(fields) == 2 and len(fields[1]) == 16:
                if not log.commands:
                    raise ValueError('record before any command')
                log.commands[-1].records.append(int(fields[1], 16))
            elif tag == 'final' and len(fields) == 9:
                log.final = Final([number(field) for field in fields[1:]])
            else:
                raise ValueError('unknown line')
        except ValueError as error:
            raise LogError(f'log line {line_number}: {error}: {line.strip()}')
    if log.window is None or log.final is None:
        raise LogError('log has no window or no final line')
    return log


def read_headers(lines):
    headers = []
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if len(text) != 16:
            raise LogError(f'headers line {line_number}: not 16 hex digits: {text}')
        try:
            headers.append(int(text, 16))
        except ValueError:
            raise LogError(f'headers line {line_number}: not hex: {text}')
    return headers


def expected_stream(headers, settings):
    # Record 0 is the start marker, then every header that passes the filter until the capture is done.
    # With MODE bit 0 the headers before the trigger header are not recorded.
    stream = [START_MARKER]
    matches = 0
    trigger_index = None
    trigger_passes = None
    matches_dropped = 0
    dropped = 0
    passing_unrecorded = 0
    remaining = None
    for header in headers:
        if not settings.passes(header):
            dropped += 1
        if remaining is None:
            if settings.matches(header):
                matches += 1
                if settings.trigger_count and matches == settings.trigger_count:
                    trigger_index = len(stream)
                    trigger_passes = settings.passes(header)
                    remaining = settings.post_depth
                    if trigger_passes:
                        stream.append(header)
                    if remaining == 0:
                        break
                    continue
                if not settings.passes(header):
                    matches_dropped += 1
            if settings.passes(header):
                if settings.start_on_trigger:
                    passing_unrecorded += 1
                else:
                    stream.append(header)
        elif settings.passes(header):
            stream.append(header)
            remaining -= 1
            if remaining == 0:
                break
    return {'stream': stream, 'matches': matches, 'trigger_index': trigger_index,
            'trigger_passes': trigger_passes, 'matches_failing_filter': matches_dropped,
            'dropped': dropped, 'passing_unrecorded': passing_unrecorded, 'done': remaining == 0}


class Report:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = 0
        self.failures = []
        self.quiet = quiet

    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(text)
        if not self.quiet:
            print(f"trace check: {'pass' if condition else 'FAIL'} {text}")

    def note(self, text):
        if not self.quiet:
            print(f'trace check: {text}')


def check_log(log, headers, report, markers='none', state=None, lapped=False):
    final = log.final
    expected = expected_stream(headers, log.settings)
    stream = expected['stream']
    report.note(f'{len(headers)} headers at the trace input, {len(stream)} records expected without loss, '
                f'{len(log.commands)} commands')

    # Walk the answers in order, keeping the ring record number and the place in the expected stream
    position = 0
    index = 0
    marker_count = 0
    marker_total = 0
    mismatches = []
    bad_markers = []
    position_faults = []
    skip_faults = []
    skips = 0
    skipped_records = 0
    trigger_position = None
    refused = 0
    for number, command in enumerate(log.commands):
        if command.status != 0:
            refused += 1
            if command.records:
                position_faults.append(f'command {number} answered status {command.status} with records')
            continue
        following = log.commands[number + 1] if number + 1 < len(log.commands) else None
        skipped_after = following.skipped if following else final.skipped
        written_after = following.written if following else final.written
        skip = skipped_after - command.skipped
        if command.read != position:
            position_faults.append(f'command {number}: RING_READ {command.read} before it, '
                                   f'{position} records consumed')
        if len(command.records) != command.count:
            position_faults.append(f'command {number}: {len(command.records)} of {command.count} records')

        # A lapped readout jumps to RING_WRITTEN minus the window, and only then
        earliest = command.written - log.window - command.read
        latest = written_after - log.window - command.read
        if skip:
            skips += 1
            skipped_records += skip
            if not max(earliest, 1) <= skip <= latest:
                skip_faults.append(f'command {number}: skip {skip}, the rule allows {max(earliest, 1)} to {latest}')
            # Take the records jumped over as headers, so a lap over a marker fails rather than passes
            position += skip
            index += skip
        elif earliest > 0:
            skip_faults.append(f'command {number}: {command.written - command.read} unread before it, '
                               f'more than the window of {log.window}, but no skip')

        for record in command.records:
            if position == 0:
                if record != START_MARKER:
                    bad_markers.append(f'record 0 is {record:016x}, not the start marker')
                index = 1
            elif record >> 62 == 3:
                kind = (record >> 56) & 0x3F
                count = record & 0xFFFFFFFF
                if kind != 0 or count == 0 or (record >> 32) & 0xFFFFFF:
                    bad_markers.append(f'record {position} is marker {record:016x}')
                else:
                    marker_count += 1
                    marker_total += count
                    index += count
            else:
                if index >= len(stream) or record != stream[index]:
                    mismatches.append(f'record {position} is {record:016x}, expected '
                                      + (f'{stream[index]:016x}' if index < len(stream) else 'nothing'))
                elif expected['trigger_index'] is not None and index == expected['trigger_index']:
                    trigger_position = position
                index += 1
            position += 1

    # Report what was found
    for title, items in (('readout positions', position_faults), ('skips', skip_faults),
                         ('markers', bad_markers), ('records', mismatches)):
        for item in items[:8]:
            report.note(f'  {title}: {item}')
        if len(items) > 8:
            report.note(f'  {title}: {len(items) - 8} more')
    report.check(not position_faults, f'{position} records read in {len(log.commands) - refused} granted commands, '
                                      'each starting at RING_READ with its full count')
    report.check(not mismatches and not bad_markers,
                 f'every record equals the next expected header ({len(mismatches)} off, '
                 f'{len(bad_markers)} bad markers)')
    report.check(index == len(stream),
                 f'the records cover the expected stream to its end ({index} of {len(stream)})')
    report.check(position == final.read == final.written == final.records,
                 f'read to the end: {position} records, RING_READ {final.read}, RING_WRITTEN {final.written}, '
                 f'RECORDS {final.records}')
    report.check(not skip_faults and skipped_records == final.skipped,
                 f'{skips} skips of {skipped_records} records where the readout was lapped, '
                 f'RING_SKIPPED {final.skipped}')
    if lapped:
        report.check(skips > 0, 'the readout fell a ring behind and was lapped')

    # Lost-record markers
    report.check(marker_total == final.lost,
                 f'{marker_count} lost-record markers count {marker_total} headers, LOST {final.lost}')
    if markers == 'none':
        report.check(marker_count == 0 and final.lost == 0, 'no lost-record marker and nothing lost')
    elif markers == 'some':
        report.check(marker_count > 0, f'the record FIFO overflowed and {marker_count} markers announce the gaps')

    # Filter, trigger and post-trigger depth
    if log.settings.filter_mask:
        report.check(expected['dropped'] > 0, f"the filter drops {expected['dropped']} of the input headers")
    report.check(final.matches == expected['matches'],
                 f"MATCHES {final.matches}, expected {expected['matches']}")
    if log.settings.trigger_count:
        report.check(expected['trigger_index'] is not None and expected['done'],
                     f"trigger match {log.settings.trigger_count} and {log.settings.post_depth} "
                     'post-trigger headers found in the input')
        report.check(bool(expected['trigger_passes']),
                     'the trigger header passes the filter, so its record number is defined')
        report.check(trigger_position is not None and final.trigger_index == trigger_position,
                     f'TRIGGER_INDEX {final.trigger_index} names the trigger header, record {trigger_position}')
        report.check(expected['matches_failing_filter'] > 0,
                     f"{expected['matches_failing_filter']} earlier trigger matches fail the filter and still count")
    if log.settings.start_on_trigger:
        report.check(expected['passing_unrecorded'] > 0,
                     f"{expected['passing_unrecorded']} headers pass the filter before the trigger and are not recorded")
        if log.settings.trigger_count:
            report.check(final.trigger_index == 1, f'TRIGGER_INDEX {final.trigger_index} is 1 with MODE 1')
    if state is not None:
        report.check(final.state == state, f'capture state {final.state}, expected {state}')
    return report.failed == 0


# Build logs for the self-test: losses drop headers and leave a marker, laps skip records
def ring_stream(stream, losses):
    records = []
    lost = 0
    for index, header in enumerate(stream):
        if index in losses:
            lost += 1
            continue
        if lost:
            records.append(0xC000000000000000 | lost)
            lost = 0
        records.append(header)
    return records


def make_log(headers, settings, window=1 << 20, losses=(), laps=None, chunk=50, state=0):
    stream = expected_stream(headers, settings)
    ring = ring_stream(stream['stream'], set(losses))
    lines = [f'window {window}', f'filter {settings.filter_value:016x} {settings.filter_mask:016x}',
             f'trigger {settings.trigger_value:016x} {settings.trigger_mask:016x} '
             f'{settings.trigger_count} {settings.post_depth}', f'mode {settings.mode}']
    laps = laps or {}
    read = 0
    skipped = 0
    while read < len(ring):
        skip = laps.get(read, 0)
        count = min(chunk, len(ring) - read - skip)
        lines.append(f'command {count} 0 {min(len(ring), read + window + skip)} {read} {skipped}')
        read += skip
        skipped += skip
        lines += [f'record {record:016x}' for record in ring[read:read + count]]
        read += count
    lines.append(f'command 1 2 {len(ring)} {read} {skipped}')
    lines.append(f"final {len(ring)} {len(ring)} {read} {skipped} {stream['matches']} {len(set(losses))} "
                 f"{stream['trigger_index'] or 0} {state}")
    return lines


def self_test():
    rng = random.Random(5)
    headers = [(rng.choice((0, 1)) << 62) | (rng.choice((0, 1)) << 60) | (rng.randrange(64) << 50) |
               (index << 34) | rng.randrange(1 << 34) for index in range(600)]
    everything = Settings()

    # Trigger on a unicast card in either class, where an earlier match fails the class 1 filter
    card = next(header >> 50 & 0x3F for header in headers if header >> 62 == 0 and header >> 60 & 3 == 1)
    class_one = Settings(filter_value=1 << 60, filter_mask=3 << 60, trigger_value=card << 50,
                         trigger_mask=(3 << 62) | (0x3FF << 50), post_depth=20)
    for count in range(1, 20):
        class_one.trigger_count = count
        found = expected_stream(headers, class_one)
        if found['trigger_passes'] and found['matches_failing_filter'] and found['done']:
            break
    else:
        print('FAIL check_trace self-test: no trigger setting found for the filter case')
        print('0 passed, 1 failed')
        return 1
    plain = make_log(headers, everything)
    lapped = make_log(headers, everything, window=200, laps={100: 37})
    lossy = make_log(headers, everything, losses=(40, 41, 42, 300))
    trigger = make_log(headers, class_one, state=4)
    start_one = Settings(**{**vars(class_one), 'mode': 1})
    start = make_log(headers, start_one, state=4)

    # Input that begins at the trigger header, so nothing before it passes the filter
    trigger_at = next(number for number, header in enumerate(headers) if start_one.matches(header)
                      and sum(map(start_one.matches, headers[:number + 1])) == start_one.trigger_count)
    from_trigger = headers[trigger_at:]
    start_late = make_log(from_trigger, Settings(**{**vars(start_one), 'trigger_count': 1}), state=4)

    def edit(lines, old, new, count=1):
        changed = list(lines)
        hits = [number for number, line in enumerate(changed) if line.startswith(old)]
        for number in hits[:count]:
            changed[number] = new(changed[number]) if callable(new) else new
        return changed

    def drop_record(lines, which=100):
        numbers = [number for number, line in enumerate(lines) if line.startswith('record')]
        return lines[:numbers[which]] + lines[numbers[which] + 1:]

    def swap_records(lines, which=100):
        numbers = [number for number, line in enumerate(lines) if line.startswith('record')]
        changed = list(lines)
        changed[numbers[which]], changed[numbers[which + 1]] = changed[numbers[which + 1]], changed[numbers[which]]
        return changed

    def final_field(lines, name, delta):
        field = Final.FIELDS.index(name) + 1
        def change(line):
            parts = line.split()
            parts[field] = str(int(parts[field]) + delta)
            return ' '.join(parts)
        return edit(lines, 'final', change)

    def no_skip(lines):
        return [line if not line.startswith(('command', 'final')) else
                ' '.join(line.split()[:5] + ['0'] + line.split()[6:]) if line.startswith('command') else
                ' '.join(line.split()[:4] + ['0'] + line.split()[5:]) for line in lines]

    def marker_count(lines):
        return edit(lines, 'record c000', lambda line: 'record ' + f'{int(line.split()[1], 16) + 1:016x}')

    def leak_filter(lines):
        # Put a class 0 header in place of the last record
        numbers = [number for number, line in enumerate(lines) if line.startswith('record')]
        changed = list(lines)
        changed[numbers[-1]] = f"record {int(changed[numbers[-1]].split()[1], 16) & ~(3 << 60):016x}"
        return changed

    def gap_marker(lines):
        numbers = [number for number, line in enumerate(lines) if line.startswith('record')]
        changed = list(lines)
        changed[numbers[50]] = 'record c200000000000000'
        return changed

    cases = [
        ('every header, read in order', plain, {}, True),
        ('a record dropped', drop_record(plain), {}, False),
        ('two records swapped', swap_records(plain), {}, False),
        ('a record read twice', plain[:12] + plain[11:], {}, False),
        ('readout gap marker in the answer', gap_marker(plain), {}, False),
        ('LOST not zero with no marker', final_field(plain, 'lost', 1), {}, False),
        ('MATCHES short by one', final_field(plain, 'matches', -1), {}, False),
        ('state differs', plain, {'state': 4}, False),
        ('an unparsed line', plain + ['recrod 0'], {}, False),
        ('lapped readout with the rule skip', lapped, {'lapped': True}, True),
        ('lap not recorded in RING_SKIPPED', no_skip(lapped), {'lapped': True}, False),
        ('skip one short of the rule', ['window 199'] + lapped[1:], {'lapped': True}, False),
        ('no lap where the case needs one', plain, {'lapped': True}, False),
        ('markers announce every gap', lossy, {'markers': 'some'}, True),
        ('markers where none may be', lossy, {}, False),
        ('marker count one too large', marker_count(lossy), {'markers': 'some'}, False),
        ('gap without a marker', [line for line in lossy if not line.startswith('record c000')],
         {'markers': 'some'}, False),
        ('trigger, filter and post-trigger depth', trigger, {'state': 4}, True),
        ('a record past the post-trigger depth', trigger[:-2] + [f'record {headers[-1]:016x}'] + trigger[-2:],
         {'state': 4}, False),
        ('TRIGGER_INDEX one late', final_field(trigger, 'trigger_index', 1), {'state': 4}, False),
        ('MATCHES past the trigger', final_field(trigger, 'matches', 1), {'state': 4}, False),
        ('a header of the other class', leak_filter(trigger), {'state': 4}, False),
        ('MODE 1: start marker, trigger and post-trigger depth', start, {'state': 4}, True),
        ('MODE 1: headers before the trigger recorded', edit(trigger, 'mode', 'mode 1'), {'state': 4}, False,
         'every record equals'),
        ('MODE 1: trigger header missing', drop_record(start, 1), {'state': 4}, False, 'every record equals'),
        ('MODE 1: TRIGGER_INDEX 0', final_field(start, 'trigger_index', -1), {'state': 4}, False,
         'is 1 with MODE 1'),
        ('MODE 1: a record past the post-trigger depth', start[:-2] + [f'record {headers[-1]:016x}'] + start[-2:],
         {'state': 4}, False, 'every record equals'),
        ('MODE 1: no header passes the filter before the trigger', start_late, {'state': 4}, False,
         'not recorded', from_trigger),
    ]
    faults = 0
    for title, lines, options, good, *named in cases:
        # A case may name the check that must fail and give its own input headers
        failing = named[0] if named else None
        case_headers = named[1] if len(named) > 1 else headers
        report = Report(quiet=True)
        try:
            result = check_log(read_log(lines), case_headers, report, **options)
        except LogError as error:
            result = False
            title = f'{title} ({error})'
        verdict = 'passes' if result else 'fails'
        expected = 'passes' if good else 'fails'
        ok = verdict == expected
        if ok and failing:
            ok = any(failing in text for text in report.failures)
            verdict += f", '{failing}' {'among' if ok else 'not among'} the failed checks"
        faults += not ok
        print(f"{'PASS' if ok else 'FAIL'} check_trace self-test: {title} {verdict}")
    print(f'{len(cases) - faults} passed, {faults} failed')
    return 1 if faults else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description='Check trace records read back against the trace input.')
    parser.add_argument('--log', help='commands, records and registers written by the testbench')
    parser.add_argument('--headers', help='headers at the trace input in order, 16 hex digits a line')
    parser.add_argument('--markers', choices=('none', 'some', 'any'), default='none',
                        help='lost-record markers allowed: none, at least one, or any number')
    parser.add_argument('--state', type=int, help='capture state expected at the end')
    parser.add_argument('--lapped', action='store_true', help='the readout must be lapped at least once')
    parser.add_argument('--self-test', action='store_true', help='run the check on planted bad logs')
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        return self_test()
    if not arguments.log or not arguments.headers:
        parser.error('--log and --headers are needed')
    report = Report()
    try:
        with open(arguments.log) as log_file:
            log = read_log(log_file)
        with open(arguments.headers) as headers_file:
            headers = read_headers(headers_file)
    except (OSError, LogError) as error:
        print(f'trace check: FAIL {error}')
        print('0 passed, 1 failed')
        return 1
    check_log(log, headers, report, markers=arguments.markers, state=arguments.state, lapped=arguments.lapped)
    print(f'{report.passed} passed, {report.failed} failed')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
