#!/usr/bin/env python3
# ============================================================================
# grade_design.py - design file of the 1.2 GHz grade
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--copied", nargs="+", required=True)
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


# The patched copy of release 1.1 gives the files that it changed
def grade_file(path):
    if path in args.copied:
        return f"{args.copy}/{path}"
    return path


def bench_file(path):
    return f"{args.copy}/{path}"


design = json.load(open(args.design))
design["files"] = [grade_file(path) for path in design["files"]]
design["bench"]["files"] = [bench_file(path) for path in design["bench"]["files"]]
design["model"] = bench_file(design["model"])
design["flow"]["sdc"] = args.sdc

for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = args.period
        clock["target_ns"] = args.period

# Half of 0.833 ns needs a finer step than 1 ps, or clk runs at 0.834 ns
design["bench"]["timescale"] = "1ns/100fs"

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
