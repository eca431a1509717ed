#!/usr/bin/env python3
# Lists the metal and via layers of a GDS and fails on any shape above M7
# usage: $PYTHON_EXE scripts/check_gds_layers.py [GDS] [--top CELL] [--map LYT]

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP_METAL = 7

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default="build/smiltene_tlb/final.gds")
parser.add_argument("--top")
parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Metal and via layers by GDS layer number, from the platform's layer map,
# which still names M8, M9 and V7 to V9
try:
    root = ElementTree.parse(arguments.map).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer map {arguments.map}: {error}")
layers = {}
for layer_map in root.iter("layer-map"):
    for name, number in re.findall(r"'\s*([MV]\d+)\s*:\s*(\d+)/\d+\s*'", layer_map.text or ""):
        layers.setdefault(int(number), name)
above = {number: name for number, name in layers.items()
         if (name[0] == "M" and int(name[1:]) > TOP_METAL) or (name[0] == "V" and int(name[1:]) >= TOP_METAL)}
missing = {"M8", "M9", "V7", "V8"} - set(above.values())
if missing:
    fail(f"the layer map {arguments.map} has no {', '.join(sorted(missing))}")

if not os.path.isfile(arguments.gds):
    fail(f"no GDS at {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]

# Every datatype of a layer number counts, because the kit keeps pins, labels
# and blockages on the layer's number too. Shapes are counted once in each
# cell that the top uses, not per placement.
cells = [top.cell_index()] + list(top.called_cells())
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in layers:
        continue
    shapes = sum(layout.cell(cell).shapes(index).size() for cell in cells)
    if shapes:
        name = layers[info.layer]
        counts[name] = counts.get(name, 0) + shapes

order = sorted(counts, key=lambda name: 2 * int(name[1:]) + (name[0] == "V"))
print(f"{arguments.gds}: {top.name} and {len(cells) - 1} cells under it have shapes on {' '.join(order)}")
found = [name for name in order if name in above.values()]
for name in found:
    print(f"FAIL {counts[name]} shapes on {name}, above M{TOP_METAL}")
if found:
    sys.exit(1)
print(f"pass no shape on {', '.join(f'{name} ({number})' for number, name in sorted(above.items()))}")
