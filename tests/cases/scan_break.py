#!/usr/bin/env python3
import re
import sys

# One scan flop in the middle of the netlist gets its scan enable tied low, so in shift it
# captures its functional input and the chain through it breaks.
source, target = sys.argv[1:3]
with open(source) as stream:
    netlist = stream.read()
flops = list(re.finditer(r"^\s*SDFH\w*_ASAP7_75t_\w+\s+(\S+)\s*\([^;]*;", netlist, re.M))
if not flops:
    sys.exit(f"scan_break: no scan flop in {source}")
flop = flops[len(flops) // 2]
changed = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(0))
with open(target, "w") as stream:
    stream.write(netlist[:flop.start()] + changed + netlist[flop.end():])
print(f"scan_break: scan enable of {flop.group(1)} tied low in {target}")
