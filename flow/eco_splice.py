#!/usr/bin/env python3
# ============================================================================
# eco_splice.py - routed ECO nets spliced into the patched DEF
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--scratch", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_splice: ERROR {message}")


def plan_list(text, name):
    match = re.search(r"^set " + name + r" \{(.*)\}$", text, re.M)
    if not match:
        fail(f"{args.plan} sets no {name}")
    return match.group(1).split()


plan = open(args.plan).read()
replaced = set(plan_list(plan, "eco_rerouted_nets")) | set(plan_list(plan, "eco_new_nets"))
branched = set(plan_list(plan, "eco_branched_nets"))


# ============================================================================
# Net entries
# ============================================================================

def split_nets(path):
    """Lines before NETS, the entries of NETS by name, and the lines after."""
    with open(path) as source:
        lines = source.readlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        fail(f"{path} has no NETS section")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current is None:
            current = [line.split()[1], [line]]
        elif current is not None:
            current[1].append(line)
        else:
            fail(f"{path}: line outside a net: {line.strip()}")
        if line.rstrip().endswith(";"):
            entries.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        fail(f"{path}: net {current[0]} does not end")
    return lines[:start + 1], entries, lines[end:]


def routing(entry, name):
    match = re.search(r"\+ ROUTED (.*);\s*$", entry, re.S)
    if not match or " + " in match.group(1).replace("\n", " "):
        fail(f"the routing of {name} in {args.scratch} cannot be read")
    return match.group(1).rstrip()


head, patched, tail = split_nets(args.patched)
_, scratch, _ = split_nets(args.scratch)
scratch = dict(scratch)

spliced = []
done = set()
for name, entry in patched:
    if name in replaced:
        if name not in scratch or "+ ROUTED" not in scratch[name]:
            fail(f"{name} is not routed in {args.scratch}")
        entry = scratch[name]
        done.add(name)
    elif name in branched:
        branch = f"eco_branch_{name}"
        if branch not in scratch:
            fail(f"no branch of {name} in {args.scratch}")
        if "+ ROUTED" not in entry:
            fail(f"{name} has no wires in {args.patched}")
        body = entry.rstrip()
        if not body.endswith(";"):
            fail(f"{name} does not end in {args.patched}")
        entry = body[:-1].rstrip() + "\n      NEW " + routing(scratch[branch], branch) + " ;\n"
        done.add(name)
    spliced.append(entry)

missing = (replaced | branched) - done
if missing:
    fail("nets missing from the patched DEF: " + " ".join(sorted(missing)))

with open(args.out, "w") as out:
    out.writelines(head)
    out.writelines(spliced)
    out.writelines(tail)
print(f"eco_splice: {len(replaced)} nets replaced, {len(branched)} given their branch, written to {args.out}")
