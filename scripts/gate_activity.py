import re
import sys

SLOTS = 64
GROUP_SIZE = 8
TAIL = 3       # clocks that a slot counts as in use after its last gate enable, for its release
LEAD = 1       # clocks that a group runs ahead of an allocation
HOLDS = (0, 8)
NOTICE = 1     # clocks that a branch runs ahead of its root gate, for the wake

vcd = sys.argv[1]

# SIGNALS
# The slot gates and the partitions' root gates are cell instances in the dump, with their pins.
signals = {}
clock = None
scopes = []
file = open(vcd)
for line in file:
    if line.startswith('$scope'):
        scopes.append(line.split()[2])
    elif line.startswith('$upscope'):
        scopes.pop()
    elif line.startswith('$var'):
        fields = line.split()
        code, name = fields[3], fields[4]
        scope = scopes[-1]
        if name == 'clk' and len(scopes) == 3:
            clock = code
        slot = re.match(r'u_sequencer\.g_slot\[(\d+)\]\.u_slot\.u_(\w+)_icg\.u_cell$', scope)
        if slot and name == 'ENA':
            signals[code] = ('slot', int(slot.group(1)), slot.group(2))
        if scope == 'u_root_icg.u_cell' and name == 'ENA':
            signals[code] = ('root', scopes[-2])
    elif line.startswith('$enddefinitions'):
        break
if clock is None or len(signals) != 5 * SLOTS + 4:
    sys.exit(f'FAIL gate-activity: {len(signals)} gate enables found in {vcd}')

# SAMPLES
# Each rising clock edge takes the enables as they stand just before it.
values = dict.fromkeys(signals, '0')
samples = []
for line in file:
    if line[0] in '01xz':
        code = line[1:].strip()
        if code == clock and line[0] == '1':
            samples.append({signals[code]: value for code, value in values.items()})
        elif code in values:
            values[code] = line[0]
clocks = len(samples)
if clocks == 0:
    sys.exit(f'FAIL gate-activity: no clock edge in {vcd}')

# SLOT GROUPS
in_use = [[False] * clocks for _ in range(SLOTS)]
for slot in range(SLOTS):
    start = last = None
    for clock_index, sample in enumerate(samples + [None]):
        allocated = sample is not None and sample[('slot', slot, 'static')] == '1'
        if (allocated or sample is None) and start is not None:
            for index in range(start, min(clocks, last + TAIL)):
                in_use[slot][index] = True
        if sample is None:
            break
        if allocated:
            start = last = clock_index
        elif any(value == '1' for key, value in sample.items() if key[0] == 'slot' and key[1] == slot):
            last = clock_index
for index in range(clocks):
    for slot in range(SLOTS):
        if samples[index][('slot', slot, 'static')] == '1':
            for lead in range(1, LEAD + 1):
                if index >= lead:
                    in_use[slot][index - lead] = True

groups = SLOTS // GROUP_SIZE
running = sum(any(in_use[slot][index] for slot in range(group * GROUP_SIZE, (group + 1) * GROUP_SIZE))
              for group in range(groups) for index in range(clocks))
mean_in_use = sum(in_use[slot][index] for slot in range(SLOTS) for index in range(clocks)) / clocks
print(f'{clocks} clocks, {mean_in_use:.1f} slots in use, groups of {GROUP_SIZE} run in '
      f'{100.0 * running / (groups * clocks):.1f}% of group clocks')

# PARTITION BRANCHES
banks = sorted(key[1] for key in samples[0] if key[0] == 'root')
for bank in banks:
    root = [sample[('root', bank)] == '1' for sample in samples]
    shares = []
    for hold in HOLDS:
        runs = sum(any(root[max(0, index - hold - 3):index + NOTICE + 1]) for index in range(clocks))
        shares.append(f'hold {hold} {100.0 * runs / clocks:.1f}%')
    print(f'{bank} root gate open {100.0 * sum(root) / clocks:.1f}%, branch runs ' + ', '.join(shares))
