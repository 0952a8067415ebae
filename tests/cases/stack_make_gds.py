#!/usr/bin/env python3
# ============================================================================
# stack_make_gds.py - small GDS inputs for the stack check
# ============================================================================
#
# usage: stack_make_gds.py OUT_DIR
#
# Layer numbers are typed in from the kit's layer map on purpose, so that the
# check's own lookup by name is tested against an independent source.

import os
import sys

import klayout.db as kdb

M1, M4, M7     = (19, 0), (40, 0), (70, 0)
V1, V6         = (21, 0), (65, 0)
M7_PIN, DUMMY  = (70, 251), (8, 0)
V7, M8, V8     = (75, 0), (80, 0), (85, 0)
M9_PIN, M9_LABEL = (90, 251), (90, 2)


def new_layout():
    layout = kdb.Layout()
    layout.dbu = 0.00025
    return layout, layout.create_cell("top")


def box(layout, cell, layer, x, y, size=0.2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(x, y, x + size, y + size))


def write(layout, out_dir, name):
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(os.path.join(out_dir, name), options)


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)

    # Clean, up to M7
    layout, top = new_layout()
    for step, layer in enumerate((M1, V1, M4, V6, M7, M7_PIN, DUMMY)):
        box(layout, top, layer, step, 0.0)
    write(layout, out_dir, "stack_clean.gds")

    # M8 shape in the top cell
    layout, top = new_layout()
    box(layout, top, M1, 0.0, 0.0)
    box(layout, top, M8, 1.0, 0.0)
    write(layout, out_dir, "stack_m8_shape.gds")

    # V7 shape in a placed child cell
    layout, top = new_layout()
    child = layout.create_cell("child")
    box(layout, child, M7, 0.0, 0.0)
    box(layout, child, V7, 0.0, 0.0, 0.032)
    top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(5.0, 5.0)))
    write(layout, out_dir, "stack_v7_subcell.gds")

    # M9 pin with its label, and a V8 cut
    layout, top = new_layout()
    box(layout, top, M9_PIN, 0.0, 0.0)
    top.shapes(layout.layer(*M9_LABEL)).insert(kdb.DText("VDD", kdb.DTrans(0.1, 0.1)))
    box(layout, top, V8, 2.0, 0.0, 0.04)
    write(layout, out_dir, "stack_m9_pin.gds")

    # Stream cut short in its first cell
    with open(os.path.join(out_dir, "stack_m8_shape.gds"), "rb") as handle:
        data = handle.read()
    with open(os.path.join(out_dir, "stack_truncated.gds"), "wb") as handle:
        handle.write(data[:len(data) // 2])


if __name__ == "__main__":
    main()
