#!/usr/bin/env python3
import re
import sys

# crowded: the rows of the upper half are dropped, so the same cells fill half the core.
# wide: the named partition moves east, which widens the channel to its west.
kind, source, target = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

if kind == "crowded":
    heights = [int(y) for y in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)]
    middle = (min(heights) + max(heights)) // 2
    rows = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)[^\n]*\n", re.M)
    text = rows.sub(lambda match: "" if int(match.group(1)) > middle else match.group(0), text)
elif kind == "wide":
    partition, shift_um = sys.argv[4], float(sys.argv[5])
    place = re.compile(r"(^\s*-\s+" + re.escape(partition) + r"\s+\S+[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)", re.M)
    text, count = place.subn(lambda match: match.group(1) + str(int(match.group(2)) + round(shift_um * units)), text)
    if count != 1:
        sys.exit(f"bad_def: {partition} is not placed in {source}")
else:
    sys.exit(f"bad_def: no case {kind}")

with open(target, "w") as stream:
    stream.write(text)
print(f"bad_def: {kind} copy of {source} in {target}")
