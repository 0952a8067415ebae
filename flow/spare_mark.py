#!/usr/bin/env python3
# ============================================================================
# spare_mark.py - spare clusters marked on a layout picture
# ============================================================================

import argparse
import collections
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--image", required=True, help="picture and its .area record")
parser.add_argument("--spares", required=True, help="the flow's spare list")
parser.add_argument("--out", required=True)
args = parser.parse_args()

x0, y0, x1, y1, resolution = (float(word) for word in open(args.image + ".area").read().split())
margin = 1.0

# Box of each cluster from its cells' lower-left corners
boxes = collections.OrderedDict()
with open(args.spares) as spares:
    header = next(spares).rstrip("\n").split("\t")
    column = {name: index for index, name in enumerate(header)}
    for line in spares:
        fields = line.rstrip("\n").split("\t")
        cluster = fields[column["cluster"]]
        x = float(fields[column["x_um"]])
        y = float(fields[column["y_um"]])
        low_x, low_y, high_x, high_y = boxes.get(cluster, (x, y, x, y))
        boxes[cluster] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))

if not boxes:
    raise SystemExit("spare_mark: no spare cell in " + args.spares)

command = ["convert", args.image, "-font", "DejaVu-Sans", "-fill", "none", "-strokewidth", "3"]
for cluster, (low_x, low_y, high_x, high_y) in boxes.items():
    left = (low_x - margin - x0) / resolution
    right = (high_x + margin + 1.0 - x0) / resolution
    top = (y1 - high_y - margin - 0.27) / resolution
    bottom = (y1 - low_y + margin) / resolution
    colour = "cyan" if cluster == "tready" else "yellow"
    command += ["-stroke", colour, "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    command += ["-stroke", "none", "-fill", colour, "-pointsize", "16",
                "-draw", f"text {left:.0f},{top - 4:.0f} '{cluster}'", "-fill", "none"]
subprocess.run(command + [args.out], check=True)
print(f"spare_mark: {len(boxes)} clusters marked in {args.out}")
