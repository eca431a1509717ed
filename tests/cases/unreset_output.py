#!/usr/bin/env python3
# Copy of a netlist in which the flop behind an output port loads X
# usage: python3 tests/cases/unreset_output.py NETLIST PORT OUT

import re
import sys

netlist, port, out = sys.argv[1:4]
with open(netlist) as source:
    text = source.read()

# Instances with their pin connections, in the form that Yosys writes
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
drivers = {}
cells = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = dict(connection.findall(body))
    cells[name] = (master, pins, match)
    for pin in ("Y", "Q", "QN"):
        if pin in pins:
            drivers[pins[pin]] = name

# Back from the port through buffers and gates to its flop, past the reset synchronizers
# that gate the core's ready and valid outputs
def find_flop(net, depth):
    if depth > 8 or net not in drivers:
        return None
    name = drivers[net]
    master, pins, match = cells[name]
    if master.startswith(("DFF", "SDF")):
        if "reset" in name:
            return None
        return name
    if not master.startswith(("BUF", "INV", "HB", "AND", "NAND", "OR", "NOR")):
        return None
    for pin in ("A", "B", "C", "D"):
        if pin in pins:
            found = find_flop(pins[pin], depth + 1)
            if found:
                return found
    return None


name = find_flop(port, 0)
if name is None:
    sys.exit(f"no flop within 8 cells of {port}")
master, pins, match = cells[name]

start, end = match.span(3)
body = re.sub(r"\.D\([^)]*\)", ".D(1'bx)", text[start:end], count=1)
with open(out, "w") as output:
    output.write(text[:start] + body + text[end:])
print(f"{out}: D of {master} {name.strip()} tied to X, behind {port}")
