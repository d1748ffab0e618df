import collections
import re
import sys

LOADS = ('idle', 'quarter', 'full')

report_dir = sys.argv[1]

# CLOCK NETWORK
cells = {}
children = collections.defaultdict(list)
for line in open(f'{report_dir}/clock_network.txt'):
    name, master, kind, parent = line.split()
    cells[name] = (master, kind, parent)
    children[parent].append(name)
if not cells:
    sys.exit('FAIL clock-power: empty clock network')


def partition(name):
    match = re.match(r'u_bank(\d)/', name)
    return match.group(1) if match else None


def in_slot(name):
    return name.startswith('u_sequencer.g_slot')


def gated(name):
    parent = cells[name][2]
    while parent != '-':
        if cells[parent][1] == 'gate':
            return True
        parent = cells[parent][2]
    return False


# Sink kinds below an ungated buffer, stopping at the first gate.
below_memo = {}


def below(name):
    if name in below_memo:
        return below_memo[name]
    master, kind, parent = cells[name]
    kinds = set()
    if kind != 'buffer':
        kinds.add('partition' if partition(name) else 'slot' if in_slot(name) else 'head')
    if kind != 'gate':
        for child in children.get(name, []):
            kinds |= below(child)
    below_memo[name] = kinds
    return kinds


def group(name):
    master, kind, parent = cells[name]
    if master.startswith('fake'):
        return None
    if partition(name):
        return 'partitions, behind gates' if gated(name) else 'partitions, tree and flops above gates'
    if gated(name):
        return 'head, behind gates'
    if kind == 'gate':
        return 'sequencer slot gates' if in_slot(name) else 'other head gates'
    if kind == 'sink':
        return 'head ungated flops'
    if name.startswith('clock_trunk_'):
        return 'trunk stages'
    if name.startswith('clock_bank_pad'):
        return 'pads in front of partition pins'
    if re.match(r'clock_(tap|register_pad)', name):
        return 'band taps with their pads'
    kinds = below(name)
    if kinds == {'slot'}:
        return 'head tree above slot gates only'
    if 'slot' in kinds:
        return 'head tree shared with slot gates'
    return 'head tree above other gates'


# POWER
clock_group = {name.replace('\\', ''): group(name) for name in cells}
counts = collections.Counter()
power = collections.defaultdict(lambda: collections.defaultdict(float))
for load in LOADS:
    for line in open(f'{report_dir}/instance_power_{load}.txt'):
        name, master, internal, switching, leakage = line.split()
        name = name.replace('\\', '')
        if master.startswith('fake'):
            continue
        if name in clock_group:
            key = clock_group[name]
        else:
            key = 'partitions, logic' if partition(name) else 'head, logic'
        if load == LOADS[0]:
            counts[key] += 1
        power[key][load] += 1e3 * (float(internal) + float(switching) + float(leakage))

print(f'{"group":45} {"cells":>7} ' + ' '.join(f'{load:>8}' for load in LOADS))
for key in sorted(power, key=lambda key: -power[key]['idle']):
    print(f'{key:45} {counts[key]:7d} ' + ' '.join(f'{power[key][load]:8.3f}' for load in LOADS))
totals = [sum(power[key][load] for key in power) for load in LOADS]
print(f'{"standard cells":45} {sum(counts.values()):7d} ' + ' '.join(f'{total:8.3f}' for total in totals))
