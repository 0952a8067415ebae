#!/usr/bin/env python3
# ============================================================================
# check_rail_ends.py - via stacks at the cut ends of follow-pin rails
# ============================================================================

import argparse
import csv
import sys

COLUMNS = ["net", "place", "y_um", "x_from_um", "x_to_um", "west_end", "east_end", "stack_x_um_and_v2_cuts"]


def fail(message):
    print(f"check_rail_ends: FAIL {message}")
    sys.exit(1)


def stacks_of(row, where):
    text = row["stack_x_um_and_v2_cuts"]
    if text == "-":
        return []
    try:
        return [float(item.split("(", 1)[0]) for item in text.split()]
    except ValueError:
        fail(f"{where}: cannot parse the stacks '{text}'")


def main():
    parser = argparse.ArgumentParser(description="Every rail end that a macro cuts within reach of a via stack.")
    parser.add_argument("table", help="a segment table of flow/rail_channels.py")
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um from an end to a stack")
    args = parser.parse_args()

    try:
        lines = [line for line in open(args.table) if not line.startswith("#")]
    except OSError as error:
        fail(f"{args.table}: {error.strerror}")
    reader = csv.DictReader(lines, delimiter="\t")
    missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{args.table}: no column {', '.join(missing)}")

    macro_ends = []
    core_ends = []
    for number, row in enumerate(reader, 2):
        where = f"{args.table}:{number}"
        if row["place"] not in ("channel", "edge", "open"):
            fail(f"{where}: unknown place '{row['place']}'")
        if row["place"] == "open":
            continue
        stacks = stacks_of(row, where)
        for side, column in (("west_end", "x_from_um"), ("east_end", "x_to_um")):
            try:
                x = float(row[column])
            except ValueError:
                fail(f"{where}: cannot parse {column} '{row[column]}'")
            distance = min((abs(stack - x) for stack in stacks), default=None)
            end = (distance, row["net"], float(row["y_um"]), x, row[side])
            (core_ends if row[side] == "core edge" else macro_ends).append(end)

    if not macro_ends:
        fail(f"{args.table}: no rail end beside a macro")
    far = [end for end in macro_ends if end[0] is None or end[0] > args.reach]
    known = [end[0] for end in macro_ends if end[0] is not None]
    print(f"check_rail_ends: {len(macro_ends)} rail ends beside a macro, the farthest "
          f"{max(known):.3f} um from a stack" if known else
          f"check_rail_ends: {len(macro_ends)} rail ends beside a macro, none with a stack")
    core_known = [end[0] for end in core_ends if end[0] is not None]
    if core_known:
        print(f"check_rail_ends: {len(core_ends)} rail ends at the core edge, as in the open core, the farthest "
              f"{max(core_known):.3f} um from a stack and {sum(1 for d in core_known if d > args.reach)} "
              f"over {args.reach:.3f} um (not judged)")
    if far:
        for distance, net, y, x, beside in sorted(far, key=lambda end: -(end[0] or 1e9))[:10]:
            text = "no stack" if distance is None else f"{distance:.3f} um"
            print(f"check_rail_ends: {net} rail at y {y:.3f}, end at x {x:.3f} beside {beside}: {text}")
        fail(f"{len(far)} rail ends beside a macro farther than {args.reach:.3f} um from a stack")
    print(f"check_rail_ends: PASS, every rail end beside a macro within {args.reach:.3f} um of a stack")


if __name__ == "__main__":
    main()
