"""Splits the standard-cell power of full load and of idle by the clock tree's parts.

usage: python3 tree_power.py NETLIST FULL_REPORT IDLE_REPORT HOLD_BUFFERS

NETLIST is the flat netlist, FULL_REPORT and IDLE_REPORT the per-instance power reports of
the two windows that scripts/idle_power.tcl writes at one corner, and HOLD_BUFFERS the
hold-buffer table of the layout's census (scripts/scan_links.tcl), whose class column sorts
the hold buffers. The clock network is traced forward from the clock ports through
buffers, inverters and clock gates: its buffers and inverters ahead of any gate are the tree
above the gates, those behind one the tree below them. Hold buffers go by their census
class, registers and clock gates by themselves, every other standard cell is the rest, and the memories are a line of their own.
Exits 1 on a line of a report that it cannot read, on a cell without power in either
report, on a hold buffer of the table that the netlist lacks, and on a netlist without
clock gates.
"""
import collections
import csv
import re
import sys

CLOCK_PORTS = ('core_clk', 'cfg_clk')


def fail(message):
    sys.exit(f'tree power: {message}')


if len(sys.argv) != 5:
    fail('usage: tree_power.py NETLIST FULL_REPORT IDLE_REPORT HOLD_BUFFERS')
netlist, full_report, idle_report, hold_table = sys.argv[1:5]

text = open(netlist).read()
start = text.index(');', text.index('module gmp')) + 2
cells = {}
loads = collections.defaultdict(list)
for cell, name, conns in re.findall(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text[start:], re.S):
    pins = {pin: net.strip().lstrip('\\').strip() for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', conns)}
    name = name.replace('\\', '')
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin not in ('Y', 'GCLK', 'Q', 'QN'):
            loads[net].append((name, pin))
if not cells:
    fail(f'no cells in {netlist}')


def read_power(path):
    power = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r'[0-9.e+-]+', fields[3]):
            power[fields[4].replace('\\', '')] = float(fields[3])
        elif fields and fields[0] not in ('Internal', 'Power') and not fields[0].startswith('-'):
            fail(f'unread line in {path}: {line.rstrip()}')
    if not power:
        fail(f'no instance power in {path}')
    return power


full = read_power(full_report)
idle = read_power(idle_report)

hold_class = {}
with open(hold_table) as table:
    for row in csv.DictReader(table, delimiter='\t'):
        hold_class[row['name']] = row['class']
if not hold_class:
    fail(f'no hold buffers in {hold_table}')
missing = [name for name in hold_class if name not in cells]
if missing:
    fail(f'{len(missing)} hold buffers of the table are not in the netlist, such as {missing[0]}')

# the clock network, forward from the ports
kind = {}
frontier = [(port, False) for port in CLOCK_PORTS]
while frontier:
    net, gated = frontier.pop()
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if cell.startswith('ICG') and pin == 'CLK':
            kind[name] = 'clock gates'
            frontier.append((pins['GCLK'], True))
        elif cell.startswith(('BUF', 'INV', 'HB')) and pin == 'A' and name not in hold_class:
            kind[name] = 'clock tree below the gates' if gated else 'clock tree above the gates'
            frontier.append((pins['Y'], gated))
if 'clock gates' not in kind.values():
    fail('no clock gate on the clock network')

count = collections.Counter()
watts = {'full': collections.Counter(), 'idle': collections.Counter()}
for name, (cell, pins) in cells.items():
    if cell.startswith('fake'):
        group = 'memories'
    elif name in kind:
        group = kind[name]
    elif name in hold_class:
        group = f'hold buffers, {hold_class[name]}'
    elif cell.startswith(('DFF', 'SDF', 'DLL', 'DHL')):
        group = 'registers'
    else:
        group = 'rest'
    for window, power in (('full', full), ('idle', idle)):
        if name not in power:
            fail(f'no {window} power for {name}')
        watts[window][group] += power[name]
    count[group] += 1

order = ['clock tree above the gates', 'clock gates', 'clock tree below the gates', 'registers'] + \
        sorted(group for group in count if group.startswith('hold buffers')) + ['rest', 'memories']
total_full = sum(watts['full'].values())
total_idle = sum(watts['idle'].values())
print(f'tree power: {"part":34s} {"cells":>7s} {"full_mW":>9s} {"idle_mW":>9s}')
for group in order:
    if group in count:
        print(f'tree power: {group:34s} {count[group]:7d} {watts["full"][group] * 1e3:9.3f} '
              f'{watts["idle"][group] * 1e3:9.3f}')
print(f'tree power: {"all":34s} {sum(count.values()):7d} {total_full * 1e3:9.3f} {total_idle * 1e3:9.3f}')
cells_full = total_full - watts['full']['memories']
cells_idle = total_idle - watts['idle']['memories']
print(f'tree power: {"standard cells":34s} {sum(count.values()) - count["memories"]:7d} {cells_full * 1e3:9.3f} '
      f'{cells_idle * 1e3:9.3f}')
