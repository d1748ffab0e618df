#!/usr/bin/env python3
import re
import sys

# Each swap keeps the pins and inverts the output.
SWAPS = {
    "INV": "BUFx2", "BUF": "INVx1",
    "NAND2": "AND2x2", "AND2": "NAND2x1",
    "NOR2": "OR2x2", "OR2": "NOR2x1",
    "XOR2": "XNOR2x1", "XNOR2": "XOR2x1",
}

source, port, target = sys.argv[1:4]
with open(source) as stream:
    netlist = stream.read()

# DRIVER OF AN OUTPUT
# The named port comes first. Should a later netlist drive it by a gate that has no swap,
# another output of the top is taken, so that the case does not hang on one cell.
outputs = re.findall(r"^\s*output\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", netlist, re.M)
ports = []
for high, low, name in outputs:
    if high:
        ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
    else:
        ports.append(name)
ports.sort(key=lambda name: name != port)

for candidate in ports:
    cell = re.compile(r"^(\s*)([A-Z][A-Za-z0-9]*?)(x[0-9p]+)_ASAP7_75t_(R|L|SL)(\s+\S+\s*\([^;]*?\.Y\(" +
                      re.escape(candidate) + r"\)[^;]*;)", re.M)
    match = cell.search(netlist)
    if match and match.group(2) in SWAPS:
        break
else:
    sys.exit(f"bad_netlist: no output of {source} is driven by a gate of {sorted(SWAPS)}")

indent, family, size, flavour, rest = match.groups()
changed = f"{indent}{SWAPS[family]}_ASAP7_75t_{flavour}{rest}"
with open(target, "w") as stream:
    stream.write(netlist[:match.start()] + changed + netlist[match.end():])
print(f"bad_netlist: {family}{size}_ASAP7_75t_{flavour} driving {candidate} is now {SWAPS[family]}_ASAP7_75t_{flavour}")
