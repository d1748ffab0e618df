#!/usr/bin/env python3
import sys

# The first net that a cell drives into at least one cell input loses its whole entry, so that the
# net keeps its loads but has no parasitics.
source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    lines = stream.readlines()

names = {}
section = None
start = None
dropped = None
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("*NAME_MAP"):
        section = "*NAME_MAP"
    elif section == "*NAME_MAP" and len(fields) == 2 and fields[0].startswith("*"):
        names[fields[0]] = fields[1]
    elif line.startswith("*D_NET"):
        section = "*D_NET"
        start = number
        directions = set()
    elif section == "*D_NET" and line.startswith("*I "):
        directions.add(fields[2])
    elif section == "*D_NET" and line.startswith("*END"):
        if {"I", "O"} <= directions:
            dropped = (start, number, lines[start].split()[1])
            break

if dropped is None:
    sys.exit(f"drop_spef_net: no net with a driver and a load in {source}")
first, last, name = dropped
with open(target, "w") as output:
    output.writelines(lines[:first] + lines[last + 1:])
print(f"drop_spef_net: net {names.get(name, name)} ({name}) left out of {target}")
