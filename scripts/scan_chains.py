#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist

TESTBENCH_PORTS = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"}

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+")
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL scan-shift {arguments.level}: {message}")
    sys.exit(1)


try:
    modules = netlist.parse(arguments.netlists)
    top = modules[arguments.level]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {' '.join(arguments.netlists)} ({error})")

chains_of = {}


def chains(module):
    """Each scan_out bit of a module, traced back to its scan_in bit: (input, flops, inversions)."""
    if module.name in chains_of:
        return chains_of[module.name]
    found = {}
    low, high = sorted(module.widths.get("scan_out", (0, 0)))
    for index in range(low, high + 1):
        found[index] = trace(module, f"scan_out[{index}]")
    chains_of[module.name] = found
    return found


def trace(module, port):
    net = module.resolve(port)
    flops = 0
    inversions = 0
    for _ in range(1_000_000):
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match and module.ports.get(net) == "input":
            return int(match.group(1)), flops, inversions
        driver = module.drivers.get(net)
        if driver is None:
            fail(f"{module.name} {port}: the chain stops at the undriven net {net}")
        instance, pin = driver
        cell, pins = module.instances[instance]
        kind, _ = netlist.family(cell)
        if cell in modules:
            bit = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            source, length, inverted = chains(modules[cell])[bit]
            flops += length
            inversions += inverted
            net = pins[f"scan_in[{source}]"]
        elif kind and kind.startswith("SDF") and pin == "QN":
            flops += 1
            inversions += 1
            net = pins["SI"]
        elif kind and kind.startswith(("BUF", "HB")):
            net = pins["A"]
        elif kind and kind.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"]
        else:
            fail(f"{module.name} {port}: the chain meets {cell} {instance} at {net}")
        net = module.resolve(net)
    fail(f"{module.name} {port}: the chain does not end")


found = chains(top)
if not found:
    fail("the netlist has no scan_out port")
scan_flops = sum(1 for cell, _ in top.instances.values()
                 if (netlist.family(cell)[0] or "").startswith("SDF"))
for output, (source, length, inversions) in sorted(found.items()):
    print(f"  scan_in[{source}] to scan_out[{output}]: {length} flops, {inversions} inversions")

# TESTBENCH INCLUDES
os.makedirs(arguments.out, exist_ok=True)
order = sorted(found)
width = max(order) + 1


def values(items):
    return "'{" + ", ".join(str(item) for item in items) + "}"


with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as stream:
    stream.write(f'localparam string LEVEL = "{arguments.level}";\n')
    stream.write(f"localparam int CHAINS = {len(order)};\n")
    stream.write(f"localparam int SCAN_WIDTH = {width};\n")
    stream.write(f"localparam int OWN_SCAN_FLOPS = {scan_flops};\n")
    stream.write(f"localparam int SCAN_OUT [CHAINS] = {values(order)};\n")
    stream.write(f"localparam int SCAN_IN [CHAINS] = {values(found[bit][0] for bit in order)};\n")
    stream.write(f"localparam int LENGTH [CHAINS] = {values(found[bit][1] for bit in order)};\n")
    stream.write(f"localparam bit INVERT [CHAINS] = {values(found[bit][2] % 2 for bit in order)};\n")

ports = sorted({re.sub(r"\[\d+\]$", "", bit) for bit in top.ports})
connections = []
for port in ports:
    direction = top.ports.get(port) or top.ports.get(f"{port}[{min(top.widths.get(port, (0, 0)))}]")
    if port in TESTBENCH_PORTS:
        connections.append(f"    .{port}({port})")
    elif direction == "input":
        connections.append(f"    .{port}('0)")
    else:
        connections.append(f"    .{port}()")
with open(os.path.join(arguments.out, "scan_dut.svh"), "w") as stream:
    stream.write(f"{arguments.level} dut (\n" + ",\n".join(connections) + "\n);\n")
print(f"{len(order)} chains of {sum(found[bit][1] for bit in order)} flops written to {arguments.out}")
