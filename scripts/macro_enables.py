import argparse
import sys

# Macro master by its enable pins and data width.
MASTERS = {("ce_in", 128): "fakeram_256x128", ("ce_in", 64): "fakeram_256x64", ("ren_in", 64): "fakeregfile_64x64"}
ENABLES = ("ce_in", "ren_in", "wen_in")


def fail(message):
    print(f"FAIL macro-enables: {message}")
    sys.exit(1)


def read_header(vcd, scope, clock):
    """Id of the clock, and of each macro instance its enable ids and master."""
    stack = []
    clock_id = None
    macros = {}
    widths = {}
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            path = ".".join(stack)
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if path == scope and name == clock:
                clock_id = code
            if stack and stack[-1].endswith("u_macro") and path.startswith(scope + "."):
                instance = path[len(scope) + 1:]
                if name in ENABLES:
                    macros.setdefault(instance, {})[name] = code
                elif name in ("wd_in", "wdata_in"):
                    widths[instance] = width
        elif words[0] == "$enddefinitions":
            break
    if clock_id is None:
        fail(f"no {clock} in scope {scope}")
    if not macros:
        fail(f"no macro under scope {scope}")
    masters = {}
    for instance, pins in macros.items():
        key = ("ce_in" if "ce_in" in pins else "ren_in", widths.get(instance))
        if key not in MASTERS:
            fail(f"{instance} matches no macro master")
        masters[instance] = MASTERS[key]
    return clock_id, macros, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="the design's scope, dotted")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.vcd) as vcd:
        clock_id, macros, masters = read_header(vcd, args.scope, args.clock)
        tracked = {code for pins in macros.values() for code in pins.values()}
        values = {code: "x" for code in tracked}
        values[clock_id] = "x"
        before = dict(values)
        enabled = {instance: 0 for instance in macros}
        unknown = {instance: 0 for instance in macros}
        clocks = 0
        for line in vcd:
            first = line[0]
            if first == "#":
                before = dict(values)
            elif first in "01xzXZ":
                code = line[1:].strip()
                if code == clock_id:
                    if first == "1" and values[clock_id] == "0":
                        clocks += 1
                        for instance, pins in macros.items():
                            states = [before[code] for code in pins.values()]
                            if "1" in states:
                                enabled[instance] += 1
                            elif any(state not in "01" for state in states):
                                unknown[instance] += 1
                    values[clock_id] = first
                elif code in tracked:
                    values[code] = first
    if clocks == 0:
        fail(f"no rising edge of {args.clock} in {args.vcd}")
    if any(unknown.values()):
        instance = max(unknown, key=unknown.get)
        fail(f"{sum(unknown.values())} clock edges with an unknown macro enable, such as {instance}")

    with open(args.out, "w") as out:
        out.write(f"# {clocks} clocks of {args.clock} in {args.vcd}\n")
        out.write("instance\tmaster\tenabled_clocks\trate\n")
        for instance in sorted(macros):
            out.write(f"{instance}\t{masters[instance]}\t{enabled[instance]}\t{enabled[instance] / clocks:.4f}\n")
    print(f"{len(macros)} macros over {clocks} clocks in {args.out}")


if __name__ == "__main__":
    main()
