import argparse
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")
LATENCY = re.compile(r"^LATENCY (\S+) (-?\d+(?:\.\d+)?)$")


def fail(message):
    print(f"FAIL abstract-ports: {message}")
    sys.exit(1)


def read_report(path):
    """Slack in ps of each port path of one report, None where the timer found no path."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} could not be read: {error}")
    sections = re.split(r"^PATH ", text, flags=re.M)
    if len(sections) < 2:
        fail(f"{path} has no port path")
    slacks = {}
    latency = {}
    for line in sections[0].splitlines():
        match = LATENCY.match(line)
        if match:
            latency[match.group(1)] = float(match.group(2))
    for section in sections[1:]:
        lines = section.splitlines()
        header = lines[0].split()
        if len(header) != 2 or header[1] not in ("max", "min"):
            fail(f"{path}: unreadable path header '{lines[0]}'")
        found = [SLACK.match(line) for line in lines[1:]]
        found = [match for match in found if match]
        if len(found) == 1:
            slacks[tuple(header)] = float(found[0].group(1))
        elif len(found) == 0 and any(line.strip() == "No paths found." for line in lines):
            slacks[tuple(header)] = None
        else:
            fail(f"{path}: {len(found)} slack lines for {header[0]} {header[1]}")
    return slacks, latency


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of MODEL_CORNER.txt reports")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    latencies = []
    for corner in args.corners:
        routed, latency = read_report(f"{args.reports}/routed_{corner}.txt")
        abstract, _ = read_report(f"{args.reports}/abstract_{corner}.txt")
        for clock, value in sorted(latency.items()):
            latencies.append(f"mean clock arrival of {clock} at {corner}: {value:.1f} ps")
        for port in args.ports:
            for check, delay in (("setup", "max"), ("hold", "min")):
                key = (port, delay)
                if key not in routed or key not in abstract:
                    fail(f"no {check} path report of {port} at {corner}")
                difference = None
                if routed[key] is not None and abstract[key] is not None:
                    difference = abstract[key] - routed[key]
                rows.append((port, corner, check, routed[key], abstract[key], difference))

    lines = [f"{'port':<16} {'corner':<6} {'check':<5} {'routed':>9} {'abstract':>9} {'difference':>10}"]
    for port, corner, check, routed, abstract, difference in rows:
        lines.append(f"{port:<16} {corner:<6} {check:<5} {show(routed):>9} {show(abstract):>9} {show(difference):>10}")
    lines.append("slack in ps, difference = abstract - routed")
    lines.extend(latencies)
    worst = max((abs(row[5]) for row in rows if row[5] is not None), default=0.0)
    unmatched = sum(1 for row in rows if (row[3] is None) != (row[4] is None))
    lines.append(f"largest difference {worst:.1f} ps over {len(rows)} paths, {unmatched} timed in one model only")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
