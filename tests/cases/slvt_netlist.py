#!/usr/bin/env python3
import re
import sys

# Every standard cell of the netlist becomes its SLVT twin, far above the limit.
source, target = sys.argv[1:3]
with open(source) as stream:
    netlist = stream.read()
changed, count = re.subn(r"^(\s*\S+_ASAP7_75t_)(R|L)(\s)", r"\1SL\3", netlist, flags=re.M)
with open(target, "w") as stream:
    stream.write(changed)
print(f"slvt_netlist: {count} cells turned to SLVT in {target}")
