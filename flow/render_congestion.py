#!/usr/bin/env python3
# Router congestion picture
import argparse
import sys

import numpy

from render_placement import write_png


def main():
    parser = argparse.ArgumentParser(description="Render a router2 congestion-by-coordinate CSV as a PNG")
    parser.add_argument("csv", help="hm_congestion_by_coordinate_<iteration>.csv from --router2-heatmap")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    # Read one row per x, one column per y
    rows = []
    with open(args.csv) as handle:
        for line in handle:
            fields = [field for field in line.strip().split(",") if field != ""]
            if fields:
                rows.append([int(field) for field in fields])
    if not rows or len({len(row) for row in rows}) != 1:
        sys.exit("render_congestion: %s has no rectangular grid" % args.csv)
    grid = numpy.array(rows, dtype=float).T
    total = int(grid.sum())
    if total == 0:
        sys.exit("render_congestion: %s holds no overuse" % args.csv)

    # Map overuse to white through red to black, clipped at the 99th percentile
    limit = max(numpy.percentile(grid[grid > 0], 99), 1.0)
    level = numpy.clip(grid / limit, 0.0, 1.0)
    image = numpy.full(grid.shape + (3,), 255, dtype=numpy.uint8)
    image[..., 1] = (255 * (1.0 - level)).astype(numpy.uint8)
    image[..., 2] = (255 * (1.0 - level)).astype(numpy.uint8)
    image[..., 0] = (255 * (1.0 - 0.5 * numpy.clip(level * 2.0 - 1.0, 0.0, 1.0))).astype(numpy.uint8)
    image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.png, image)
    print("render_congestion: %d overuse on a %d x %d grid, %s" % (total, grid.shape[1], grid.shape[0], args.png))


if __name__ == "__main__":
    main()
