# Captured cell check

import argparse
import sys

from model.reassembly import check_cells_bit_exact, check_delivery
from model.segmenter import read_cells
from model.stimulus import expected_packets, read_case

SHOWN = 20


def _show(title, lines):
    if not lines:
        return
    print(f'{title}: {len(lines)}')
    for line in lines[:SHOWN]:
        print(f'  {line}')
    if len(lines) > SHOWN:
        print(f'  ... {len(lines) - SHOWN} more')


def main(argv=None):
    parser = argparse.ArgumentParser(description='Check captured cells against the models.')
    parser.add_argument('--case', required=True)
    parser.add_argument('--cells', required=True)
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
    print(f'case {arguments.case}: {len(case.frames)} frames, {len(sent)} packets expected')
    print(f'cells {arguments.cells}: {len(cells)} cells')
    if not cells:
        print('error: no cells captured')
        print('0 passed, 2 failed')
        return 1
    passed = failed = 0

    # Compare every cell with the packer model
    print('bit-exact check ...')
    differences = check_cells_bit_exact(cells)
    _show('cell differences', differences)
    print(f"bit-exact check: {'pass' if not differences else 'FAIL'}")
    if differences:
        failed += 1
    else:
        passed += 1

    # Rebuild every packet at the far end
    print('delivery check ...')
    report = check_delivery(sent, cells, case.groups)
    print(f'delivery: {report.expected} copies expected, {report.delivered} delivered, '
          f'{len(report.withheld)} withheld')
    _show('far-end errors', report.errors)
    _show('lost', report.lost)
    _show('duplicated', report.duplicated)
    _show('reordered', report.reordered)
    _show('corrupted', report.corrupted)
    _show('unexpected', report.unexpected)
    print(f"delivery check: {'pass' if report.ok else 'FAIL'}")
    if report.ok:
        passed += 1
    else:
        failed += 1

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
