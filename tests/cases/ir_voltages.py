import os
import sys

SUPPLY = 0.7
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# Worst drop in mV at full load of each level and rail, and where it is
GOOD = {
    ("mfib_bank", "VDD"): (1.64, "clock_feed_u_table_g_way_0__u_way_u_icg_u_cell", "CLK", 29.6, 42.4),
    ("mfib_bank", "VSS"): (1.62, "clock_tree_buffer_112", "A", 134.0, 30.8),
    ("mfib", "VDD"): (8.52, "clock_macro_drive26351", "A", 263.1, 59.1),
    ("mfib", "VSS"): (8.75, "clock_macro_drive26350", "A", 263.1, 88.0),
}

# The partition over its 0.4% share on VDD with the sum under 3%, and both levels within shares of
# 1.0% and 2.5% on VSS with the sum over 3%
CASES = {
    "good": {},
    "share": {("mfib_bank", "VDD"): 2.52},
    "sum": {("mfib_bank", "VSS"): 5.04, ("mfib", "VSS"): 13.72},
}


def rows(level, rail, drop):
    worst, instance, terminal, x, y = drop
    lines = [HEADER]
    for step, fraction in enumerate((0.1, 0.4, 1.0, 0.7, 0.25)):
        millivolts = worst * fraction
        voltage = SUPPLY - 1e-3 * millivolts if rail == "VDD" else 1e-3 * millivolts
        name = instance if fraction == 1.0 else f"{level}_cell_{step}"
        pin = terminal if fraction == 1.0 else "Y"
        lines.append(f"{name},{pin},M1,{x + 4.0 * (step - 2):.4f},{y:.4f},{voltage:.6e}")
    return lines


def write(folder, changes):
    os.makedirs(folder, exist_ok=True)
    for (level, rail), drop in GOOD.items():
        if (level, rail) in changes:
            drop = (changes[(level, rail)],) + drop[1:]
        with open(f"{folder}/{level}.{rail}.csv", "w") as file:
            file.write("\n".join(rows(level, rail, drop)) + "\n")


out = sys.argv[1]
for name, changes in CASES.items():
    write(f"{out}/{name}", changes)

# BAD FILES
write(f"{out}/empty", {})
open(f"{out}/empty/mfib.VSS.csv", "w").close()

write(f"{out}/short_line", {})
with open(f"{out}/short_line/mfib_bank.VDD.csv") as file:
    lines = file.read().splitlines()
lines[3] = lines[3].rsplit(",", 1)[0]
with open(f"{out}/short_line/mfib_bank.VDD.csv", "w") as file:
    file.write("\n".join(lines) + "\n")

write(f"{out}/no_rail", {})
os.remove(f"{out}/no_rail/mfib_bank.VSS.csv")
