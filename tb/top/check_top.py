# Reference check with allowed losses

import argparse
import re
import sys
from pathlib import Path

# Find the model package from the checkout this script sits in
sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.reassembly import check_cells_bit_exact, check_delivery
from model.segmenter import read_cells
from model.stimulus import expected_packets, read_case


def main(argv=None):
    parser = argparse.ArgumentParser(description='Check captured cells, allowing stated losses.')
    parser.add_argument('--case', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--allow-lost', action='store_true')
    parser.add_argument('--allow-lost-card', type=int, action='append', default=[])
    parser.add_argument('--allow-gaps', action='store_true',
                        help='accept sequence gaps where cells were lost on the way')
    parser.add_argument('--port-seq-offset', action='append', default=[], metavar='PORT:COUNT',
                        help='frames a port committed before the case began, which took the '
                             'first sequence numbers')
    arguments = parser.parse_args(argv)

    # Read the inputs
    try:
        case = read_case(arguments.case)
        cells = read_cells(arguments.cells)
    except (OSError, ValueError) as error:
        print(f'error: {error}')
        print('0 passed, 2 failed')
        return 1
    sent = expected_packets(case)
    for item in arguments.port_seq_offset:
        port, count = (int(field) for field in item.split(':'))
        shifted = set()
        for copy in sent:
            if copy.packet.port == port and id(copy.packet) not in shifted:
                shifted.add(id(copy.packet))
                copy.packet.port_seq = (copy.packet.port_seq + count) % 4096
    print(f'case {arguments.case}: {len(sent)} packets expected, {len(cells)} cells captured')
    if not cells:
        print('error: no cells captured')
        print('0 passed, 2 failed')
        return 1
    passed = failed = 0

    # Compare every cell with the packer model
    differences = check_cells_bit_exact(cells)
    if arguments.allow_gaps:
        differences = [line for line in differences
                       if not re.search(r'sequence \d+, expected \d+$', line)
                       and not line.endswith('no descriptor start to begin from')]
    for line in differences[:20]:
        print(f'  {line}')
    print(f"bit-exact check: {'pass' if not differences else 'FAIL'}")
    passed, failed = (passed + 1, failed) if not differences else (passed, failed + 1)

    # Rebuild every packet, then set aside the losses the case allows
    report = check_delivery(sent, cells, case.groups)
    lost = [copy for copy in report.lost
            if not arguments.allow_lost and
            not any(f' card {card}:' in copy for card in arguments.allow_lost_card)]
    print(f'delivery: {report.expected} copies expected, {report.delivered} delivered, '
          f'{len(report.lost)} lost ({len(report.lost) - len(lost)} allowed), '
          f'{len(report.withheld)} withheld')
    errors = [error for error in report.errors
              if not (arguments.allow_gaps and error.endswith(' lost'))]
    faults = {'far-end errors': errors, 'lost': lost, 'duplicated': report.duplicated,
              'reordered': report.reordered, 'corrupted': report.corrupted,
              'unexpected': report.unexpected}
    for title, items in faults.items():
        if items:
            print(f'{title}: {len(items)}')
            for item in items[:20]:
                print(f'  {item}')
    clean = not any(faults.values())
    print(f"delivery check: {'pass' if clean else 'FAIL'}")
    passed, failed = (passed + 1, failed) if clean else (passed, failed + 1)

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
