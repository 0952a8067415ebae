#!/usr/bin/env python3
# ============================================================================
# congestion_map.py - picture of global route usage by GCell
# ============================================================================
"""Draws the usage of each GCell from the router's heat map dump as a PPM
picture, with the slab band outlined, and prints the band's figures."""

import argparse
import csv
import sys


def colour(percent):
    """Blue at 0%, green at 50%, yellow at 80%, red at 100% and over."""
    stops = [(0, (20, 30, 120)), (50, (40, 170, 60)), (80, (230, 210, 40)), (100, (220, 30, 30))]
    if percent >= 100:
        return stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--csv", required=True)
    parser.add_argument("--band", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    parser.add_argument("--out", required=True, help="PPM picture")
    args = parser.parse_args()

    cells = []
    with open(args.csv) as stream:
        for row in csv.DictReader(stream):
            cells.append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")))
    if not cells:
        print("congestion_map: no GCell in " + args.csv)
        return 1

    width = max(cell[2] for cell in cells)
    height = max(cell[3] for cell in cells)
    columns = round(width * args.scale)
    rows = round(height * args.scale)
    pixels = bytearray(columns * rows * 3)
    for x0, y0, x1, y1, value in cells:
        rgb = bytes(colour(value))
        for row in range(round(y0 * args.scale), min(rows, round(y1 * args.scale))):
            line = (rows - 1 - row) * columns
            for column in range(round(x0 * args.scale), min(columns, round(x1 * args.scale))):
                pixels[3 * (line + column):3 * (line + column) + 3] = rgb

    band_x0, band_y0, band_x1, band_y1 = args.band
    outline = bytes((255, 255, 255))
    for row in range(round(band_y0 * args.scale), min(rows, round(band_y1 * args.scale) + 1)):
        for column in (round(band_x0 * args.scale), min(columns - 1, round(band_x1 * args.scale))):
            index = 3 * ((rows - 1 - row) * columns + column)
            pixels[index:index + 3] = outline
    for row in (round(band_y0 * args.scale), min(rows - 1, round(band_y1 * args.scale))):
        for column in range(round(band_x0 * args.scale), min(columns, round(band_x1 * args.scale) + 1)):
            index = 3 * ((rows - 1 - row) * columns + column)
            pixels[index:index + 3] = outline

    with open(args.out, "wb") as picture:
        picture.write(b"P6 %d %d 255\n" % (columns, rows))
        picture.write(pixels)

    inside = [value for x0, y0, x1, y1, value in cells
              if band_x0 <= (x0 + x1) / 2 <= band_x1 and band_y0 <= (y0 + y1) / 2 <= band_y1]
    if not inside:
        print("congestion_map: no GCell in the band")
        return 1
    everywhere = [cell[4] for cell in cells]
    print("congestion_map: band %d GCells, mean %.1f%%, largest %.1f%%, over 90%%: %d; die mean %.1f%%, largest %.1f%%"
          % (len(inside), sum(inside) / len(inside), max(inside), sum(value > 90 for value in inside),
             sum(everywhere) / len(everywhere), max(everywhere)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
