#!/usr/bin/env python3
# Package feed points of the sign-off configuration, one "NET LAYER X Y" (um) a line
# usage: $PYTHON_EXE scripts/handoff_feed_points.py [TOML]

import sys
import tomllib

path = sys.argv[1] if len(sys.argv) > 1 else "signoff/smiltene_tlb.toml"
try:
    with open(path, "rb") as file:
        config = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"cannot read {path}: {error}")

sources = config.get("power", {}).get("sources")
if not isinstance(sources, dict) or not sources:
    sys.exit(f"{path} has no [power] sources")

for net, points in sources.items():
    if not isinstance(points, list) or not points:
        sys.exit(f"{path}: sources.{net} is no list of points")
    for point in points:
        valid = (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                 and all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in point[1:]))
        if not valid:
            sys.exit(f"{path}: sources.{net} holds {point!r}, not [layer, x, y]")
        layer, x, y = point
        print(f"{net} {layer} {x:.3f} {y:.3f}")
