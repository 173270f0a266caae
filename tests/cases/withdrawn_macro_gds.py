"""Writes a bad GDS for check_macro_depth: a withdrawn memory two levels down."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
boundary = layout.layer(235, 0)

memory = layout.create_cell("fakeram_256x128")
memory.shapes(boundary).insert(kdb.DBox(0, 0, 30, 50))

bank = layout.create_cell("withdrawn_macro_bank")
bank.insert(kdb.DCellInstArray(memory.cell_index(), kdb.DTrans(0, 0)))

top = layout.create_cell("withdrawn_macro")
top.insert(kdb.DCellInstArray(bank.cell_index(), kdb.DTrans(10, 10)))

layout.write(sys.argv[1])
