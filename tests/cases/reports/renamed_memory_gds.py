"""Writes two bad GDS files for the memory check: a withdrawn memory's outline under a new name, and a depth in capitals."""

import os
import sys

import klayout.db as kdb


def write(path, memory_name, width, height):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    boundary = layout.layer(235, 0)
    memory = layout.create_cell(memory_name)
    memory.shapes(boundary).insert(kdb.DBox(0, 0, width, height))
    top = layout.create_cell("renamed_memory_top")
    top.shapes(boundary).insert(kdb.DBox(0, 0, 100, 80))
    top.insert(kdb.DCellInstArray(memory.cell_index(), kdb.DTrans(kdb.DTrans.R90, 60, 10)))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# fakeram_256x64 is 16.72 x 42.0 um
write(os.path.join(folder, "renamed_outline.gds"), "tag_bank_memory", 16.72, 42.0)
write(os.path.join(folder, "capital_depth.gds"), "SRAM256X64", 10.0, 20.0)
