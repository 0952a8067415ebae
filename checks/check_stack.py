#!/usr/bin/env python3
# ============================================================================
# check_stack.py - no layer above M7 in a GDS or LEF
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb

REMOVED  = ("V7", "M8", "V8", "M9", "V9", "Pad")
REQUIRED = ("V7", "M8", "V8", "M9")
GDS_HEADER = b"\x00\x06\x00\x02"


class CannotCheck(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer map and vias
# ----------------------------------------------------------------------------

def gds_layers(lyt_path):
    """GDS layer numbers of the removed layers, from the kit's LEF/DEF map."""
    try:
        with open(lyt_path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise CannotCheck(f"layer map {lyt_path}: {error.strerror}")
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise CannotCheck(f"layer map {lyt_path}: no LEF/DEF layer map")

    numbers = {}
    for entry in match.group(1).split(";"):
        fields = re.fullmatch(r"'([^ .:]+)(\.\S+)?\s*:\s*(\d+)/(\d+)'", entry.strip())
        if not fields:
            raise CannotCheck(f"layer map {lyt_path}: unparsed entry {entry}")
        name, _, layer, _ = fields.groups()
        if name in REMOVED:
            numbers.setdefault(int(layer), name)

    missing = [name for name in REQUIRED if name not in numbers.values()]
    if missing:
        raise CannotCheck(f"layer map {lyt_path}: no GDS layer for {', '.join(missing)}")
    return numbers


def read_lef(path):
    """Comment-free lines of a LEF file and its (token, line) pairs."""
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise CannotCheck(f"{path}: {error.strerror}")
    try:
        text = data.decode("ascii")
    except UnicodeDecodeError:
        raise CannotCheck(f"{path}: not a text file")

    lines = [line.split("#", 1)[0] for line in text.splitlines()]
    tokens = []
    for number, line in enumerate(lines, 1):
        tokens.extend((token, number) for token in re.findall(r';|[^\s";]+', line))
    if not {token for token, _ in tokens} & {"MACRO", "LAYER", "VIA", "VIARULE", "SITE"}:
        raise CannotCheck(f"{path}: no LEF statement found")
    return lines, tokens


def removed_vias(lines):
    """Names of the VIA and VIARULE definitions that use a removed layer."""
    names = set()
    current = None
    for line in lines:
        start = re.match(r"\s*(VIA|VIARULE)\s+(\S+)[^;]*$", line)
        end = re.match(r"\s*END\s+(\S+)\s*$", line)
        layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if current is None and start:
            current = start.group(2)
        elif current is not None and end and end.group(1) == current:
            current = None
        elif current is not None and layer and layer.group(1) in REMOVED:
            names.add(current)
    return names


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_gds(path, numbers):
    try:
        with open(path, "rb") as handle:
            header = handle.read(4)
    except OSError as error:
        raise CannotCheck(f"{path}: {error.strerror}")
    if header != GDS_HEADER:
        raise CannotCheck(f"{path}: not a GDS stream")

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotCheck(f"{path}: unreadable, {error}")
    if layout.cells() == 0:
        raise CannotCheck(f"{path}: no cells")

    # Every datatype of a removed layer counts: drawing, pin, label and blockage.
    problems = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        example = None
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            count += shapes.size()
            if example is None and shapes.size() > 0:
                example = (cell.name, cell.dbbox(index).to_s())
        if count:
            problems.append(f"{path}: {count} shapes on {numbers[info.layer]} "
                            f"({info.layer}/{info.datatype}), first in cell "
                            f"{example[0]} at {example[1]}")
    return problems


def check_lef(path, tokens, bad_vias):
    problems = []
    for index, (token, line) in enumerate(tokens):
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
        if token == "LAYER" and following in REMOVED:
            problems.append(f"{path}:{line}: LAYER {following}")
        elif token in ("VIA", "VIARULE", "USEVIA", "USEVIARULE"):
            for name, _ in tokens[index + 1:index + 7]:
                if name == ";":
                    break
                if name in bad_vias:
                    problems.append(f"{path}:{line}: {token} {name} uses a removed layer")
                    break
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser = argparse.ArgumentParser(
        description=f"Fail on any shape or via on {', '.join(REMOVED)}.")
    parser.add_argument("--gds", action="append", default=[], help="GDS file, repeatable")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, repeatable")
    parser.add_argument("--platform", default=platform, help="ASAP7 platform folder")
    options = parser.parse_args()
    if not options.gds and not options.lef:
        parser.error("give at least one --gds or --lef")

    problems = []
    errors = []
    checked = 0
    kit_lyt = os.path.join(options.platform, "KLayout", "asap7.lyt")
    kit_lef = os.path.join(options.platform, "lef", "asap7_tech_1x_201209.lef")

    try:
        numbers = gds_layers(kit_lyt) if options.gds else {}
        bad_vias = removed_vias(read_lef(kit_lef)[0]) if options.lef else set()
    except CannotCheck as error:
        print(f"check_stack: ERROR {error}")
        print("check_stack: FAIL, cannot check")
        return 1

    unmapped = [name for name in REMOVED if name not in numbers.values()]
    if options.gds and unmapped:
        print(f"check_stack: note: {', '.join(unmapped)} has no GDS layer in {kit_lyt}, "
              f"so no GDS is checked for it")

    for path in options.gds:
        try:
            problems += check_gds(path, numbers)
            checked += 1
        except CannotCheck as error:
            errors.append(str(error))

    # Vias that a LEF defines itself count as much as the kit's.
    tokens_by_path = {}
    for path in options.lef:
        try:
            lines, tokens_by_path[path] = read_lef(path)
            bad_vias |= removed_vias(lines)
        except CannotCheck as error:
            errors.append(str(error))
    for path, tokens in tokens_by_path.items():
        problems += check_lef(path, tokens, bad_vias)
        checked += 1

    for error in errors:
        print(f"check_stack: ERROR {error}")
    for problem in problems:
        print(f"check_stack: FAIL {problem}")
    if errors or problems:
        total = len(options.gds) + len(options.lef)
        print(f"check_stack: FAIL, {len(problems)} findings, "
              f"{len(errors)} of {total} files not checked")
        return 1
    print(f"check_stack: PASS, nothing on {', '.join(REMOVED)} in {checked} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
