#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_FILL = re.compile(r"^(FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M):
        rows.append((site, int(x) / units, int(y) / units, int(count_x), int(count_y)))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = []
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if place:
            components.append((name, master, int(place.group(2)) / units, int(place.group(3)) / units,
                               place.group(4)))
        else:
            components.append((name, master, None, None, None))
    return rows, components


def footprint(size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


parser = argparse.ArgumentParser()
parser.add_argument("what", choices=["utilization", "channels"])
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="defs", nargs="+", required=True, help="STAGE=FILE")
parser.add_argument("--level", required=True)
parser.add_argument("--start", type=float, default=54.0)
parser.add_argument("--tolerance", type=float, default=1.0)
parser.add_argument("--partition", default="mfib_bank")
parser.add_argument("--max-channel", type=float, default=12.0)
arguments = parser.parse_args()

try:
    sizes, sites = lef_sizes(arguments.lef)
    stages = [entry.split("=", 1) for entry in arguments.defs]
    layouts = [(stage, path, read_def(path)) for stage, path in stages]
except (OSError, AttributeError, ValueError) as error:
    print(f"FAIL {arguments.what} {arguments.level}: cannot read the layout ({error})")
    sys.exit(1)

# UTILIZATION
# Cells, taps and macros over the core, which is the box of the rows. Fill and decap cells
# of the routed layout are left out, as they only take what the placement left free.
if arguments.what == "utilization":
    figures = {}
    for stage, path, (rows, components) in layouts:
        missing = sorted({master for _, master, *_ in components if master not in sizes})
        if not rows or missing:
            print(f"FAIL utilization {arguments.level}: {path} has {len(rows)} rows and masters without size {missing[:3]}")
            sys.exit(1)
        low_x = min(x for _, x, _, _, _ in rows)
        low_y = min(y for _, _, y, _, _ in rows)
        high_x = max(x + count_x * sites[site][0] for site, x, _, count_x, _ in rows)
        high_y = max(y + count_y * sites[site][1] for site, _, y, _, count_y in rows)
        core = (high_x - low_x) * (high_y - low_y)
        used = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components
                   if not PHYSICAL_FILL.match(master))
        figures[stage] = 100.0 * used / core
        print(f"  {stage:8s} {figures[stage]:5.1f}%  {used:9.0f} of {core:9.0f} um2  {path}")
    start = figures[stages[0][0]]
    others = "".join(f", {stage} {figures[stage]:.1f}%" for stage, _ in stages[1:])
    verdict = "PASS" if abs(start - arguments.start) <= arguments.tolerance else "FAIL"
    print(f"{verdict} utilization {arguments.level}: starts at {start:.1f}% "
          f"(target {arguments.start:.0f} +- {arguments.tolerance:.0f}%){others}")
    sys.exit(0 if verdict == "PASS" else 1)

# CHANNELS
# A plain channel is the gap between two partitions that stand side by side.
stage, path, (rows, components) = layouts[0]
partitions = []
for name, master, x, y, orient in components:
    if master != arguments.partition:
        continue
    if x is None or master not in sizes:
        print(f"FAIL channels {arguments.level}: {name} is not placed or {master} has no size")
        sys.exit(1)
    width, height = footprint(sizes[master], orient)
    partitions.append((x, y, x + width, y + height, name))
partitions.sort()
if len(partitions) < 2:
    print(f"FAIL channels {arguments.level}: {len(partitions)} partitions in {path}")
    sys.exit(1)

channels = []
for left, right in zip(partitions, partitions[1:]):
    if right[1] < left[3] and left[1] < right[3]:
        channels.append((right[0] - left[2], left[4], right[4]))
for width, left, right in channels:
    print(f"  {left} to {right}: {width:.3f} um")
if not channels:
    print(f"FAIL channels {arguments.level}: no two partitions side by side in {path}")
    sys.exit(1)
widest = max(channels)
verdict = "PASS" if widest[0] <= arguments.max_channel else "FAIL"
print(f"{verdict} channels {arguments.level}: widest {widest[0]:.3f} um between {widest[1]} and {widest[2]}, "
      f"{len(channels)} channels (at most {arguments.max_channel:.0f} um)")
sys.exit(0 if verdict == "PASS" else 1)
