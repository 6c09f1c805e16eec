#!/usr/bin/env python3
# Bit-exact check of captured segmenter cells

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.reassembly import check_cells_bit_exact  # noqa: E402
from model.segmenter import read_cells  # noqa: E402


def main(argv):
    if len(argv) != 2:
        print('usage: check_cells.py CELLS')
        print('0 passed, 1 failed')
        return 1
    print(f'reading {argv[1]}')
    try:
        cells = read_cells(argv[1])
    except (OSError, ValueError) as error:
        print(f'error: {error}')
        print('0 passed, 1 failed')
        return 1
    if not cells:
        print('error: no cells')
        print('0 passed, 1 failed')
        return 1
    print(f'comparing {len(cells)} cells with the packing model')
    errors = check_cells_bit_exact(cells)
    for error in errors[:20]:
        print(f'  {error}')
    if errors:
        print(f'{len(errors)} differences')
        print('0 passed, 1 failed')
        return 1
    print('every cell matches the model')
    print('1 passed, 0 failed')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
