import argparse
import csv
import sys

LOADS = ("full", "quarter", "idle")
GROUPS = ("Clock", "Sequential", "Combinational", "Macro")
# Specification's macro power for IR, in mW for a macro enabled in every clock.
MACRO_MW = {"fakeram_256x128": 2.0, "fakeram_256x64": 1.0, "fakeregfile_64x64": 0.6}
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")


def fail(message):
    print(f"FAIL power-table: {message}")
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path) as file:
            rows = [line for line in file if not line.startswith("#")]
    except OSError as error:
        fail(f"{path} could not be read: {error}")
    table = list(csv.DictReader(rows, delimiter="\t"))
    if not table:
        fail(f"{path} has no rows")
    return table


def read_power(path):
    power = {}
    for row in read_tsv(path):
        try:
            power[(row["load"], row["copy"], row["group"])] = float(row["total_mw"])
        except (KeyError, ValueError):
            fail(f"{path}: unreadable row {row}")
    return power


def group_power(power, load, copy, path):
    values = {}
    for group in GROUPS:
        key = (load, copy, group)
        if key not in power:
            fail(f"{path} has no {group} power of {copy} at the {load} load")
        values[group] = power[key]
    values["Cells"] = values["Clock"] + values["Sequential"] + values["Combinational"]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's own power")
    parser.add_argument("--partition", required=True, help="power of each partition copy")
    parser.add_argument("--enables", required=True, help="folder of LOAD.tsv macro enable rates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance-power", required=True, help="folder for each level's instance power at full load")
    args = parser.parse_args()

    top = read_power(args.top)
    partition = read_power(args.partition)
    lines = ["Power at TT in mW, standard cells by group and macros from Liberty, on each load's dump"]
    lines.append(f"{'level':<12} {'load':<8} {'clock':>7} {'seq':>7} {'comb':>7} {'cells':>7} {'macros':>7} "
                 f"{'spec':>7} {'of full':>8}")
    figures = {}
    for load in LOADS:
        figures[("mfib", load)] = group_power(top, load, "mfib", args.top)
        copies = [group_power(partition, load, bank, args.partition) for bank in BANKS]
        figures[("mfib_bank", load)] = {key: sum(copy[key] for copy in copies) / len(copies) for key in copies[0]}
        figures[("banks", load)] = {key: sum(copy[key] for copy in copies) for key in copies[0]}

    # Macro power at the specification's figures, from each macro's enable rate.
    spec = {}
    rates = {}
    for load in LOADS:
        rows = read_tsv(f"{args.enables}/{load}.tsv")
        head = 0.0
        banks = 0.0
        for row in rows:
            try:
                rate = float(row["rate"])
                master = row["master"]
                instance = row["instance"]
            except (KeyError, ValueError):
                fail(f"{args.enables}/{load}.tsv: unreadable row {row}")
            if master not in MACRO_MW:
                fail(f"{instance} is of an unknown master {master}")
            share = MACRO_MW[master] * rate
            if instance.split(".")[0] in BANKS:
                banks += share
            else:
                head += share
            rates.setdefault(load, {}).setdefault((master, instance.split(".")[0] in BANKS), []).append(rate)
        spec[("mfib", load)] = head
        spec[("mfib_bank", load)] = banks / len(BANKS)
        spec[("banks", load)] = banks

    for level in ("mfib", "mfib_bank", "banks"):
        for load in LOADS:
            values = figures[(level, load)]
            share = 100.0 * values["Cells"] / figures[(level, "full")]["Cells"]
            name = {"mfib": "top", "mfib_bank": "partition", "banks": "4 partitions"}[level]
            lines.append(f"{name:<12} {load:<8} {values['Clock']:7.3f} {values['Sequential']:7.3f} "
                         f"{values['Combinational']:7.3f} {values['Cells']:7.3f} {values['Macro']:7.3f} "
                         f"{spec[(level, load)]:7.3f} {share:7.1f}%")
    cells = {load: figures[("mfib", load)]["Cells"] + figures[("banks", load)]["Cells"] for load in LOADS}
    lines.append("both levels, standard cells: " + ", ".join(
        f"{load} {cells[load]:.3f} mW ({100.0 * cells[load] / cells['full']:.1f}%)" for load in LOADS))
    lines.append("partition = mean of the four copies; spec = macros at the specification's figures and enable rates")

    lines.append("")
    lines.append("Macro enable rates (clocks with a read or write, either port of a two-port macro), mean (range)")
    lines.append(f"{'macro':<20} {'level':<10} {'count':>5} " + " ".join(f"{load:>19}" for load in LOADS))
    for master, in_bank in sorted(rates["full"]):
        cells_text = []
        for load in LOADS:
            values = rates[load].get((master, in_bank), [])
            if not values:
                fail(f"no enable rate of {master} at the {load} load")
            low, high, mean = min(values), max(values), sum(values) / len(values)
            cells_text.append(f"{low:.3f}" if low == high else f"{mean:.3f} ({low:.2f}-{high:.2f})")
        count = len(rates["full"][(master, in_bank)])
        level = "partition" if in_bank else "top"
        lines.append(f"{master:<20} {level:<10} {count:5d} " + " ".join(f"{text:>19}" for text in cells_text))

    # Instance power at full load for the IR drop: each macro at the specification's figure, the
    # partition's macros at the highest rate of the four copies, and each partition copy at its own power.
    bank_rates = {}
    head_power = {}
    for row in read_tsv(f"{args.enables}/full.tsv"):
        copy, _, inner = row["instance"].partition(".")
        watts = MACRO_MW[row["master"]] * float(row["rate"])
        if copy in BANKS:
            bank_rates[inner] = max(bank_rates.get(inner, 0.0), watts)
        else:
            head_power[row["instance"]] = watts
    for bank in BANKS:
        copy_cells = group_power(partition, "full", bank, args.partition)["Cells"]
        copy_macros = sum(MACRO_MW[row["master"]] * float(row["rate"]) for row in read_tsv(f"{args.enables}/full.tsv")
                          if row["instance"].startswith(bank + "."))
        head_power[bank] = copy_cells + copy_macros
    busiest = max(BANKS, key=lambda bank: group_power(partition, "full", bank, args.partition)["Cells"])
    with open(f"{args.instance_power}/mfib_bank.copy", "w") as out:
        out.write(busiest + "\n")
    for level, table in (("mfib", head_power), ("mfib_bank", bank_rates)):
        with open(f"{args.instance_power}/{level}.tsv", "w") as out:
            out.write("instance\tmw\n")
            for name in sorted(table):
                out.write(f"{name}\t{table[name]:.4f}\n")
    total = figures[("mfib", "full")]["Cells"] + sum(value for value in head_power.values())
    lines.append("")
    lines.append(f"full load for IR: top {total:.2f} mW in all, of which partitions "
                 f"{sum(head_power[bank] for bank in BANKS):.2f} mW; partition "
                 f"{group_power(partition, 'full', busiest, args.partition)['Cells'] + sum(bank_rates.values()):.2f} mW as {busiest}, "
                 "the copy of most standard-cell power, with the macros at their highest rate")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
