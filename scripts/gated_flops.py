#!/usr/bin/env python3
import argparse
import sys

import netlist

FLOPS = ("DFF", "SDF", "ASYNC_DFF")
REPEATERS = ("BUF", "HB1", "HB2", "HB3", "HB4", "INV", "CKINVDC")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--level", required=True)
parser.add_argument("--limit", type=float, default=92.0)
parser.add_argument("--without-spares", action="store_true", help="leave out instances named spare_*")
arguments = parser.parse_args()

try:
    modules = netlist.parse([arguments.netlist])
    top = netlist.top_module(modules, arguments.level)
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL gated-flops {arguments.level}: cannot read {arguments.netlist} ({error})")
    sys.exit(1)


def clock_source(net):
    """Follows the clock net back through buffers and inverters to its first other driver."""
    for _ in range(64):
        net = top.resolve(net)
        driver = top.drivers.get(net)
        if driver is None:
            return "port" if net in top.ports else "undriven"
        instance, _pin = driver
        cell, pins = top.instances[instance]
        kind, _flavour = netlist.family(cell)
        if kind == "ICG":
            return "gate"
        if kind not in REPEATERS or "A" not in pins:
            return f"cell {cell}"
        net = pins["A"]
    return "loop"


# FLOPS AND THEIR CLOCK SOURCES
flops = 0
gated = 0
sources = {}
examples = {}
for name, (cell, pins) in top.instances.items():
    kind, _flavour = netlist.family(cell)
    if kind is None or not kind.startswith(FLOPS):
        continue
    if arguments.without_spares and name.startswith("spare_"):
        continue
    flops += 1
    source = clock_source(pins.get("CLK", ""))
    if source == "gate":
        gated += 1
    else:
        sources[source] = sources.get(source, 0) + 1
        examples.setdefault(source, name)

for source, count in sorted(sources.items(), key=lambda item: -item[1]):
    print(f"  {count} flops clocked from {source}, such as {examples[source]}")
if flops == 0:
    print(f"FAIL gated-flops {arguments.level}: no flop found in {arguments.netlist}")
    sys.exit(1)

share = 100.0 * gated / flops
verdict = "PASS" if share >= arguments.limit else "FAIL"
scope = " without spares" if arguments.without_spares else ""
print(f"{verdict} gated-flops {arguments.level}{scope}: {share:.1f}% of {flops} flops behind clock gates "
      f"(at least {arguments.limit:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
