import argparse
import csv
import json
import re
import sys

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL ir-table: {message}")
    sys.exit(1)


def worst_drop(path, rail, supply):
    """Largest drop in mV of a voltage file, and the instance where it is."""
    worst = None
    try:
        with open(path) as file:
            for row in csv.DictReader(file):
                voltage = float(row["Voltage"])
                drop = 1e3 * (supply - voltage if rail == "VDD" else voltage)
                if worst is None or drop > worst[0]:
                    worst = (drop, f"{row['Instance']} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})")
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path} could not be read: {error}")
    if worst is None:
        fail(f"{path} has no pin")
    return worst


def signoff_drops(path):
    """Drop in percent of each rail in a sign-off report, and the power that it was taken at."""
    try:
        report = json.load(open(path))
        checks = report["checks"]
        items = {item["name"]: item["text"] for item in checks["ir"]["items"]}
        power = checks["power"]["figures"]["power_mw"]["value"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{path} has no readable ir and power checks: {error}")
    drops = {}
    for rail in RAILS:
        match = re.match(r"\s*([\d.]+) %", items.get(f"drop/{rail}", ""))
        if not match:
            fail(f"{path} has no drop of {rail}")
        drops[rail] = float(match.group(1))
    return drops, power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="folder of LEVEL.RAIL.csv")
    parser.add_argument("--levels", nargs="+", required=True, help="LEVEL=SHARE in percent")
    parser.add_argument("--signoff", nargs="*", default=[], help="LEVEL=REPORT of a sign-off run with its ir check")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shares = dict(entry.split("=") for entry in args.levels)
    reports = dict(entry.split("=") for entry in args.signoff)
    lines = [f"Static drop at full load with the specification's macro power, and at {args.scale} times that",
             f"{'level':<10} {'rail':<4} {'mV':>6} {'%':>6} {'x' + str(args.scale) + ' %':>8} {'share':>6} "
             f"{'sign-off %':>10} {'at mW':>7}  worst at"]
    totals = {rail: 0.0 for rail in RAILS}
    for level, share in shares.items():
        signoff = signoff_drops(reports[level]) if level in reports else None
        for rail in RAILS:
            drop, where = worst_drop(f"{args.voltages}/{level}.{rail}.csv", rail, args.supply)
            percent = 100.0 * drop / (1e3 * args.supply)
            scaled = args.scale * percent
            totals[rail] += scaled
            signoff_text = f"{signoff[0][rail]:10.3f} {signoff[1]:7.2f}" if signoff else f"{'not run':>10} {'':>7}"
            lines.append(f"{level:<10} {rail:<4} {drop:6.2f} {percent:6.3f} {scaled:8.3f} {float(share):6.1f} "
                         f"{signoff_text}  {where}")
    for rail in RAILS:
        lines.append(f"both levels, {rail}: {totals[rail]:.3f}% at {args.scale} times full load (limit {args.limit}%)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
