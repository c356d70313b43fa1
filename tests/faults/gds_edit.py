#!/usr/bin/env python3
# ============================================================================
# gds_edit.py : deliberate defects in a GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS without every instance of one cell.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("cell")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.source)
    master = layout.cell_by_name(options.cell)
    if master is None:
        sys.exit(f"gds_edit: no cell {options.cell} in {options.source}")

    removed = 0
    for cell in layout.each_cell():
        for instance in list(cell.each_inst()):
            if instance.cell_index == master:
                instance.delete()
                removed += 1
    if removed == 0:
        sys.exit(f"gds_edit: {options.cell} is never placed in {options.source}")

    # A new file takes the target's name, so that a copy that shares the
    # source's data is never written through.
    settings = db.SaveLayoutOptions()
    settings.format = "GDS2"
    layout.write(options.target + ".part", settings)
    os.replace(options.target + ".part", options.target)
    print(f"{removed} instances of {options.cell} removed")


if __name__ == "__main__":
    main()
