#!/usr/bin/env python3
# ============================================================================
# eco_mark.py - outlines of the added cells on a layout picture
# ============================================================================

import argparse
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--image", required=True, help="picture and its .area record")
parser.add_argument("--cells", required=True, help="the ECO's record of added cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

x0, y0, x1, y1, resolution = (float(word) for word in open(args.image + ".area").read().split())
row_height = 0.27

boxes = []
with open(args.cells) as record:
    next(record)
    for line in record:
        name, master, x, y, width, orient = line.split()
        left = (float(x) - x0) / resolution
        right = (float(x) + float(width) - x0) / resolution
        top = (y1 - float(y) - row_height) / resolution
        bottom = (y1 - float(y)) / resolution
        boxes.append(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")

if not boxes:
    raise SystemExit("eco_mark: no added cell in " + args.cells)

command = ["convert", args.image, "-fill", "none", "-stroke", "yellow", "-strokewidth", "3"]
for box in boxes:
    command += ["-draw", box]
subprocess.run(command + [args.out], check=True)
print(f"eco_mark: {len(boxes)} cells outlined in {args.out}")
