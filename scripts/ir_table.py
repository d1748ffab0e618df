import argparse
import csv
import json
import math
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
            reader = csv.reader(file)
            header = next(reader, [])
            for fields in reader:
                if not fields:
                    continue
                if len(fields) != len(header):
                    fail(f"{path} line {reader.line_num} has {len(fields)} fields in place of {len(header)}")
                row = dict(zip(header, fields))
                try:
                    voltage = float(row["Voltage"])
                    x, y = float(row["X location"]), float(row["Y location"])
                except ValueError as error:
                    fail(f"{path} line {reader.line_num} could not be read: {error}")
                if not math.isfinite(voltage):
                    fail(f"{path} line {reader.line_num} has a voltage of {row['Voltage']}")
                drop = 1e3 * (supply - voltage if rail == "VDD" else voltage)
                if worst is None or drop > worst[0]:
                    worst = (drop, f"{row['Instance']} ({x:.1f}, {y:.1f})")
    except (OSError, UnicodeDecodeError, csv.Error, KeyError) as error:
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

    shares = {}
    for entry in args.levels:
        level, _, share = entry.partition("=")
        try:
            share = float(share)
        except ValueError:
            share = math.nan
        if not level or level in shares or not math.isfinite(share) or share < 0:
            fail(f"--levels {entry} gives no level with its own share in percent")
        shares[level] = share
    reports = {}
    for entry in args.signoff:
        level, _, report = entry.partition("=")
        if level not in shares or not report:
            fail(f"--signoff {entry} names no report of a level in --levels")
        reports[level] = report
    lines = [f"Static drop at full load with the specification's macro power, and at {args.scale} times that",
             f"{'level':<10} {'rail':<4} {'mV':>6} {'%':>6} {'x' + str(args.scale) + ' %':>8} {'share':>6} "
             f"{'sign-off %':>10} {'at mW':>7}  worst at"]
    totals = {rail: 0.0 for rail in RAILS}
    failures = []
    for level, share in shares.items():
        signoff = signoff_drops(reports[level]) if level in reports else None
        for rail in RAILS:
            drop, where = worst_drop(f"{args.voltages}/{level}.{rail}.csv", rail, args.supply)
            percent = 100.0 * drop / (1e3 * args.supply)
            scaled = args.scale * percent
            totals[rail] += scaled
            if scaled > share:
                failures.append(f"FAIL ir-table: {level} {rail} drops {scaled:.3f}% at {args.scale} times full load, "
                                f"over its share of {share}%")
            signoff_text = f"{signoff[0][rail]:10.3f} {signoff[1]:7.2f}" if signoff else f"{'not run':>10} {'':>7}"
            lines.append(f"{level:<10} {rail:<4} {drop:6.2f} {percent:6.3f} {scaled:8.3f} {share:6.1f} "
                         f"{signoff_text}  {where}")
    for rail in RAILS:
        lines.append(f"both levels, {rail}: {totals[rail]:.3f}% at {args.scale} times full load (limit {args.limit}%)")
        if totals[rail] > args.limit:
            failures.append(f"FAIL ir-table: {rail} of {' and '.join(shares)} together drops {totals[rail]:.3f}% "
                            f"at {args.scale} times full load, over the limit of {args.limit}%")
    lines += failures
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
