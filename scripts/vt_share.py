#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--level", required=True)
parser.add_argument("--limit", type=float, default=35.0)
arguments = parser.parse_args()

try:
    modules = netlist.parse([arguments.netlist])
    top = netlist.top_module(modules, arguments.level)
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL slvt-share {arguments.level}: cannot read {arguments.netlist} ({error})")
    sys.exit(1)

# CELLS BY FLAVOUR
# Macros and partitions have no flavour, and physical cells carry no logic.
counts = {"R": 0, "L": 0, "SL": 0}
for cell, _ in top.instances.values():
    match = FLAVOUR.search(cell)
    if match and not PHYSICAL.match(cell):
        counts[match.group(1)] += 1

total = sum(counts.values())
print(f"{arguments.netlist}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} of {total} cells")
if total == 0:
    print(f"FAIL slvt-share {arguments.level}: no standard cell found in {arguments.netlist}")
    sys.exit(1)

share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"{verdict} slvt-share {arguments.level}: {share:.1f}% of {total} cells are SLVT (limit {arguments.limit:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
