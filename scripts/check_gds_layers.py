#!/usr/bin/env python3
# Fails when a GDS holds a shape on a layer that the reduced stack removes
# usage: $PYTHON_EXE scripts/check_gds_layers.py [GDS] [--map LYT]

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

REMOVED = ("M8", "M9", "V7", "V8")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# GDS layer number of each removed layer, from the LEF/DEF layer map of the platform's technology
def removed_layer_numbers(lyt):
    try:
        root = ElementTree.parse(lyt).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {lyt}: {error}")
    numbers = {}
    for layer_map in root.iter("layer-map"):
        for name, layer in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/\d+\s*'", layer_map.text or ""):
            numbers.setdefault(name, int(layer))
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        fail(f"the layer map {lyt} has no {', '.join(missing)}")
    return {name: numbers[name] for name in REMOVED}


parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default="build/smiltene_tlb/final.gds")
parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
arguments = parser.parse_args()

numbers = removed_layer_numbers(arguments.map)

if not os.path.isfile(arguments.gds):
    fail(f"no GDS at {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
tops = layout.top_cells()
if not tops:
    fail(f"{arguments.gds} has no top cell")

# Every datatype of a removed layer's number counts, because the kit keeps the pins, labels and
# blockages of a layer on its number too. Shapes are counted through the whole hierarchy, so
# one in a standard cell or macro view counts once for each placement.
counts = {name: 0 for name in REMOVED}
purposes = {name: set() for name in REMOVED}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for name, number in numbers.items():
        if info.layer != number:
            continue
        for top in tops:
            shapes = sum(1 for _ in top.begin_shapes_rec(index))
            counts[name] += shapes
            if shapes:
                purposes[name].add(f"{info.layer}/{info.datatype}")

top_names = ", ".join(top.name for top in tops)
found = [name for name in REMOVED if counts[name]]
for name in found:
    noun = "shape" if counts[name] == 1 else "shapes"
    print(f"FAIL {name}: {counts[name]} {noun} on {', '.join(sorted(purposes[name]))} under {top_names}")
if found:
    sys.exit(1)

layer_list = ", ".join(f"{name} ({numbers[name]})" for name in REMOVED)
print(f"pass no shape on {layer_list} under {top_names}, {len(layout.layer_indexes())} layers read from {arguments.gds}")
