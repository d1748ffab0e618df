#!/usr/bin/env python3
import re
import sys

# Every flop is clocked straight from the clock port, so no flop is behind a clock gate.
source, target, clock = sys.argv[1:4]
with open(source) as stream:
    netlist = stream.read()


def reclock(match):
    return re.sub(r"\.CLK\([^()]*\)", f".CLK({clock})", match.group(0))


changed, count = re.subn(r"^\s*(?:S?DFF|SDF)\w*_ASAP7_75t_\w+\s[^;]*;", reclock, netlist, flags=re.M)
with open(target, "w") as stream:
    stream.write(changed)
print(f"ungated_netlist: {count} flops clocked from {clock} in {target}")
