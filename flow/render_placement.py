#!/usr/bin/env python3
# Placement picture from nextpnr's SVG
import argparse
import re
import struct
import sys
import zlib

import numpy

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                  r'stroke="#([0-9a-fA-F]{3,6})" fill="(none|#[0-9a-fA-F]{3,6})"')


def colour(text):
    text = text.lstrip("#")
    if len(text) == 3:
        text = "".join(digit * 2 for digit in text)
    return [int(text[index:index + 2], 16) for index in (0, 2, 4)]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Render nextpnr's placement SVG to a small PNG")
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--tile", type=float, default=50.0)
    args = parser.parse_args()

    with open(args.svg) as handle:
        text = handle.read()
    box = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if box is None:
        print(f"error: {args.svg} has no viewBox", file=sys.stderr)
        return 1
    # Count used and empty sites per tile, 50 SVG units apart in nextpnr's drawing
    columns = int(float(box.group(1)) / args.tile) + 1
    rows = int(float(box.group(2)) / args.tile) + 1
    total = numpy.zeros((rows, columns))
    used = numpy.zeros((rows, columns))
    count = 0
    for match in RECT.finditer(text):
        x, y, width, rect_height = (float(value) for value in match.groups()[:4])
        row = int((y + rect_height / 2) / args.tile)
        column = int((x + width / 2) / args.tile)
        total[row, column] += 1
        used[row, column] += match.group(6) != "none"
        count += 1

    # Shade each tile from grey (empty) to red (full) and enlarge it to a square of pixels
    share = numpy.divide(used, total, out=numpy.zeros_like(used), where=total > 0)
    tiles = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    tiles[total > 0] = (230, 230, 230)
    busy = share > 0
    tiles[busy] = numpy.stack([numpy.full(share[busy].shape, 255.0),
                               215 * (1 - share[busy]), 215 * (1 - share[busy])], axis=1).astype(numpy.uint8)
    pixels = max(1, args.width // columns)
    image = numpy.kron(tiles, numpy.ones((pixels, pixels, 1), dtype=numpy.uint8))
    if count == 0:
        print(f"error: no rectangles found in {args.svg}", file=sys.stderr)
        return 1

    write_png(args.png, image)
    print(f"render: {count} sites from {args.svg} into {args.png}, {image.shape[1]} x {image.shape[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
