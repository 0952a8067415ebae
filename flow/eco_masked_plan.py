#!/usr/bin/env python3
# ============================================================================
# eco_masked_plan.py - spare mapping of the STATUS mask ECO
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--record", required=True)
args = parser.parse_args()

record_lines = []


def note(line=""):
    record_lines.append(line)
    print(f"eco_masked_plan: {line}" if line else "")


def fail(message):
    sys.exit(f"eco_masked_plan: ERROR {message}")


# ============================================================================
# Netlist
# ============================================================================

with open(args.netlist) as source:
    netlist = source.read()

module = re.search(r"\bmodule\s+grd_engine\b(.*?)\bendmodule\b", netlist, re.S)
if not module:
    fail(f"{args.netlist} holds no module grd_engine")
body = module.group(1)

inputs = set()
for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
    high, low, name = match.groups()
    if high is None:
        inputs.add(name)
    else:
        for bit in range(int(low), int(high) + 1):
            inputs.add(f"{name}[{bit}]")

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
instances = {}
driver = {}
loads = defaultdict(list)
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
for match in instance_pattern.finditer(body):
    cell, name, connections = match.groups()
    if cell in ("input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if not net:
            continue
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))

note(f"netlist: {len(instances)} instances")


def register(name):
    """The instance of an RTL register bit, whatever suffix synthesis gave it."""
    pattern = re.compile(re.escape(name) + r"(\$.*)?$")
    found = [instance for instance in instances if pattern.match(instance)]
    if len(found) != 1:
        fail(f"register {name} matches {len(found)} instances")
    return found[0]


def pin_net(instance, pin):
    net = instances[instance][1].get(pin)
    if not net:
        fail(f"{instance}/{pin} is not connected")
    return net


# ============================================================================
# Layout
# ============================================================================

positions = {}
net_layers = {}
with open(args.def_file) as layout:
    section = None
    current = None
    text = []
    for line in layout:
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "components" and stripped.startswith("- "):
            match = re.match(r"- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", stripped)
            if match:
                name = match.group(1).replace("\\", "")
                positions[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
        elif section == "nets":
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                text = []
            if current is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    joined = " ".join(text)
                    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", joined))
                    layers |= set(re.findall(r"\b(VIA\d\d)\b", joined))
                    net_layers[current] = layers
                    current = None
if not positions or not net_layers:
    fail(f"{args.def_file} gave no components or no nets")

LOW_LAYERS = {"M1", "M2", "M3", "M4", "VIA12", "VIA23", "VIA34"}


def low_only(net):
    if net not in net_layers:
        fail(f"net {net} is not in {args.def_file}")
    return net_layers[net] <= LOW_LAYERS


def layer_text(net):
    return " ".join(sorted(net_layers.get(net, []))) or "unrouted"


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = list(points)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# ============================================================================
# Registers that the change reads
# ============================================================================

# The copy's flags sit in its four top bits (late, ready, stopping, running),
# each flop giving the flag's complement on QN. The second stage of the rst_n
# synchronizer holds the clk domain's reset as the ring sees it, active low,
# so its QN is clk_in_reset.
COPY_BITS = {35: "late", 34: "ready", 33: "stopping", 32: "running"}
copy_flops = {bit: register(f"u_ring.copy[{bit}]") for bit in COPY_BITS}
copy_nets = {bit: pin_net(flop, "QN") for bit, flop in copy_flops.items()}
sync_flop = register("u_ring.u_clk_reset_sync.q")
for flop in list(copy_flops.values()) + [sync_flop]:
    if not instances[flop][0].startswith("SDF"):
        fail(f"{flop} is {instances[flop][0]}, not a scan flop with QN")
in_reset = pin_net(sync_flop, "QN")

# Every load of a flag's QN but the scan input of the chain's next flop reads
# the flag, and moves to the masked net
readers = {}
for bit, net in copy_nets.items():
    readers[bit] = [(name, pin) for name, pin in loads[net] if pin != "SI"]
    if not readers[bit]:
        fail(f"{net} of {copy_flops[bit]} has no load but scan")

note()
note("Registers and their nets")
for bit, flop in copy_flops.items():
    net = copy_nets[bit]
    note(f"  {flop:32s} {COPY_BITS[bit]:8s} QN {net:10s} {layer_text(net):24s} "
         + " ".join(f"{name}/{pin}" for name, pin in readers[bit]))
note(f"  {sync_flop:32s} {'reset':8s} QN {in_reset:10s} {layer_text(in_reset)}")

anchor = centroid(positions[flop] for flop in copy_flops.values())

# ============================================================================
# Logic of the change
# ============================================================================

# Gates by function; new nets are named eco_masked_*. Each flag's readers
# take ~copy_seen = QN | clk_in_reset, as a NOR2 and an INV.
gates = []


def gate(function, inputs, output, role):
    gates.append({"function": function, "inputs": inputs, "output": output, "role": role})
    return output


masked = {}
for bit, flag in COPY_BITS.items():
    cut = gate("NOR2", [copy_nets[bit], in_reset], f"eco_masked_{flag}", f"{flag} outside a clk reset")
    masked[bit] = gate("INV", [cut], f"eco_masked_{flag}_n", f"{flag} outside a clk reset, inverted")

need = defaultdict(int)
for item in gates:
    need[item["function"]] += 1
note()
note("Gates of the change: " + ", ".join(f"{need[name]} {name}" for name in sorted(need)))

# ============================================================================
# Spares
# ============================================================================

spares = {}
with open(args.spares) as listing:
    header = listing.readline().rstrip("\n").split("\t")
    for line in listing:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        spares[row["instance"]] = row
if not spares:
    fail(f"{args.spares} lists no spare")
for name in spares:
    if name not in instances or name not in positions:
        fail(f"spare {name} of {args.spares} is not in the netlist and the DEF")

# A cell serves a function with inputs joined where it has more inputs than
# the function, so that no input of a used spare stays on its tie net
CAPABLE = {
    "NOR2": [("NOR2x1", {"A": 0, "B": 1}), ("AOI21x1", {"A1": 0, "A2": 0, "B": 1}),
             ("AOI22x1", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "INV":  [("INVx1", {"A": 0}), ("NAND2x1", {"A": 0, "B": 0}), ("OAI21x1", {"A1": 0, "A2": 0, "B": 0}),
             ("NOR2x1", {"A": 0, "B": 0})],
}


def kind(cell):
    return cell.split("_ASAP7")[0]


clusters = defaultdict(list)
for name, row in spares.items():
    clusters[row["cluster"]].append(name)
cluster_point = {cluster: centroid(positions[name] for name in names) for cluster, names in clusters.items()}
order = sorted(clusters, key=lambda cluster: (distance(cluster_point[cluster], anchor), cluster))


def fits(chosen):
    cells = defaultdict(int)
    for cluster in chosen:
        for name in clusters[cluster]:
            cells[kind(spares[name]["cell"])] += 1
    for function in ("NOR2", "INV"):
        for _ in range(need[function]):
            for cell, _pins in CAPABLE[function]:
                if cells[cell] > 0:
                    cells[cell] -= 1
                    break
            else:
                return False
    return True


chosen = []
for cluster in order:
    chosen.append(cluster)
    if fits(chosen):
        break
else:
    fail("the spares of every cluster cannot serve the change")

note()
note(f"Clusters by distance from the copy's flag flops (centroid {anchor[0]:.2f}, {anchor[1]:.2f} um):")
for cluster in order[:len(chosen) + 2]:
    note(f"  {cluster}  {distance(cluster_point[cluster], anchor):6.2f} um" + ("  taken" if cluster in chosen else ""))

# ============================================================================
# Spare for each gate, nearest first
# ============================================================================

# A gate's place is sought from the pins that it reads and drives; those of
# new nets are known once their gates have spares. The NOR2 gates go first,
# beside the flag flops and the synchronizer.
free = {name for cluster in chosen for name in clusters[cluster]}
reader_of = {masked[bit]: names for bit, names in readers.items()}


def gate_points(item):
    points = []
    for net in item["inputs"]:
        if net in driver and driver[net][0] in positions:
            points.append(positions[driver[net][0]])
        for other in gates:
            if other["output"] == net and "spare" in other:
                points.append(positions[other["spare"]])
    for name, _pin in reader_of.get(item["output"], []):
        points.append(positions[name])
    return points


ordered = [item for item in gates if item["function"] == "NOR2"] + \
          [item for item in gates if item["function"] != "NOR2"]
for item in ordered:
    points = gate_points(item)
    target = centroid(points) if points else anchor
    best = None
    for rank, (cell, pin_map) in enumerate(CAPABLE[item["function"]]):
        for name in free:
            if kind(spares[name]["cell"]) != cell:
                continue
            key = (distance(positions[name], target) + 0.5 * rank, name)
            if best is None or key < best[0]:
                best = (key, name, pin_map)
    if best is None:
        fail(f"no spare left for {item['function']} {item['output']}")
    _, name, pin_map = best
    free.discard(name)
    item["spare"] = name
    item["pins"] = {pin: item["inputs"][index] for pin, index in pin_map.items()}
    item["pins"]["Y"] = item["output"]

# ============================================================================
# Nets
# ============================================================================

# An existing net that loses a pin is routed again from scratch, so it must
# lie wholly on M1 to M4 in the start layout. One that only gains pins keeps
# its wiring and gets a branch from its nearest pin to the new ones.
rerouted = set(copy_nets.values())
branched = set()
for item in gates:
    branched |= {net for net in item["inputs"] if not net.startswith("eco_masked_")}
branched -= rerouted
used = [item["spare"] for item in gates]
for name in used:
    cell, pins = instances[name]
    for pin, net in pins.items():
        if pin in OUTPUT_PINS and net:
            fail(f"spare {name} already drives {net}")
        if pin not in OUTPUT_PINS:
            if not re.fullmatch(r"spare_t\w+_tie_(low|high)", net or ""):
                fail(f"input {pin} of spare {name} is on {net}, not on a tie net")
            rerouted.add(net)
high = sorted(net for net in rerouted if not low_only(net))
if high:
    fail("nets routed again with wiring above M4: " + " ".join(f"{net} ({layer_text(net)})" for net in high))

connections = []
for item in gates:
    for pin, net in item["pins"].items():
        connections.append((item["spare"], pin, net))
for bit, names in readers.items():
    connections += [(name, pin, masked[bit]) for name, pin in names]
new_nets = sorted({net for _, _, net in connections if net.startswith("eco_masked_")})

# ============================================================================
# Outputs
# ============================================================================

def tcl_list(items):
    return "{" + " ".join("{" + " ".join(item) + "}" for item in items) + "}"


with open(args.plan, "w") as plan:
    plan.write("# Generated by flow/eco_masked_plan.py from release 3.0's final netlist and DEF\n")
    plan.write(f"set eco_connections {tcl_list(connections)}\n")
    plan.write(f"set eco_rerouted_nets {{{' '.join(sorted(rerouted))}}}\n")
    plan.write(f"set eco_branched_nets {{{' '.join(sorted(branched))}}}\n")
    plan.write(f"set eco_new_nets {{{' '.join(new_nets)}}}\n")
    plan.write(f"set eco_used_spares {{{' '.join(used)}}}\n")
    plan.write(f"set eco_masked_flops {{{' '.join(copy_flops[bit] for bit in COPY_BITS)}}}\n")
    plan.write(f"set eco_reset_flop {{{sync_flop}}}\n")

with open(args.used, "w") as listing:
    listing.write("instance\tcell\tcluster\tfunction\tpins\n")
    for item in gates:
        row = spares[item["spare"]]
        listing.write(f"{item['spare']}\t{row['cell']}\t{row['cluster']}\t{item['function']} of {item['role']}\t"
                      + " ".join(f"{pin}={net}" for pin, net in sorted(item["pins"].items())) + "\n")

note()
note("Spares used:")
for item in gates:
    row = spares[item["spare"]]
    note(f"  {item['spare']:22s} {row['cluster']:6s} {item['function']:6s} {' '.join(item['inputs'])} -> {item['output']}")
note()
note(f"Existing nets: {len(rerouted)} routed again, {len(branched)} given a branch; new nets: {len(new_nets)}")
for net in sorted(rerouted | branched):
    note(f"  {net:26s} {'routed again' if net in rerouted else 'branch':13s} {layer_text(net)}")

with open(args.record, "w") as out:
    out.write("\n".join(record_lines) + "\n")
