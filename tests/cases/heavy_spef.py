#!/usr/bin/env python3
import re
import sys

# Every capacitance of the SPEF grows by the factor, so that the partition's longest paths miss
# setup at SS by far.
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
count = 0
with open(source) as stream, open(target, "w") as output:
    for line in stream:
        if line.startswith("*D_NET"):
            name, total = line.split()[1:3]
            line = f"*D_NET {name} {float(total) * factor:g}\n"
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields) + "\n"
            count += 1
        output.write(line)
print(f"heavy_spef: {count} capacitances times {factor} in {target}")
