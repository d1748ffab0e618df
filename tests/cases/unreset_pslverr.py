#!/usr/bin/env python3
import sys

# The APB bridge's reset leaves pslverr alone, so it stays unknown while the bus is idle.
source, target = sys.argv[1:3]
with open(source) as stream:
    lines = stream.readlines()
for number, line in enumerate(lines):
    if line.strip() == "pslverr <= 1'b0;":
        del lines[number]
        break
else:
    sys.exit(f"unreset_pslverr: no reset of pslverr in {source}")
with open(target, "w") as stream:
    stream.writelines(lines)
print(f"unreset_pslverr: line {number + 1} of {source} left out in {target}")
