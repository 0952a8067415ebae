#!/usr/bin/env python3
# ============================================================================
# lp_design.py - design file of release 3.1
# ============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--own", required=True)
parser.add_argument("--insert", nargs=2, action="append", default=[], metavar=("FILE", "BEFORE"))
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"lp_design: ERROR {message}", file=sys.stderr)
    sys.exit(1)


# A unit of the release's own keeps its module name and file name
def own_file(path):
    if os.path.dirname(path) == "rtl":
        own = os.path.join(args.own, os.path.basename(path))
        if os.path.isfile(own):
            return own
    return path


try:
    design = json.load(open(args.design))
except (OSError, ValueError) as error:
    fail(f"{args.design}: {error}")

files = [own_file(path) for path in design["files"]]
for new, before in args.insert:
    if not os.path.isfile(new):
        fail(f"{new} does not exist")
    if before not in files:
        fail(f"{before} is not among the files of {args.design}")
    files.insert(files.index(before), new)

missing = [path for path in files if not os.path.isfile(path)]
if missing:
    fail(f"missing sources: {' '.join(missing)}")

generated = {"generated": f"by flow/lp_design.py from {args.design}; edit the generator, not this file"}
design = {**generated, **design, "files": files}

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
