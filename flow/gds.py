# ============================================================================
# gds.py - GDS of grd_engine from its DEF and the cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Layer map
# ============================================================================

# Entries of the LEF/DEF map, such as 'M4.PIN : 40/251', by name
with open(args.lyt, encoding="utf-8") as handle:
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", handle.read(), re.S)
if not match:
    fail(f"{args.lyt} has no LEF/DEF layer map")
layer_numbers = {}
for entry in match.group(1).split(";"):
    fields = re.fullmatch(r"'(\S+)\s*:\s*(\d+)/(\d+)'", entry.strip())
    if not fields:
        fail(f"{args.lyt}: unparsed layer map entry {entry}")
    layer_numbers[fields.group(1)] = (int(fields.group(2)), int(fields.group(3)))

# ============================================================================
# DEF
# ============================================================================

technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.lef_files = args.lef

# Cells come from their layouts alone, never from LEF geometry
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = args.gds

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.def_file} holds no cell {args.top}")

# The kit's SRAM macros have no GDS. They stay empty cells, black boxes that
# sign-off compares at their pins.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    fail(f"no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# A LEF path that the reader could not follow leaves the vias out silently
via_layers = [number for name, number in layer_numbers.items() if re.fullmatch(r"V\d", name)]
if not any(not top.begin_shapes_rec(layout.layer(*number)).at_end() for number in via_layers):
    fail("the layout holds no via: the technology LEF was not read")

# ============================================================================
# Pin shapes
# ============================================================================

# The block's pins come out on the pin datatype alone. Each is copied to the
# drawn metal as well, which the KLayout deck reads.
copied = 0
for name, pin_number in layer_numbers.items():
    if not name.endswith(".PIN"):
        continue
    metal = name[: -len(".PIN")]
    if metal not in layer_numbers:
        fail(f"{name} has no drawn layer in the map")
    drawn = top.shapes(layout.layer(*layer_numbers[metal]))
    for shape in top.shapes(layout.layer(*pin_number)).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            drawn.insert(shape)
            copied += 1

# ============================================================================
# Output
# ============================================================================

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(args.out)
print(f"gds: wrote {args.out}, {copied} pin shapes copied to drawn metal")
