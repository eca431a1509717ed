#!/usr/bin/env python3
# GDS with one box on M8 in its top cell
# usage: $PYTHON_EXE tests/cases/plant_gds.py OUT [--source GDS] [--top CELL]

import argparse
import sys

import klayout.db as db

# GDS numbers in the platform's layer map
M1 = (19, 0)
M8 = (80, 0)

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--source", help="layout to copy, else a new one with a single M1 box")
parser.add_argument("--top", default="smiltene_tlb")
arguments = parser.parse_args()

layout = db.Layout()
if arguments.source:
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.source} has no cell {arguments.top}")
else:
    layout.dbu = 0.00025
    top = layout.create_cell(arguments.top)
    top.shapes(layout.layer(*M1)).insert(db.DBox(10.0, 10.0, 10.072, 12.0))

top.shapes(layout.layer(*M8)).insert(db.DBox(100.0, 40.0, 101.0, 41.0))
layout.write(arguments.out)
print(f"{arguments.out}: one M8 box at (100, 40) um in {arguments.top}")
