#!/usr/bin/env python3
# ============================================================================
# endpoint_table.py - setup endpoints below a slack, by class
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--facts", required=True, help="sta.tsv of the sign-off run at SS, func mode")
parser.add_argument("--below-ps", type=float, required=True)
parser.add_argument("--shift-ps", type=float, default=0.0, help="added to every slack, as a shorter period takes it away")
args = parser.parse_args()

CLASSES = [
    ("ports", lambda end, start: "/" not in end or "/" not in start),
    ("macro paths", lambda end, start: ".u_macro/" in end or ".u_macro/" in start),
    ("slab read-modify-write adds", lambda end, start: end.startswith("u_slab.")),
    ("footprint", lambda end, start: end.startswith("u_footprint.")),
    ("lanes", lambda end, start: end.startswith("g_lane")),
    ("kernel evaluator", lambda end, start: end.startswith("u_kernel_eval.")),
    ("retire", lambda end, start: end.startswith("u_retire.")),
    ("other", lambda end, start: True),
]

counts = {name: 0 for name, _ in CLASSES}
worst = {name: None for name, _ in CLASSES}
rows = 0

with open(args.facts) as facts:
    for line in facts:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7 or fields[-3] == "" or "setup" not in fields[2]:
            sys.exit(f"endpoint_table: unread slack row: {line.strip()}")
        rows += 1
        slack_ps = float(fields[4]) * 1000.0 + args.shift_ps
        end, start = fields[5], fields[6]
        for name, test in CLASSES:
            if test(end, start):
                if slack_ps < args.below_ps:
                    counts[name] += 1
                if worst[name] is None or slack_ps < worst[name]:
                    worst[name] = slack_ps
                break

if rows == 0:
    sys.exit("endpoint_table: no setup slack rows in " + args.facts)

print(f"{'class':30s} {'below':>9s} {'worst (ps)':>11s}")
for name, _ in CLASSES:
    figure = "" if worst[name] is None else f"{worst[name]:+.1f}"
    print(f"{name:30s} {counts[name]:9d} {figure:>11s}")
print(f"{'all':30s} {sum(counts.values()):9d}")
print(f"{'setup endpoints read':30s} {rows:9d}")
