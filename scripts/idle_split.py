"""Splits the idle standard-cell power by what the clock gates cut off.

usage: python3 idle_split.py NETLIST INSTANCE_REPORT

NETLIST is the flat netlist and INSTANCE_REPORT the per-instance power report of the idle
window that scripts/idle_power.tcl writes. Each flip-flop and clock buffer is traced back
through buffers and inverters to a clock gate (gated) or to a port (ungated). The report
gives cells and power for each class and, for ungated flip-flops, for each top-level
instance. Exits 1 when a line of the report cannot be read or a traced cell has no power.
"""
import collections
import re
import sys

netlist, report = sys.argv[1:3]
text = open(netlist).read()
start = text.index(');', text.index('module gmp')) + 2
cells = {}
driver = {}
for cell, name, conns in re.findall(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text[start:], re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', conns)}
    name = name.replace('\\', '')
    cells[name] = (cell, pins)
    for pin in ('Y', 'GCLK', 'Q', 'QN'):
        if pin in pins:
            driver[pins[pin]] = name

power = {}
for line in open(report):
    fields = line.split()
    if len(fields) == 5 and re.fullmatch(r'[0-9.e+-]+', fields[3]):
        power[fields[4].replace('\\', '')] = float(fields[3])
    elif fields and fields[0] not in ('Internal', 'Power') and not fields[0].startswith('-'):
        sys.exit(f'idle split: unread line: {line.rstrip()}')
if not power:
    sys.exit('idle split: no instance power in ' + report)


def root(net):
    while net in driver:
        cell, pins = cells[driver[net]]
        if cell.startswith('ICG'):
            return 'gated'
        if cell.startswith(('BUF', 'INV', 'HB')) and 'A' in pins:
            net = pins['A']
            continue
        return 'other'
    return 'ungated'


count = collections.Counter()
watts = collections.Counter()
by_module = collections.Counter()
by_module_count = collections.Counter()
for name, (cell, pins) in cells.items():
    if cell.startswith(('DFF', 'SDF')) and 'CLK' in pins:
        kind = 'flip-flops, ' + root(pins['CLK'])
        if kind.endswith('ungated'):
            module = name.split('.')[0]
            by_module[module] += power.get(name, 0.0)
            by_module_count[module] += 1
    elif cell.startswith('ICG'):
        kind = 'clock gates'
    elif cell.startswith('BUF') and ('clkbuf' in name or 'clock' in name) and 'A' in pins:
        kind = 'clock buffers, ' + root(pins['A'])
    elif cell.startswith('fake'):
        continue
    else:
        kind = 'other cells'
    if name not in power:
        sys.exit(f'idle split: no power for {name}')
    count[kind] += 1
    watts[kind] += power[name]

total = sum(watts.values())
print(f'idle split: {total * 1e3:.3f} mW of standard cells at idle')
for kind in sorted(watts, key=lambda k: -watts[k]):
    print(f'idle split: {kind:28s} {count[kind]:6d} cells {watts[kind] * 1e3:8.3f} mW')
for module in sorted(by_module, key=lambda m: -by_module[m]):
    print(f'idle split: ungated in {module:20s} {by_module_count[module]:6d} flip-flops {by_module[module] * 1e3:8.3f} mW')
