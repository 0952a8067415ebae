# ============================================================================
# handoff_report.py - pin map and view figures of the hand-off
# ============================================================================

import argparse
import collections
import hashlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lib", nargs="+", required=True, help="timing models, one a corner")
parser.add_argument("--spef", nargs="+", required=True, help="parasitics, one a corner")
parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF views of the macros")
parser.add_argument("--top", required=True)
parser.add_argument("--pins", required=True, help="pin map to write")
parser.add_argument("--summary", required=True, help="view figures to write")
args = parser.parse_args()


def fail(message):
    print(f"handoff_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="ascii") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")


def banner(name, description):
    rule = "# " + "=" * 76
    return [rule, f"# {name} - {description}", rule]


# ============================================================================
# LEF abstract
# ============================================================================

lef = read_text(args.lef)
macro = re.search(rf"^MACRO {re.escape(args.top)}\n(.*?)^END {re.escape(args.top)}\n", lef, re.S | re.M)
if not macro:
    fail(f"{args.lef} holds no MACRO {args.top}")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
if not size:
    fail(f"{args.lef}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))

signal_pins = []
supply_pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.S | re.M):
    name, body = pin.groups()
    use = re.search(r"USE (\w+) ;", body)
    direction = re.search(r"DIRECTION (\w+) ;", body)
    shapes = re.findall(r"LAYER (\w+) ;\s*((?:RECT[^;]*;\s*)+)", body)
    if not use or not direction or not shapes:
        fail(f"{args.lef}: pin {name} has no USE, DIRECTION or shape")
    rects = []
    for layer, text in shapes:
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", text):
            rects.append((layer, *map(float, rect)))
    if use.group(1) in ("POWER", "GROUND"):
        supply_pins[name] = (use.group(1), rects)
        continue
    if len(rects) != 1:
        fail(f"{args.lef}: signal pin {name} has {len(rects)} shapes, one expected")
    layer, x0, y0, x1, y1 = rects[0]
    signal_pins.append((name, direction.group(1).lower(), layer, (x0 + x1) / 2, (y0 + y1) / 2))

obstructions = re.search(r"^  OBS\n(.*?)^  END\n", macro.group(1), re.S | re.M)
blocked = re.findall(r"LAYER (\w+) ;", obstructions.group(1)) if obstructions else []


def edge_of(x, y):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


# Position along the edge: from the south end on west and east, from the
# west end on north and south
pins = []
for name, direction, layer, x, y in signal_pins:
    edge = edge_of(x, y)
    along = y if edge in ("west", "east") else x
    port = re.sub(r"\[\d+\]$", "", name)
    bit = re.search(r"\[(\d+)\]$", name)
    pins.append({"name": name, "port": port, "bit": int(bit.group(1)) if bit else None,
                 "direction": direction, "edge": edge, "layer": layer, "along": along})


def bit_order(members):
    bits = [pin["bit"] for pin in sorted(members, key=lambda pin: pin["along"])]
    if None in bits or len(bits) < 2:
        return "-"
    if bits == sorted(bits):
        return "ascending"
    if bits == sorted(bits, reverse=True):
        return "descending"
    return "as placed"


def pitch(members):
    by_layer = collections.defaultdict(list)
    for pin in members:
        by_layer[pin["layer"]].append(pin["along"])
    steps = []
    for layer, places in sorted(by_layer.items()):
        places.sort()
        gaps = [round(b - a, 3) for a, b in zip(places, places[1:])]
        if gaps:
            steps.append(f"{layer} {min(gaps):.3f}")
    return ", ".join(steps) if steps else "-"


ports = collections.OrderedDict()
for pin in sorted(pins, key=lambda pin: (pin["edge"], pin["along"])):
    ports.setdefault(pin["port"], []).append(pin)

lines = banner(f"{args.top}_pins.txt", "pin map from the LEF abstract")
lines += [f"# Written by flow/handoff_report.py from {args.lef.split('/')[-1]}.",
          f"# Die {width:.3f} x {height:.3f} um. Positions in um, along the west and east",
          "# edges from the south end, along the north and south edges from the west end.",
          "# Pitch is the smallest step between pins of one port on one layer.",
          "",
          f"{'port':<16} {'dir':<7} {'edge':<6} {'pins':>5} {'layers':<14} {'from':>9} {'to':>9}  {'bit order':<11} pitch"]
for port, members in ports.items():
    edges = sorted({pin["edge"] for pin in members})
    layers = collections.Counter(pin["layer"] for pin in members)
    places = [pin["along"] for pin in members]
    lines.append(f"{port:<16} {members[0]['direction']:<7} {'/'.join(edges):<6} {len(members):>5} "
                 f"{' '.join(f'{layer}:{count}' for layer, count in sorted(layers.items())):<14} "
                 f"{min(places):>9.3f} {max(places):>9.3f}  {bit_order(members):<11} {pitch(members)}")
lines += ["", f"{'pin':<20} {'dir':<7} {'edge':<6} {'layer':<6} {'at':>9}"]
for pin in sorted(pins, key=lambda pin: (pin["edge"], pin["along"])):
    lines.append(f"{pin['name']:<20} {pin['direction']:<7} {pin['edge']:<6} {pin['layer']:<6} {pin['along']:>9.3f}")

with open(args.pins, "w", encoding="ascii") as handle:
    handle.write("\n".join(lines) + "\n")

# ============================================================================
# GDS
# ============================================================================

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} holds no cell {args.top}")

instances = collections.Counter()
placements = collections.defaultdict(list)
for instance in top.each_inst():
    instances[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    placements[instance.cell.name].append(instance.dcplx_trans)
empty = sorted(layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_empty() or layout.cell(index).bbox().empty())

# ============================================================================
# Timing models
# ============================================================================

# Clock insertion that each model carries, as its clock tree path arcs give
# it, at the smallest and largest input slew of the table
def clock_tree_paths(path):
    text = read_text(path)
    corner = re.search(r"^library \((\S+)\)", text, re.M)
    found = []
    for pin in re.finditer(r'pin\("(\w+)"\) \{\n(.*?)\n    \}\n', text, re.S):
        for arc in re.finditer(r"timing_type : (m(?:in|ax)_clock_tree_path);(.*?)\n      \}", pin.group(2), re.S):
            rise = re.search(r'cell_rise\(\w+\) \{\s*values\("([^"]*)"\)', arc.group(2))
            if not rise:
                fail(f"{path}: {arc.group(1)} of {pin.group(1)} has no cell_rise")
            values = [float(value) for value in rise.group(1).split(",")]
            found.append((pin.group(1), arc.group(1), values[0], values[-1]))
    if not corner or not found:
        fail(f"{path}: no library name or no clock tree path")
    slews = re.search(r'variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)', text)
    return corner.group(1), found, slews.group(1).split(",") if slews else ["?"]


# Port timing that each model carries, at the first entry of each table,
# which is its smallest slew and load: the latest clock to output and the
# earliest, and the setup and hold of inputs, each the worst over bits and
# edges. Early arcs are the groups with an sdf_cond.
def port_timing(path):
    text = read_text(path)
    found = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{\n(.*?)\n    \}\n', text, re.S):
        port = re.sub(r"\[\d+\]$", "", pin.group(1))
        for group in pin.group(2).split("timing() {")[1:]:
            kind = re.search(r"timing_type : (\w+);", group)
            if not kind:
                fail(f"{path}: a timing group of {pin.group(1)} has no type")
            if kind.group(1) not in ("rising_edge", "setup_rising", "hold_rising"):
                continue
            related = re.search(r'related_pin : "(\w+)";', group)
            firsts = [float(value) for value in re.findall(
                r'(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values\("\s*([-\d.]+)', group)]
            if not related or not firsts:
                fail(f"{path}: unparsed timing group of {pin.group(1)}")
            if kind.group(1) == "rising_edge":
                name = "early clock to output" if "sdf_cond" in group else "late clock to output"
                value = min(firsts) if name.startswith("early") else max(firsts)
            else:
                name = kind.group(1).split("_")[0]
                value = max(firsts)
            key = (port, related.group(1), name)
            if key not in found:
                found[key] = value
            elif name.startswith("early"):
                found[key] = min(found[key], value)
            else:
                found[key] = max(found[key], value)
    if not found:
        fail(f"{path}: no port timing")
    return found


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ============================================================================
# Summary
# ============================================================================

lines = banner(f"{args.top}_views.txt", "figures of the hand-off views")
lines += ["# Written by flow/handoff_report.py.", ""]

lines.append(f"LEF {args.lef.split('/')[-1]}: {args.top} {width:.3f} x {height:.3f} um, "
             f"{len(signal_pins)} signal pins, obstructions on {' '.join(blocked) or 'none'}")
for name, (use, rects) in sorted(supply_pins.items()):
    layers = sorted({rect[0] for rect in rects})
    straps = [rect for rect in rects if rect[2] == 0 and rect[4] == height]
    lines.append(f"  {name:<4} {use.lower():<7} on {' '.join(layers)}, {len(straps)} straps the full height of the die")

lines.append("")
lines.append(f"GDS {args.gds.split('/')[-1]}: top cell {args.top}, {layout.cells()} cells, "
             f"{sum(instances.values())} instances")
for name in empty:
    lines.append(f"  empty cell {name:<22} {instances[name]:>3} instances, layout to be merged at the chip")

# Each macro's outline and orientation in the die, as DEF names them
macro_sizes = {}
for path in args.macro_lef:
    for name, x, y in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read_text(path), re.S | re.M):
        macro_sizes[name] = (float(x), float(y))
orientations = {(0, False): "R0", (90, False): "R90", (180, False): "R180", (270, False): "R270",
                (0, True): "MX", (90, True): "MX90", (180, True): "MY", (270, True): "MY90"}
for name in empty:
    if name not in macro_sizes:
        fail(f"no LEF size for the empty cell {name}")
    outline = db.DBox(0, 0, *macro_sizes[name])
    boxes = []
    for trans in placements[name]:
        boxes.append((trans * outline, orientations[(round(trans.angle) % 360, trans.is_mirror())]))
    for box, orientation in sorted(boxes, key=lambda item: (item[0].left, item[0].bottom)):
        lines.append(f"    {name:<22} {orientation:<4} ({box.left:8.3f}, {box.bottom:8.3f}) to "
                     f"({box.right:8.3f}, {box.top:8.3f}) um")

lines.append("")
for path in args.lib:
    library, arcs, slews = clock_tree_paths(path)
    lines.append(f"Liberty {path.split('/')[-1]} ({library}), rising clock tree path at input slew "
                 f"{slews[0]} and {slews[-1]} ps:")
    for pin, kind, first, last in arcs:
        lines.append(f"  {pin:<9} {kind:<20} {first:8.1f} {last:8.1f} ps")

lines.append("")
timings = {path.split("/")[-1]: port_timing(path) for path in args.lib}
names = list(timings)
lines.append("Port timing of the models, in ps, at the smallest slew and load of each table:")
lines.append(f"  {'port':<16} {'clock':<9} {'arc':<22} " + " ".join(f"{name:>20}" for name in names))
for key in sorted(timings[names[0]]):
    values = [timings[name].get(key) for name in names]
    if None in values:
        fail(f"{key[0]} {key[2]} is missing from a model")
    lines.append(f"  {key[0]:<16} {key[1]:<9} {key[2]:<22} " + " ".join(f"{value:>20.1f}" for value in values))

lines.append("")
digests = {path: digest(path) for path in args.spef}
for path, value in digests.items():
    lines.append(f"SPEF {path.split('/')[-1]}: sha256 {value}")
same = len(set(digests.values())) == 1
lines.append("  the files are identical" if same else "  the files differ")

with open(args.summary, "w", encoding="ascii") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff_report: wrote {args.pins} and {args.summary}")
