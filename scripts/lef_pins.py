import argparse
import re
import sys


def fail(message):
    print(f"FAIL lef-pins: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.lef).read()
    except OSError as error:
        fail(f"{args.lef} could not be read: {error}")
    body = re.search(rf"^MACRO {re.escape(args.macro)}\s*$(.*?)^END {re.escape(args.macro)}\s*$", text, re.M | re.S)
    if not body:
        fail(f"no macro {args.macro} in {args.lef}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        fail(f"no size of {args.macro}")
    width, height = float(size.group(1)), float(size.group(2))

    groups = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        name, content = pin.group(1), pin.group(2)
        if re.search(r"USE (POWER|GROUND)", content):
            layers = set(re.findall(r"LAYER (\S+)", content))
            groups.setdefault((name, "supply"), []).append((None, None, layers, len(re.findall(r"RECT", content))))
            continue
        rects = re.findall(r"LAYER (\S+) ;\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", content)
        if not rects:
            fail(f"pin {name} has no shape")
        layer, x0, y0, x1, y1 = rects[0][0], *map(float, rects[0][1:])
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            fail(f"pin {name} is {distances[edge]:.2f} um inside the {edge} edge")
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        groups.setdefault((re.sub(r"\[\d+\]$", "", name), edge), []).append((position, layer, {layer}, 1))

    lines = [f"{args.macro}: {width:.3f} x {height:.3f} um",
             f"{'pins':<14} {'edge':<7} {'count':>5} {'span (um)':>18} layers"]
    for (name, edge), entries in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        layers = ",".join(sorted(set().union(*(entry[2] for entry in entries))))
        if edge == "supply":
            lines.append(f"{name:<14} {'face':<7} {sum(entry[3] for entry in entries):5d} {'':>18} {layers}")
            continue
        positions = [entry[0] for entry in entries]
        axis = "y" if edge in ("west", "east") else "x"
        lines.append(f"{name:<14} {edge:<7} {len(entries):5d} {axis} {min(positions):7.2f} to {max(positions):7.2f} {layers}")
    counts = {}
    for (name, edge), entries in groups.items():
        if edge != "supply":
            counts[edge] = counts.get(edge, 0) + len(entries)
    lines.append("signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
