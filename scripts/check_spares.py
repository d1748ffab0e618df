#!/usr/bin/env python3
"""Spare cell check of a level: the groups as inserted, their placement, their ties and their reach."""
import argparse
import re
import sys
from collections import defaultdict

MIX = {
    "inv2_0": "INVx2_ASAP7_75t_L", "inv2_1": "INVx2_ASAP7_75t_L", "inv4": "INVx4_ASAP7_75t_L",
    "buf2": "BUFx2_ASAP7_75t_L", "buf4": "BUFx4_ASAP7_75t_L",
    "nand2_0": "NAND2x1_ASAP7_75t_L", "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nor2_0": "NOR2x1_ASAP7_75t_L", "nor2_1": "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L", "oai21": "OAI21x1_ASAP7_75t_L", "ao22": "AO22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L", "flop_0": "SDFHx1_ASAP7_75t_R", "flop_1": "SDFHx1_ASAP7_75t_R",
}
TIE = "TIELOx1_ASAP7_75t_L"
OUTPUTS = {"Y", "QN", "L", "H", "CON", "SN"}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with master, status and place; nets as lists of (instance, pin)."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"FAIL spares: {path} has no COMPONENTS section")
    components = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        status, x, y = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    x, y = int(words[index + 2]), int(words[index + 3])
        components[name] = (master, status, x, y)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise SystemExit(f"FAIL spares: {path} has no NETS section")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        body = entry.split("+ ROUTED")[0].split("+ USE")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets[unescape(head.group(1))] = [(unescape(inst), pin) for inst, pin in pins]
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF of the stage that inserted the spares")
    parser.add_argument("--final", required=True, help="DEF to judge")
    parser.add_argument("--groups", required=True, help="the insertion's group report")
    parser.add_argument("--reach", type=float, required=True, help="um, largest distance from a cell to a group")
    parser.add_argument("--used", default="", help="spares that an ECO took, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    groups = [line.split()[0] for line in open(args.groups) if line.startswith("spare_g")]
    if not groups:
        raise SystemExit(f"FAIL spares: {args.groups} lists no group")
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
    _, placed, _ = read_def(args.placed)
    units, final, nets = read_def(args.final)
    failures = []

    # INVENTORY AND PLACEMENT
    spares = {}
    for group in groups:
        for kind, master in list(MIX.items()) + [("tie", TIE)]:
            name = f"{group}_{kind}"
            spares[name] = (group, kind, master)
            if name not in final:
                failures.append(f"{name} is missing")
                continue
            got, status, x, y = final[name]
            if got != master:
                failures.append(f"{name} is {got}, not {master}")
            if status != "FIXED":
                failures.append(f"{name} is {status}, not fixed")
            if name in placed and placed[name][2:] != (x, y):
                failures.append(f"{name} moved from {placed[name][2:]} to {(x, y)}")
    extra = sorted(name for name in final if name.startswith("spare_") and name not in spares)
    failures += [f"{name} is a spare that no group lists" for name in extra]

    # TIES, OPEN OUTPUTS, CLOCK AND SCAN
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pins_of[inst][pin] = net
    for name, (group, kind, master) in spares.items():
        if name not in final or name in used:
            continue
        tie_net = f"{group}_tie_low"
        for pin, net in pins_of[name].items():
            if kind == "tie":
                if pin == "L" and net != tie_net:
                    failures.append(f"{name}/L drives {net}, not {tie_net}")
            elif kind.startswith("flop"):
                if pin == "D" and net != tie_net:
                    failures.append(f"{name}/D is on {net}, not its tie")
            elif pin in OUTPUTS:
                failures.append(f"{name}/{pin} drives {net}")
            elif net != tie_net:
                failures.append(f"{name}/{pin} is on {net}, not its tie")
        if kind.startswith("flop"):
            for pin in ("CLK", "SE", "SI", "QN", "D"):
                if pin not in pins_of[name]:
                    failures.append(f"{name}/{pin} is open")
            for pin in ("CLK", "SE", "SI"):
                if pins_of[name].get(pin, "").endswith("_tie_low"):
                    failures.append(f"{name}/{pin} is on a tie, not on its clock or scan net")
        elif kind != "tie":
            inputs = [pin for pin in pins_of[name] if pin not in OUTPUTS]
            if not inputs:
                failures.append(f"{name} has no tied input")
    for group in groups:
        for inst, pin in nets.get(f"{group}_tie_low", []):
            if inst not in spares or spares[inst][0] != group:
                failures.append(f"{inst}/{pin} hangs on {group}_tie_low")

    # REACH
    complete = []
    for group in groups:
        members = [f"{group}_{kind}" for kind in MIX]
        if all(name in final and name not in used for name in members):
            xs = [final[name][2] for name in members]
            ys = [final[name][3] for name in members]
            complete.append((sum(xs) / len(xs) / units, sum(ys) / len(ys) / units))
    if not complete:
        failures.append("no complete group is left")
    worst = (0.0, "")
    cells = 0
    if complete:
        for name, (master, status, x, y) in final.items():
            if name.startswith("spare_") or NOT_LOGIC.match(master) or x is None:
                continue
            if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
                continue
            cells += 1
            px, py = x / units, y / units
            reach = min(abs(px - gx) + abs(py - gy) for gx, gy in complete)
            if reach > worst[0]:
                worst = (reach, name)
        if worst[0] > args.reach:
            failures.append(f"{worst[1]} is {worst[0]:.1f} um from the nearest complete group, over {args.reach:g}")

    with open(args.report, "w") as out:
        out.write(f"groups {len(groups)}\n")
        out.write(f"spares {len(spares) - len(groups)}\n")
        out.write(f"ties {len(groups)}\n")
        out.write(f"used {len(used)}\n")
        out.write(f"complete_groups {len(complete)}\n")
        out.write(f"logic_cells {cells}\n")
        out.write(f"reach_um {worst[0]:.1f} {worst[1]}\n")
        for failure in failures:
            out.write(f"FAIL {failure}\n")
    print(open(args.report).read(), end="")
    if failures:
        print(f"FAIL spares: {len(failures)} faults, see {args.report}")
        sys.exit(1)
    print(f"PASS spares: {len(groups)} groups, every logic cell within {worst[0]:.1f} um of a complete group")


if __name__ == "__main__":
    main()
