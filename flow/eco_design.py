#!/usr/bin/env python3
# ============================================================================
# eco_design.py - design file of the patched copy of the sources
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--folders", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def in_copy(path):
    if path.split("/")[0] in args.folders:
        return f"{args.copy}/{path}"
    return path


design = json.load(open(args.design))
design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
design["model"] = in_copy(design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
