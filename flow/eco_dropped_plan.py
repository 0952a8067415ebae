#!/usr/bin/env python3
# ============================================================================
# eco_dropped_plan.py - spare mapping of the dropped flag ECO
# ============================================================================

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--chains-out", required=True)
parser.add_argument("--record", required=True)
args = parser.parse_args()

record_lines = []


def note(line=""):
    record_lines.append(line)
    print(f"eco_dropped_plan: {line}" if line else "")


def fail(message):
    sys.exit(f"eco_dropped_plan: ERROR {message}")


# ============================================================================
# Cell functions
# ============================================================================

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
functions = {}

for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        text = lib.read()
    for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
        cell = cell_match.group(1)
        end = text.find("\n  cell (", cell_match.end())
        body = text[cell_match.end(): end if end > 0 else len(text)]
        for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin_match.end(): pin_match.end() + 4000]
            function = re.search(r'function\s*:\s*"([^"]+)"', pin_body.split("pin (")[0])
            if function:
                functions.setdefault(cell, {})[pin_match.group(1)] = function.group(1)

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
# Registers that the change reads and writes
# ============================================================================

drop_flops = [register(f"u_ring.drop_count[{bit}]") for bit in range(16)]
drop_nets = [pin_net(flop, "D") for flop in drop_flops]
out_flop = register("u_ring.ring_out_data[5]")
out_net = pin_net(out_flop, "D")

note()
note("Registers and the nets on their D pins")
for flop, net in zip(drop_flops + [out_flop], drop_nets + [out_net]):
    note(f"  {flop:40s} D {net:12s} {layer_text(net)}")

# ============================================================================
# Read of STATUS at its data word, found by function
# ============================================================================

# Every net whose cone reaches back only to the decoder's registers and the
# ring inputs is evaluated over all their values, and the nets of the wanted
# functions are taken from the result
variables = []
variable_nets = {}
decoder = {}
for name, bits in (("address", 8), ("opcode", 4), ("mode", 2), ("index", 3)):
    for bit in range(bits):
        flop = register(f"u_ring.{name}[{bit}]")
        net = pin_net(flop, "QN")
        variables.append(net)
        decoder[f"{name}[{bit}]"] = len(variables) - 1
for port in ("ring_in_valid", "ring_in_first"):
    if port not in inputs:
        fail(f"no input port {port}")
    variables.append(port)
    decoder[port] = len(variables) - 1

count = len(variables)
size = 1 << count
mask = (1 << size) - 1


def variable_table(index):
    if index < 3:
        pattern = bytes([(0xAA, 0xCC, 0xF0)[index]])
    else:
        half = 1 << (index - 3)
        pattern = bytes(half) + b"\xff" * half
    return int.from_bytes(pattern * (size // 8 // len(pattern)), "little")


tables = {net: variable_table(index) for index, net in enumerate(variables)}


def register_value(name):
    # The flops give QN, so the register holds the complement of the net
    return ~tables[variables[decoder[name]]] & mask


def equals(name, bits, value):
    result = mask
    for bit in range(bits):
        term = register_value(f"{name}[{bit}]")
        result &= term if (value >> bit) & 1 else ~term & mask
    return result


valid = tables["ring_in_valid"]
first = tables["ring_in_first"]
data_word_read = valid & ~first & equals("mode", 2, 1) & ~equals("index", 3, 2) & equals("opcode", 4, 2) & mask
status_address = equals("address", 8, 2)
targets = {
    "read at data word": data_word_read,
    "address is STATUS": status_address,
    "read of STATUS at data word": data_word_read & status_address,
}


def evaluate(cell, pins, output):
    expression = functions[cell][output]
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = {}
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            names[pin] = tables[net]
    return eval(expression, {"__builtins__": {}}, names) & mask


pending = list(variables)
evaluated = set()
while pending:
    net = pending.pop()
    for instance, _ in loads.get(net, []):
        if instance in evaluated:
            continue
        cell, pins = instances[instance]
        if cell not in functions or cell.startswith(("SDF", "DFF", "ICG", "TIE")):
            continue
        ins = [value for pin, value in pins.items() if pin not in OUTPUT_PINS]
        if not all(value in tables for value in ins):
            continue
        evaluated.add(instance)
        for output in functions[cell]:
            if output in pins and pins[output]:
                tables[pins[output]] = evaluate(cell, pins, output)
                pending.append(pins[output])

note()
note(f"Functional search: {len(evaluated)} gates evaluated over {count} register and port bits")
found = {}
for name, table in targets.items():
    for polarity, wanted in (("true", table), ("inverted", ~table & mask)):
        nets = sorted(net for net, value in tables.items() if value == wanted and net in driver)
        for net in nets:
            cell = instances[driver[net][0]][0]
            note(f"  {name:28s} {polarity:8s} {net:12s} {cell:24s} {layer_text(net)}")
            if low_only(net):
                found.setdefault(name, {}).setdefault(polarity, []).append(net)


def nearest_net(nets, point):
    return min(nets, key=lambda net: (distance(positions[driver[net][0]], point), net))


# ============================================================================
# Logic of the change
# ============================================================================

# Gates by function. A gate's inputs are nets; new nets get names eco_dropped_*.
# The flag: OR over the 16 D nets as NOR2 and NAND2 levels. The output bit:
# out_next = old | (read_status & dropped) = OAI21(~read_status, ~dropped, ~old).
out_point = positions[out_flop]
gates = []


def gate(function, inputs, output, role):
    gates.append({"function": function, "inputs": inputs, "output": output, "role": role})
    return output


level = list(drop_nets)
depth = 1
inverted = False
while len(level) > 1:
    function = "NAND2" if inverted else "NOR2"
    next_level = []
    for index in range(0, len(level), 2):
        name = f"eco_dropped_or{depth}_{index // 2}"
        next_level.append(gate(function, level[index:index + 2], name, f"flag OR level {depth}"))
    level = next_level
    inverted = not inverted
    depth += 1
if inverted:
    fail("the OR tree ends inverted")
flag_next = level[0]
flag_qn = "eco_dropped_flag_n"

read_status_n = None
if "inverted" in found.get("read of STATUS at data word", {}):
    read_status_n = nearest_net(found["read of STATUS at data word"]["inverted"], out_point)
elif "true" in found.get("read of STATUS at data word", {}):
    read_status_n = gate("INV", [nearest_net(found["read of STATUS at data word"]["true"], out_point)],
                         "eco_dropped_read_status_n", "read of STATUS, inverted")
else:
    terms = []
    for name in ("read at data word", "address is STATUS"):
        if "true" in found.get(name, {}):
            terms.append(nearest_net(found[name]["true"], out_point))
        elif "inverted" in found.get(name, {}):
            net = nearest_net(found[name]["inverted"], out_point)
            terms.append(gate("INV", [net], f"eco_dropped_{'read' if 'data' in name else 'status'}", f"{name}"))
        else:
            fail(f"no net wholly on M1 to M4 gives '{name}' or its complement")
    read_status_n = gate("NAND2", terms, "eco_dropped_read_status_n", "read of STATUS at data word, inverted")
out_old_n = gate("INV", [out_net], "eco_dropped_out_old_n", "ring_out_data[5] next state of 2.1, inverted")
out_next = gate("OAI21", [read_status_n, flag_qn, out_old_n], "eco_dropped_out_next", "ring_out_data[5] next state")

need = defaultdict(int)
for item in gates:
    need[item["function"]] += 1
note()
note("Gates of the change: " + ", ".join(f"{need[name]} {name}" for name in sorted(need)) + ", 1 scan flop")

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

# A cell serves a function with its inputs tied together where it has more
# inputs than the function
CAPABLE = {
    "NOR2":  [("NOR2x1", {"A": 0, "B": 1}), ("AOI21x1", {"A1": 0, "A2": 0, "B": 1}),
              ("AOI22x1", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "NAND2": [("NAND2x1", {"A": 0, "B": 1}), ("OAI21x1", {"A1": 0, "A2": 0, "B": 1})],
    "INV":   [("INVx1", {"A": 0})],
    "OAI21": [("OAI21x1", {"A1": 0, "A2": 1, "B": 2})],
    "FLOP":  [("SDFHx1", {})],
}


def kind(cell):
    return cell.split("_ASAP7")[0]


clusters = defaultdict(list)
for name, row in spares.items():
    clusters[row["cluster"]].append(name)
cluster_point = {cluster: centroid(positions[name] for name in names) for cluster, names in clusters.items()}

touched = [positions[flop] for flop in drop_flops] + [out_point]
anchor = centroid(touched)
order = sorted(clusters, key=lambda cluster: (distance(cluster_point[cluster], anchor), cluster))


def fits(chosen):
    cells = defaultdict(int)
    for cluster in chosen:
        for name in clusters[cluster]:
            cells[kind(spares[name]["cell"])] += 1
    # Serve the functions with the fewest choices first
    for function in ("OAI21", "INV", "NAND2", "NOR2"):
        for _ in range(need[function]):
            for cell, _pins in CAPABLE[function]:
                if cells[cell] > 0:
                    cells[cell] -= 1
                    break
            else:
                return False
    return cells["SDFHx1"] >= 1


chosen = []
for cluster in order:
    chosen.append(cluster)
    if fits(chosen):
        break
else:
    fail("the spares of every cluster cannot serve the change")

# ============================================================================
# Scan link in chain 7
# ============================================================================

chain = []
with open(args.chains) as report:
    chain_lines = [line.split() for line in report if line.strip()]
for fields in chain_lines:
    if fields[0] == "7":
        chain.append(fields[2].replace("\\", ""))
if len(chain) != 256:
    fail(f"chain 7 holds {len(chain)} flops in {args.chains}, not 256")

def clock_root(net):
    """The port that a clock net comes from through buffers alone, or None."""
    inversions = 0
    while net in driver:
        instance, _ = driver[net]
        cell, pins = instances[instance]
        ins = [value for pin, value in pins.items() if pin not in OUTPUT_PINS]
        if not cell.startswith(("BUF", "INV", "CKINV")) or len(ins) != 1:
            return None
        inversions += cell.startswith(("INV", "CKINV"))
        net = ins[0]
    return net if net in inputs and inversions % 2 == 0 else None


# The flag loads at every edge, so its leaf must be one of ring_clk's own,
# never one behind a clock gate
flops = [name for cluster in chosen for name in clusters[cluster] if kind(spares[name]["cell"]) == "SDFHx1"]
candidates = []
for position in range(len(chain) - 1):
    previous, following = chain[position], chain[position + 1]
    scan_out = pin_net(previous, "QN")
    clock = pin_net(previous, "CLK")
    enable = pin_net(previous, "SE")
    bare = (following, "SI") in loads.get(scan_out, [])
    same = clock == pin_net(following, "CLK") and enable == pin_net(following, "SE")
    if bare and same and clock_root(clock) == "ring_clk" and low_only(scan_out):
        for flop in flops:
            reach = distance(positions[flop], positions[previous]) + distance(positions[flop], positions[following])
            candidates.append((reach, position, flop))
if not candidates:
    fail("chain 7 has no pair of flops on one ring_clk leaf joined by a bare wire on M1 to M4")
reach, link, flag_flop = min(candidates)
previous, following = chain[link], chain[link + 1]
scan_out = pin_net(previous, "QN")
clock = pin_net(previous, "CLK")
enable = pin_net(previous, "SE")

note()
note(f"Clusters by distance from the drop_count flops and ring_out_data[5] (centroid {anchor[0]:.2f}, {anchor[1]:.2f} um):")
for cluster in order[:len(chosen) + 2]:
    note(f"  {cluster}  {distance(cluster_point[cluster], anchor):6.2f} um" + ("  taken" if cluster in chosen else ""))
note()
note(f"Flag flop {flag_flop} links chain 7 between positions {link} and {link + 1}:")
note(f"  {previous} QN {scan_out} ({layer_text(scan_out)})")
note(f"  {following} SI, {reach:.2f} um from the flop to both")
note(f"  clock {clock} ({layer_text(clock)}), scan enable {enable} ({layer_text(enable)})")

# ============================================================================
# Spare for each gate, nearest first
# ============================================================================

# A gate's place is sought from the pins that it reads and drives; those of
# new nets are known once their gates have spares
free = {name for cluster in chosen for name in clusters[cluster]}
free.discard(flag_flop)
place = {}


def net_points(net):
    points = []
    if net in driver and driver[net][0] in positions:
        points.append(positions[driver[net][0]])
    for item in gates:
        if item["output"] == net and "spare" in item:
            points.append(positions[item["spare"]])
    return points


def gate_points(item):
    points = []
    for net in item["inputs"]:
        points += net_points(net)
    if item["output"] == flag_next:
        points.append(positions[flag_flop])
    if item["output"] == out_next:
        points.append(out_point)
    for other in gates:
        if item["output"] in other["inputs"] and "spare" in other:
            points.append(positions[other["spare"]])
    if flag_qn in item["inputs"]:
        points.append(positions[flag_flop])
    return points


# The output cone first, since it sits between the flag and the ring output
ordered = [item for item in gates if item["function"] == "OAI21"] + \
          [item for item in gates if item["output"] in (read_status_n, out_old_n) and item["function"] != "OAI21"] + \
          [item for item in gates if item["function"] != "OAI21" and item["output"] not in (read_status_n, out_old_n)]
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
# lie wholly on M1 to M4 in release 2.1. One that only gains pins keeps its
# wiring and gets a branch from its nearest pin to the new ones.
rerouted = {out_net, scan_out}
branched = set(drop_nets) | {clock, enable}
for item in gates:
    branched |= {net for net in item["inputs"] if not net.startswith("eco_dropped_")}
branched -= rerouted
used = [item["spare"] for item in gates] + [flag_flop]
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
existing = rerouted | branched

connections = []
for item in gates:
    for pin, net in item["pins"].items():
        connections.append((item["spare"], pin, net))
connections += [
    (flag_flop, "D", flag_next), (flag_flop, "CLK", clock), (flag_flop, "SE", enable),
    (flag_flop, "SI", scan_out), (flag_flop, "QN", flag_qn),
    (following, "SI", flag_qn), (out_flop, "D", out_next),
]
new_nets = sorted({net for _, _, net in connections if net.startswith("eco_dropped_")})

# ============================================================================
# Outputs
# ============================================================================

def tcl_list(items):
    return "{" + " ".join("{" + " ".join(item) + "}" for item in items) + "}"


with open(args.plan, "w") as plan:
    plan.write("# Generated by flow/eco_dropped_plan.py from release 2.1's final netlist and DEF\n")
    plan.write(f"set eco_connections {tcl_list(connections)}\n")
    plan.write(f"set eco_rerouted_nets {{{' '.join(sorted(rerouted))}}}\n")
    plan.write(f"set eco_branched_nets {{{' '.join(sorted(branched))}}}\n")
    plan.write(f"set eco_new_nets {{{' '.join(new_nets)}}}\n")
    plan.write(f"set eco_used_spares {{{' '.join(used)}}}\n")
    plan.write(f"set eco_flag_flop {flag_flop}\n")

roles = {item["spare"]: item for item in gates}
with open(args.used, "w") as listing:
    listing.write("instance\tcell\tcluster\tfunction\tpins\n")
    for name in used:
        row = spares[name]
        if name == flag_flop:
            function = f"dropped flag register, chain 7 between {previous} and {following}"
            pins = {"D": flag_next, "CLK": clock, "SE": enable, "SI": scan_out, "QN": flag_qn}
        else:
            item = roles[name]
            function = f"{item['function']} of {item['role']}"
            pins = item["pins"]
        listing.write(f"{name}\t{row['cell']}\t{row['cluster']}\t{function}\t"
                      + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + "\n")

with open(args.chains_out, "w") as report:
    report.write("".join(" ".join(fields) + "\n" for fields in chain_lines
                         if fields[0] != "7"))
    order7 = chain[:link + 1] + [flag_flop] + chain[link + 1:]
    for position, name in enumerate(order7):
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        report.write(f"7 {position} {escaped}\n")

note()
note("Spares used:")
for name in used:
    row = spares[name]
    if name == flag_flop:
        note(f"  {name:22s} {row['cluster']:6s} flag register")
    else:
        item = roles[name]
        note(f"  {name:22s} {row['cluster']:6s} {item['function']:6s} {' '.join(item['inputs'])} -> {item['output']}")
note()
note(f"Existing nets: {len(rerouted)} routed again, {len(branched)} given a branch; new nets: {len(new_nets)}")
for net in sorted(existing):
    note(f"  {net:26s} {'routed again' if net in rerouted else 'branch':13s} {layer_text(net)}")

with open(args.record, "w") as out:
    out.write("\n".join(record_lines) + "\n")
