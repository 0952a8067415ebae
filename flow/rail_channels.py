#!/usr/bin/env python3
# ============================================================================
# rail_channels.py - follow-pin rail segments and their stacks to M5
# ============================================================================

import argparse
import os
import sys


class InputError(Exception):
    pass


def fail(message):
    print(f"rail_channels: ERROR {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# LEF
# ============================================================================

# Blocks that the reader skips whole, each closed by END and its name
LEF_SKIPPED_BLOCKS = {"SITE", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS",
                      "SPACING", "ARRAY"}


def read_lef(path, tech):
    """Adds the layers, vias and macro outlines of one LEF file to tech."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    block = None
    name = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"

        if block is None:
            keyword = words[0]
            if keyword in ("LAYER", "VIA", "MACRO") or keyword in LEF_SKIPPED_BLOCKS:
                if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") or len(words) < 2:
                    block, name = keyword, keyword
                else:
                    block, name = keyword, words[1]
                if keyword == "LAYER":
                    tech["layers"].append(name)
                    tech["layer_type"][name] = None
                elif keyword == "VIA":
                    tech["vias"][name] = {"layers": [], "cuts": 0}
                elif keyword == "MACRO":
                    tech["macros"][name] = {"class": None, "size": None}
            elif keyword == "END" and len(words) > 1 and words[1] == "LIBRARY":
                break
            elif words[-1] != ";" and keyword != "END":
                raise InputError(f"{where}: cannot parse '{raw.strip()}'")
            continue

        if words[0] == "END" and len(words) > 1 and words[1] == name:
            block, name = None, None
            continue

        if block == "LAYER" and words[0] == "TYPE":
            tech["layer_type"][name] = words[1]
        elif block == "VIA" and words[0] == "LAYER":
            via = tech["vias"][name]
            via["layers"].append(words[1])
            via["current"] = words[1]
        elif block == "VIA" and words[0] == "RECT":
            via = tech["vias"][name]
            if tech["layer_type"].get(via.get("current")) == "CUT":
                via["cuts"] += 1
        elif block == "MACRO" and words[0] == "CLASS":
            tech["macros"][name]["class"] = words[1]
        elif block == "MACRO" and words[0] == "SIZE":
            try:
                tech["macros"][name]["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise InputError(f"{where}: cannot parse '{raw.strip()}'")
    if block is not None:
        raise InputError(f"{path}: {block} {name} has no END")


# ============================================================================
# DEF
# ============================================================================

# Sections whose statements the reader takes, and those that it skips
DEF_READ_SECTIONS = {"VIAS", "COMPONENTS", "SPECIALNETS"}
DEF_SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS",
                        "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS"}


def def_statements(path):
    """Yields (section, line number, words) for each statement that is read."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    section = None
    words = []
    start = 0
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0] if "#" in raw else raw
            head = line.split()
            if not head:
                continue

            if section is None and not words:
                if head[0] == "END" and len(head) > 1 and head[1] == "DESIGN":
                    return
                if head[0] in DEF_READ_SECTIONS or head[0] in DEF_SKIPPED_SECTIONS:
                    section = head[0]
                    continue
            elif section is not None and head[0] == "END" and len(head) > 1 and head[1] == section:
                if words:
                    raise InputError(f"{path}:{start}: statement without ';' in {section}")
                section = None
                continue
            if section in DEF_SKIPPED_SECTIONS:
                continue

            if not words:
                start = number
                if section is not None and head[0] != "-":
                    raise InputError(f"{path}:{number}: cannot parse '{raw.strip()}' in {section}")
            for word in head:
                if word == ";":
                    yield section, start, words
                    words = []
                elif word.endswith(";") and not word.startswith('"'):
                    words.append(word[:-1])
                    yield section, start, words
                    words = []
                else:
                    words.append(word)
    raise InputError(f"{path}: no END DESIGN" if section is None else f"{path}: section {section} has no END")


def parse_via_definition(words, where, tech):
    name = words[1]
    layers = []
    cuts = {}
    index = 2
    rowcol = (1, 1)
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"{where}: cannot parse via {name} at '{words[index]}'")
        keyword = words[index + 1]
        if keyword == "LAYERS":
            layers = words[index + 2:index + 5]
            index += 5
        elif keyword == "RECT":
            layer = words[index + 2]
            if layer not in layers:
                layers.append(layer)
            if tech["layer_type"].get(layer) == "CUT":
                cuts[layer] = cuts.get(layer, 0) + 1
            index += 11
        elif keyword == "ROWCOL":
            rowcol = (int(words[index + 2]), int(words[index + 3]))
            index += 4
        elif keyword in ("VIARULE", "PATTERNNAME"):
            index += 3
        elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
            index += 4
        elif keyword in ("ENCLOSURE", "OFFSET"):
            index += 6
        elif keyword == "MASK":
            index += 3
        else:
            raise InputError(f"{where}: cannot parse via {name} at '+ {keyword}'")
    if not layers:
        raise InputError(f"{where}: via {name} names no layers")
    cut_layers = [layer for layer in layers if tech["layer_type"].get(layer) == "CUT"]
    if not cut_layers:
        raise InputError(f"{where}: via {name} has no cut layer known to the tech LEF")
    count = cuts.get(cut_layers[0], rowcol[0] * rowcol[1])
    return name, {"layers": layers, "cut": cut_layers[0], "cuts": count}


def parse_point(words, index, last, where):
    """Reads '( x y [ext] )' from index, with '*' for a repeated value."""
    if words[index] != "(":
        raise InputError(f"{where}: expected '(' and found '{words[index]}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise InputError(f"{where}: cannot parse point {' '.join(words[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise InputError(f"{where}: '*' in the first point of a path")
            point.append(last[axis])
        else:
            try:
                point.append(int(value))
            except ValueError:
                raise InputError(f"{where}: cannot parse coordinate '{value}'")
    return tuple(point), end + 1


def parse_special_net(words, where, vias, tech, net):
    """Fills net with its follow-pin rails and via placements."""
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1

    while index < len(words):
        if words[index] != "+":
            raise InputError(f"{where}: cannot parse '{words[index]}' in net {words[1]}")
        keyword = words[index + 1]
        if keyword == "USE":
            net["use"] = words[index + 2]
            index += 3
        elif keyword in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
            index += 3
        elif keyword == "PROPERTY":
            index += 4
        elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 2 if keyword != "SHIELD" else 3
            index = parse_wiring(words, index, where, vias, tech, net)
        elif keyword == "RECT":
            index += 3
            index = words.index(")", words.index(")", index) + 1) + 1
        elif keyword == "POLYGON":
            index += 3
            while index < len(words) and words[index] == "(":
                index = words.index(")", index) + 1
        else:
            raise InputError(f"{where}: cannot parse '+ {keyword}' in net {words[1]}")


def parse_wiring(words, index, where, vias, tech, net):
    """Reads one ROUTED path and every NEW after it; returns the next index."""
    while True:
        layer = words[index]
        if tech["layer_type"].get(layer) != "ROUTING":
            raise InputError(f"{where}: '{layer}' is no routing layer of the tech LEF")
        try:
            int(words[index + 1])
        except (IndexError, ValueError):
            raise InputError(f"{where}: cannot parse the width after {layer}")
        index += 2
        shape = None
        while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3

        points = []
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                last, index = parse_point(words, index, last, where)
                points.append(last)
            elif word in ("NEW", "+"):
                break
            elif word == "DO":
                raise InputError(f"{where}: via arrays (DO ... BY) are not read")
            else:
                if word not in vias:
                    raise InputError(f"{where}: via {word} is defined in no VIAS section or LEF")
                if last is None:
                    raise InputError(f"{where}: via {word} before any point")
                net["vias"].append((last[0], last[1], vias[word]))
                index += 1

        # A path of one point only places a via, such as the M1 to M2 arrays
        if shape == "FOLLOWPIN" and len(points) > 1:
            if len(points) != 2 or points[0][1] != points[1][1]:
                raise InputError(f"{where}: follow-pin {layer} path {points} is not one horizontal segment")
            x_from, x_to = sorted((points[0][0], points[1][0]))
            net["rails"].append((layer, points[0][1], x_from, x_to))

        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def read_def(path, tech):
    design = {"dbu": None, "rows": [], "macros": [], "nets": {}}
    vias = {name: {"layers": via["layers"], "cut": next((layer for layer in via["layers"]
                                                        if tech["layer_type"].get(layer) == "CUT"), None),
                   "cuts": via["cuts"]}
            for name, via in tech["vias"].items()}

    for section, number, words in def_statements(path):
        where = f"{path}:{number}"
        try:
            read_def_statement(design, vias, tech, section, words, where)
        except (IndexError, ValueError):
            raise InputError(f"{where}: cannot parse the statement that starts '{' '.join(words[:6])}'")

    if design["dbu"] is None:
        raise InputError(f"{path}: no UNITS")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW")
    return design


def read_def_statement(design, vias, tech, section, words, where):
    if section is None:
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "ROW":
            try:
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11])
            except (IndexError, ValueError):
                raise InputError(f"{where}: cannot parse ROW {' '.join(words)}")
            if count_y != 1:
                raise InputError(f"{where}: row {words[1]} is not one row high")
            design["rows"].append((words[1], x, y, x + count_x * step_x))
    elif section == "VIAS":
        name, via = parse_via_definition(words, where, tech)
        vias[name] = via
    elif section == "COMPONENTS":
        if len(words) < 3:
            raise InputError(f"{where}: cannot parse component '{' '.join(words)}'")
        master = tech["macros"].get(words[2])
        if master is None or master["class"] != "BLOCK":
            return
        for status in ("FIXED", "PLACED", "COVER"):
            if status in words:
                place = words.index(status)
                break
        else:
            raise InputError(f"{where}: macro {words[1]} is not placed")
        try:
            x, y = int(words[place + 2]), int(words[place + 3])
            orient = words[place + 5]
        except (IndexError, ValueError):
            raise InputError(f"{where}: cannot parse the place of macro {words[1]}")
        if master["size"] is None:
            raise InputError(f"{where}: the LEF gives no SIZE for {words[2]}")
        width, height = (round(value * design["dbu"]) for value in master["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        design["macros"].append((words[1], words[2], x, y, x + width, y + height))
    elif section == "SPECIALNETS":
        net = {"use": None, "rails": [], "vias": []}
        parse_special_net(words, where, vias, tech, net)
        design["nets"][words[1]] = net


# ============================================================================
# Rails and stacks
# ============================================================================

def cut_layers_between(tech, lower, upper):
    layers = tech["layers"]
    low, high = layers.index(lower), layers.index(upper)
    return [layer for layer in layers[low:high] if tech["layer_type"][layer] == "CUT"]


def merge_intervals(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def largest_distance(x_from, x_to, stacks):
    if not stacks:
        return None
    distance = max(stacks[0] - x_from, x_to - stacks[-1])
    for left, right in zip(stacks, stacks[1:]):
        distance = max(distance, (right - left) / 2)
    return distance


def end_neighbour(design, x, y, side, core, max_gap):
    """Names what ends a rail at x: the core edge or the nearest macro."""
    edge = core[0] if side == "west" else core[1]
    if x == edge:
        return "core edge", None
    best = None
    for name, master, x0, y0, x1, y1 in design["macros"]:
        if not y0 - max_gap <= y <= y1 + max_gap:
            continue
        gap = x - x1 if side == "west" else x0 - x
        if 0 <= gap <= max_gap and (best is None or gap < best[1]):
            best = (name, gap, master)
    if best is None:
        raise InputError(f"the rail at y = {y} ends at x = {x} beside neither the core edge nor a macro")
    return best[0], best[2]


def rail_segments(design, tech, rail_layers, stack_top, max_gap):
    dbu = design["dbu"]
    core = (min(row[1] for row in design["rows"]), max(row[3] for row in design["rows"]))
    stack_cuts = set(cut_layers_between(tech, rail_layers[-1], stack_top))
    row_ys = sorted({row[2] for row in design["rows"]})
    if len(row_ys) < 2:
        raise InputError("fewer than two row heights, so the row height is unknown")
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    segments = []
    stacks_found = 0

    for net_name, net in sorted(design["nets"].items()):
        if net["use"] not in ("POWER", "GROUND"):
            continue

        by_point = {}
        for x, y, via in net["vias"]:
            entry = by_point.setdefault((x, y), {})
            entry[via["cut"]] = via["cuts"]
        stacks_by_y = {}
        for (x, y), cuts in by_point.items():
            if stack_cuts <= set(cuts):
                stacks_by_y.setdefault(y, []).append((x, cuts))
                stacks_found += 1

        by_y = {}
        for layer, y, x_from, x_to in net["rails"]:
            if layer in rail_layers:
                by_y.setdefault(y, {}).setdefault(layer, []).append((x_from, x_to))
        for y, layers in sorted(by_y.items()):
            pieces = merge_intervals([piece for intervals in layers.values() for piece in intervals])
            for x_from, x_to in pieces:
                on_layers = [layer for layer in rail_layers
                             if any(a <= x_from and x_to <= b for a, b in layers.get(layer, []))]
                stacks = sorted((x, cuts) for x, cuts in stacks_by_y.get(y, []) if x_from <= x <= x_to)
                positions = [x for x, _ in stacks]
                west, west_master = end_neighbour(design, x_from, y, "west", core, max_gap)
                east, east_master = end_neighbour(design, x_to, y, "east", core, max_gap)
                distance = largest_distance(x_from, x_to, positions)
                gap = max(((b - a) / 2 for a, b in zip(positions, positions[1:])), default=None)
                segments.append({
                    "net": net_name,
                    "y": y / dbu,
                    "rows": rows_at(design, row_height, y, x_from, x_to),
                    "x_from": x_from / dbu,
                    "x_to": x_to / dbu,
                    "length": (x_to - x_from) / dbu,
                    "layers": on_layers,
                    "west": west,
                    "east": east,
                    "west_master": west_master,
                    "east_master": east_master,
                    "stacks": [(x / dbu, cuts) for x, cuts in stacks],
                    "distance": None if distance is None else distance / dbu,
                    "gap": None if gap is None else gap / dbu,
                    "place": "open" if west == "core edge" and east == "core edge"
                             else "channel" if west != "core edge" and east != "core edge" else "edge",
                })
    return segments, stacks_found


def rows_at(design, height, y, x_from, x_to):
    """Rows whose bottom edge or top edge is the rail at y."""
    found = []
    for name, row_x0, row_y, row_x1 in design["rows"]:
        if row_x0 >= x_to or row_x1 <= x_from:
            continue
        if row_y == y or row_y + height == y:
            found.append((row_y, row_x0, name))
    return [name for _, _, name in sorted(found)]


# ============================================================================
# Report
# ============================================================================

DISTANCE_BINS = [(0.0, 1.35), (1.35, 2.7), (2.7, 4.05), (4.05, 5.4), (5.4, None)]
STACK_BINS = ["0", "1", "2", "3+"]


def distance_bin(distance):
    if distance is None:
        return "no stack"
    for low, high in DISTANCE_BINS:
        if high is None or distance <= high:
            return bin_label(low, high)
    return bin_label(*DISTANCE_BINS[-1])


def bin_label(low, high):
    return f"> {low:.2f}" if high is None else f"{low:.2f}-{high:.2f}"


def stack_bin(count):
    return "3+" if count >= 3 else str(count)


def write_table(path, segments, kinds):
    columns = ["net", "place", "y_um", "rows", "x_from_um", "x_to_um", "length_um", "layers",
               "west_end", "east_end", "stacks", "stack_x_um_and_v2_cuts", "largest_distance_um",
               "largest_half_gap_um"]
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for segment in segments:
            stacks = " ".join(f"{x:.3f}({cuts.get('V2', '?')})" for x, cuts in segment["stacks"])
            handle.write("\t".join([
                segment["net"], segment["place"], f"{segment['y']:.3f}", " ".join(segment["rows"]),
                f"{segment['x_from']:.3f}", f"{segment['x_to']:.3f}", f"{segment['length']:.3f}",
                " ".join(segment["layers"]),
                end_label(segment, "west", kinds), end_label(segment, "east", kinds),
                str(len(segment["stacks"])), stacks or "-",
                "-" if segment["distance"] is None else f"{segment['distance']:.3f}",
                "-" if segment["gap"] is None else f"{segment['gap']:.3f}",
            ]) + "\n")


def end_label(segment, side, kinds):
    name = segment[side]
    if name == "core edge":
        return name
    return f"{kinds.get(segment[side + '_master'], segment[side + '_master'])} {name}"


def short_name(segment, side, kinds):
    """Macro kind and the instance path up to the wrapper, or the core edge."""
    name = segment[side]
    if name == "core edge":
        return name
    kind = kinds.get(segment[side + "_master"], segment[side + "_master"])
    return f"{kind} {name.replace(chr(92), '').split('.u_bank')[0].split('.u_macro')[0]}"


def number_range(values, form="{:.3f}"):
    low, high = min(values), max(values)
    return form.format(low) if low == high else f"{form.format(low)}-{form.format(high)}"


def summary(label, segments, kinds, worst_count):
    lines = []
    places = [("channel", "between two macros"), ("edge", "between a macro and the core edge"),
              ("open", "in a row that no macro cuts")]

    lines.append(f"Release {label}: {len(segments)} follow-pin rail segments")
    lines.append("Places: " + ", ".join(f"{place} is {text}" for place, text in places) + ".")
    lines.append("")
    lines.append("Segments by the number of via stacks from M5:")
    lines.append(f"  {'place':<8} {'net':<4} {'segments':>8} " + " ".join(f"{name:>6}" for name in STACK_BINS))
    for place, _ in places:
        for net in ("VDD", "VSS"):
            chosen = [segment for segment in segments if segment["place"] == place and segment["net"] == net]
            counts = [sum(1 for segment in chosen if stack_bin(len(segment["stacks"])) == name)
                      for name in STACK_BINS]
            lines.append(f"  {place:<8} {net:<4} {len(chosen):>8} " + " ".join(f"{count:>6}" for count in counts))
    lines.append("")

    labels = [bin_label(low, high) for low, high in DISTANCE_BINS] + ["no stack"]
    lines.append("Segments by the largest distance from a point of the rail to its nearest stack (um):")
    lines.append(f"  {'place':<8} {'net':<4} " + " ".join(f"{name:>10}" for name in labels) + f" {'largest':>8}")
    for place, _ in places:
        for net in ("VDD", "VSS"):
            chosen = [segment for segment in segments if segment["place"] == place and segment["net"] == net]
            counts = [sum(1 for segment in chosen if distance_bin(segment["distance"]) == name)
                      for name in labels]
            known = [segment["distance"] for segment in chosen if segment["distance"] is not None]
            largest = f"{max(known):.3f}" if known else "-"
            lines.append(f"  {place:<8} {net:<4} " + " ".join(f"{count:>10}" for count in counts)
                         + f" {largest:>8}")
    gaps = [segment["gap"] for segment in segments if segment["gap"] is not None]
    if gaps:
        lines.append(f"  Between two stacks of one segment the distance is at most {max(gaps):.3f} um "
                     f"everywhere, so every larger figure lies at a segment end.")
    lines.append("")

    spans = {}
    for segment in segments:
        if segment["place"] != "open":
            key = (short_name(segment, "west", kinds), short_name(segment, "east", kinds))
            spans.setdefault(key, []).append(segment)
    lines.append("Cut segments by the macros or core edge at their ends, with the stacks of each rail "
                 "and the largest distance (um):")
    lines.append(f"  {'west end':<32} {'east end':<32} {'x from':>15} {'x to':>15} {'y':>15} "
                 f"{'VDD rails':>9} {'stacks':>6} {'largest':>7} {'VSS rails':>9} {'stacks':>6} {'largest':>7}")
    ordered = sorted(spans.items(), key=lambda item: (min(s["x_from"] for s in item[1]),
                                                      min(s["y"] for s in item[1])))
    for (west, east), chosen in ordered:
        row = [f"  {west:<32} {east:<32}",
               f"{number_range([s['x_from'] for s in chosen]):>15}",
               f"{number_range([s['x_to'] for s in chosen]):>15}",
               f"{number_range([s['y'] for s in chosen], '{:.2f}'):>15}"]
        for net in ("VDD", "VSS"):
            rails = [s for s in chosen if s["net"] == net]
            if not rails:
                row.append(f"{0:>9} {'-':>6} {'-':>7}")
                continue
            known = [s["distance"] for s in rails if s["distance"] is not None]
            largest = f"{max(known):.3f}" if known else "-"
            row.append(f"{len(rails):>9} {number_range([len(s['stacks']) for s in rails], '{}'):>6} "
                       f"{largest:>7}")
        lines.append(" ".join(row))
    lines.append("")

    groups = {}
    for segment in segments:
        if segment["place"] == "open":
            continue
        key = (segment["net"], segment["x_from"], segment["x_to"],
               tuple(x for x, _ in segment["stacks"]), segment["west"], segment["east"])
        groups.setdefault(key, []).append(segment)
    ranked = sorted(groups.values(), key=lambda chosen: (chosen[0]["distance"] is not None,
                                                         -(chosen[0]["distance"] or 0.0),
                                                         len(chosen[0]["stacks"])))
    lines.append(f"Cut segments farthest from a stack, alike segments of one span taken together "
                 f"(first {min(worst_count, len(ranked))} of {len(ranked)}):")
    lines.append(f"  {'net':<4} {'rails':>5} {'y':>15} {'x from':>8} {'x to':>8} {'length':>7} "
                 f"{'largest':>7}  stacks at x (V2 cuts), ends")
    for chosen in ranked[:worst_count]:
        segment = chosen[0]
        stacks = " ".join(f"{x:.3f}({cuts.get('V2', '?')})" for x, cuts in segment["stacks"]) or "none"
        if len(segment["stacks"]) > 4:
            stacks = f"{len(segment['stacks'])} stacks from {segment['stacks'][0][0]:.3f} to {segment['stacks'][-1][0]:.3f}"
        distance = "-" if segment["distance"] is None else f"{segment['distance']:.3f}"
        lines.append(f"  {segment['net']:<4} {len(chosen):>5} "
                     f"{number_range([s['y'] for s in chosen], '{:.2f}'):>15} "
                     f"{segment['x_from']:>8.3f} {segment['x_to']:>8.3f} {segment['length']:>7.3f} "
                     f"{distance:>7}  {stacks}, {short_name(segment, 'west', kinds)} to "
                     f"{short_name(segment, 'east', kinds)}")
    lines.append("")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Follow-pin rail segments cut by macros and their stacks to M5.")
    parser.add_argument("--lef", action="append", default=[], help="tech LEF first, then the macro LEFs")
    parser.add_argument("--design", action="append", default=[], metavar="LABEL=DEF",
                        help="a release label and its routed DEF")
    parser.add_argument("--kind", action="append", default=[], metavar="MASTER=NAME",
                        help="short name of a macro master in the tables")
    parser.add_argument("--rail-layers", default="M1 M2")
    parser.add_argument("--stack-top", default="M5")
    parser.add_argument("--max-gap", type=float, default=2.0,
                        help="largest gap in um between a rail end and the macro that cuts it")
    parser.add_argument("--worst", type=int, default=12)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--summary", default="rail_channels.txt")
    args = parser.parse_args()

    if not args.lef:
        fail("no --lef given")
    if not args.design:
        fail("no --design given")
    kinds = dict(item.split("=", 1) for item in args.kind)
    rail_layers = args.rail_layers.split()

    tech = {"layers": [], "layer_type": {}, "vias": {}, "macros": {}}
    try:
        for path in args.lef:
            read_lef(path, tech)
    except InputError as error:
        fail(str(error))
    for layer in rail_layers + [args.stack_top]:
        if tech["layer_type"].get(layer) != "ROUTING":
            fail(f"the LEF files give no routing layer {layer}")

    os.makedirs(args.out_dir, exist_ok=True)
    lines = []
    for item in args.design:
        if "=" not in item:
            fail(f"--design {item} is not LABEL=DEF")
        label, path = item.split("=", 1)
        try:
            design = read_def(path, tech)
            if not design["macros"]:
                raise InputError(f"{path}: no macro of CLASS BLOCK from the LEF files")
            if not any(net["rails"] for net in design["nets"].values()):
                raise InputError(f"{path}: no follow-pin rail on {' or '.join(rail_layers)}")
            segments, stacks_found = rail_segments(design, tech, rail_layers, args.stack_top,
                                                   round(args.max_gap * design["dbu"]))
            if not segments:
                raise InputError(f"{path}: no follow-pin rail on a POWER or GROUND net")
            if stacks_found == 0:
                raise InputError(f"{path}: no via stack from {rail_layers[-1]} to {args.stack_top}")
        except InputError as error:
            fail(str(error))

        table = os.path.join(args.out_dir, f"rail_channels_{label}.tsv")
        write_table(table, segments, kinds)
        lines += summary(label, segments, kinds, args.worst)
        print(f"rail_channels: release {label}: {len(segments)} rail segments, {len(design['macros'])} macros, "
              f"{stacks_found} stacks, written to {table}")

    path = os.path.join(args.out_dir, args.summary)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
