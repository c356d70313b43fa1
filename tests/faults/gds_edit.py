#!/usr/bin/env python3
# ============================================================================
# gds_edit.py : deliberate defects in a GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


METAL1 = (8, 0)
CLEAR  = [(1, 0), (5, 0), (6, 0), (8, 0)]


# One instance of the cell at x y, with its input A on a Metal1 plate and
# nothing else: a floating gate with a large antenna
def floating_gate(layout, master, x, y):
    top = layout.top_cell()
    cell = layout.cell(master)
    pins = [shape.dbox for shape in cell.shapes(layout.layer(*METAL1)).each()
            if shape.is_box() and shape.dbox.width() < 0.5 and shape.dbox.height() < 0.5]
    if len(pins) != 1:
        sys.exit(f"gds_edit: {cell.name} has {len(pins)} small Metal1 pin shapes, expected the input alone")
    pin = pins[0].moved(x, y)
    wire = db.DBox(x - 300.0, pin.bottom, pin.right, pin.top)
    pad = db.DBox(x - 400.0, y - 4.0, x - 300.0, y + 10.0)
    area = cell.dbbox().moved(x, y) + wire + pad
    for layer in CLEAR:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, area.enlarged(2.0, 2.0).to_itype(layout.dbu))
        if not shapes.at_end():
            sys.exit(f"gds_edit: {area} is not empty on layer {layer[0]}/{layer[1]}")
    top.insert(db.DCellInstArray(master, db.DTrans(x, y)))
    metal = layout.layer(*METAL1)
    top.shapes(metal).insert(wire)
    top.shapes(metal).insert(pad)
    return wire.area() + pad.area()


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS without every instance of one cell, "
                                                 "or with one more instance whose input is a floating plate.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("cell")
    parser.add_argument("--floating-gate", nargs=2, type=float, metavar=("X", "Y"),
                        help="place CELL at X Y um, its input on a Metal1 plate alone, instead of removing it")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.source)
    master = layout.cell_by_name(options.cell)
    if master is None:
        sys.exit(f"gds_edit: no cell {options.cell} in {options.source}")

    if options.floating_gate:
        area = floating_gate(layout, master, *options.floating_gate)
        write(layout, options.target)
        print(f"{options.cell} placed at {options.floating_gate[0]} {options.floating_gate[1]} um "
              f"with its input on {area:.0f} um2 of Metal1 alone")
        return

    removed = 0
    for cell in layout.each_cell():
        for instance in list(cell.each_inst()):
            if instance.cell_index == master:
                instance.delete()
                removed += 1
    if removed == 0:
        sys.exit(f"gds_edit: {options.cell} is never placed in {options.source}")

    write(layout, options.target)
    print(f"{removed} instances of {options.cell} removed")


# A new file takes the target's name, so that a copy that shares the
# source's data is never written through.
def write(layout, target):
    settings = db.SaveLayoutOptions()
    settings.format = "GDS2"
    layout.write(target + ".part", settings)
    os.replace(target + ".part", target)


if __name__ == "__main__":
    main()
