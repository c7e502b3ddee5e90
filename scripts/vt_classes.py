#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_classes  # noqa: E402
from power_classes import Netlist, clock_network, hold_rows, is_memory, is_register, is_repeater, read_report  # noqa: E402

THRESHOLDS = {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')
MODULES = {'u_requant': 'requantizer', 'u_scheduler': 'scheduler', 'u_regs': 'register file'}
ORDER = ['clock tree', 'hold buffers, memory inputs', 'hold buffers, scan inputs', 'hold buffers, functional',
         'scan', 'memory inputs', 'requantizer', 'scheduler', 'register file', 'other logic', 'spares and ties']


def fail(message):
    print(f'vt classes: {message}', file=sys.stderr)
    sys.exit(1)


# The netlist and report readers are shared with the power split, so their errors are
# given under this script's name.
power_classes.fail = fail


def threshold(master):
    match = re.fullmatch(r'\w+_ASAP7_75t_(SL|L|R)', master)
    return THRESHOLDS[match[1]] if match else None


def read_leakage(paths):
    """Leakage in W of every cell at the corner of the Liberty files, from the group
    without a condition, or else the mean of the conditional groups."""
    leakage = {}
    corners = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        unit = None
        cell = None
        depth = cell_depth = 0
        group = None
        plain = []
        conditional = []
        with opener(path, 'rt') as library:
            for line in library:
                if cell is None:
                    setting = re.match(r'\s*leakage_power_unit\s*:\s*"?(\d+)\s*(\w+)"?', line)
                    if setting:
                        unit = float(setting[1]) * {'W': 1.0, 'mW': 1e-3, 'uW': 1e-6, 'nW': 1e-9, 'pW': 1e-12}[setting[2]]
                    setting = re.match(r'\s*nom_(temperature|voltage)\s*:\s*([\d.+-]+)', line)
                    if setting:
                        corners.add((setting[1], float(setting[2])))
                opened = re.match(r'\s*cell\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
                if opened:
                    cell, cell_depth = opened[1], depth
                    plain, conditional = [], []
                elif cell and re.match(r'\s*leakage_power\s*\(\s*\)\s*\{', line):
                    group = {'value': 0.0, 'when': False, 'depth': depth}
                elif cell and group is None:
                    attribute = re.match(r'\s*cell_leakage_power\s*:\s*([\d.eE+-]+)', line)
                    if attribute:
                        plain.append(float(attribute[1]))
                elif group is not None:
                    attribute = re.match(r'\s*(value|when)\s*:\s*"?([^";]*)', line)
                    if attribute and attribute[1] == 'value':
                        group['value'] = float(attribute[2])
                    elif attribute:
                        group['when'] = True
                depth += line.count('{') - line.count('}')
                if group is not None and depth <= group['depth']:
                    (conditional if group['when'] else plain).append(group['value'])
                    group = None
                if cell and depth <= cell_depth:
                    if unit is None:
                        fail(f'no leakage unit before cell {cell} in {path}')
                    if plain:
                        leakage[cell] = sum(plain) * unit
                    elif conditional:
                        leakage[cell] = sum(conditional) / len(conditional) * unit
                    else:
                        leakage[cell] = 0.0
                    cell = None
    if not leakage:
        fail('no cell in the Liberty files')
    temperatures = {value for kind, value in corners if kind == 'temperature'}
    voltages = {value for kind, value in corners if kind == 'voltage'}
    if len(temperatures) != 1 or len(voltages) != 1:
        fail(f'the Liberty files mix corners: {sorted(temperatures)} C, {sorted(voltages)} V')
    return leakage, temperatures.pop(), voltages.pop()


def read_components(path):
    components = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = re.match(r'\s*COMPONENTS\s+\d+', line) is not None
                continue
            if re.match(r'\s*END\s+COMPONENTS', line):
                break
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
            if match:
                components[match[1].replace('\\', '')] = match[2]
    if not components:
        fail(f'no components in {path}')
    return components


def module_of(name):
    return re.split(r'[.\[]', name, 1)[0]


def endpoint_classes(netlist):
    """Classes of the endpoints that each cell's outputs reach through logic: the module
    of a register or clock gate, a memory input, a scan input or a port."""
    reach = {}

    def load_class(name, pin):
        if not name:
            return {'port'}
        master = netlist.cells[name][0]
        if is_memory(master):
            return {'memory'}
        if is_register(master) or master.startswith('ICG'):
            return {'scan'} if pin == 'SI' else {module_of(name)}
        return None

    for start in netlist.cells:
        if start in reach:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            outputs = [net for pin, nets in netlist.cells[name][1].items() if pin in power_classes.OUTPUT_PINS for net in nets]
            loads = [load for net in outputs for load in netlist.loads.get(net, [])]
            if expanded:
                found = set()
                for load, pin in loads:
                    fixed = load_class(load, pin)
                    found |= fixed if fixed is not None else reach[load]
                reach[name] = found
                open_cells.discard(name)
                continue
            open_cells.add(name)
            stack.append((name, True))
            for load, pin in loads:
                if load_class(load, pin) is None and load not in reach:
                    if load in open_cells:
                        fail(f'combinational loop through {load}')
                    stack.append((load, False))
    return reach


def scan_repeaters(netlist):
    """Repeaters that drive only the scan path into a scan input or lockup latch."""
    found = set()
    for name, (master, pins) in netlist.cells.items():
        pin = 'D' if master.startswith(('DLL', 'DHL')) and 'lockup' in name else 'SI'
        if not is_register(master) or pin not in pins:
            continue
        net = netlist.net(name, pin)
        while len(netlist.loads.get(net, [])) == 1 and net in netlist.driver:
            driver = netlist.driver[net][0]
            if not is_repeater(netlist.cells[driver][0]):
                break
            found.add(driver)
            net = netlist.net(driver, 'A')
    return found


def classify(netlist):
    above, below, gates = clock_network(netlist, ['core_clk', 'cfg_clk'])
    clock = above | below | gates
    hold = {row[0]: row[2] for row in hold_rows(netlist)}
    hold_names = {'memory_input': 'memory inputs', 'scan_input': 'scan inputs', 'functional': 'functional'}
    scan = scan_repeaters(netlist)
    reach = endpoint_classes(netlist)
    kind = {}
    for name, (master, _) in netlist.cells.items():
        if is_memory(master):
            continue
        if name.startswith('spare_') or master.startswith(('TIEHI', 'TIELO')):
            kind[name] = 'spares and ties'
        elif name in clock:
            kind[name] = 'clock tree'
        elif name in hold:
            kind[name] = 'hold buffers, ' + hold_names[hold[name]]
        elif name in scan or 'lockup' in name:
            kind[name] = 'scan'
        elif is_register(master):
            kind[name] = MODULES.get(module_of(name), 'other logic')
        else:
            # A gate takes the class of the endpoints that it reaches, a memory pin first
            # since those paths end at the macros' setup. Scan inputs and ports join a
            # functional class without changing it.
            ends = reach[name]
            functional = ends - {'scan', 'port'}
            if 'memory' in ends:
                kind[name] = 'memory inputs'
            elif not functional and ends == {'scan'}:
                kind[name] = 'scan'
            elif len(functional) == 1:
                kind[name] = MODULES.get(functional.pop(), 'other logic')
            else:
                kind[name] = 'other logic'
    return kind


def main():
    parser = argparse.ArgumentParser(prog='vt_classes.py')
    parser.add_argument('netlist')
    parser.add_argument('def_file')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--report', help='instance power report at the corner of the Liberty files')
    arguments = parser.parse_args()

    if os.path.getsize(arguments.netlist) == 0:
        fail(f'{arguments.netlist} is empty')
    netlist = Netlist(arguments.netlist)
    if not netlist.cells:
        fail(f'no cells in {arguments.netlist}')
    leakage, temperature, voltage = read_leakage(arguments.liberty)

    # masters
    for name, (master, _) in sorted(netlist.cells.items()):
        if is_memory(master):
            continue
        if master not in leakage:
            fail(f'unknown master {master} of {name}: not in the Liberty files')
        if threshold(master) is None:
            fail(f'unknown master {master} of {name}: no threshold voltage in its name')

    # netlist against the layout
    components = read_components(arguments.def_file)
    for name, (master, _) in sorted(netlist.cells.items()):
        if name not in components:
            fail(f'{name} of the netlist is not placed in {arguments.def_file}')
        if components[name] != master:
            fail(f'{name} is a {master} in the netlist and a {components[name]} in {arguments.def_file}')
    physical = collections.Counter()
    for name, master in components.items():
        if name in netlist.cells:
            continue
        if not master.startswith(PHYSICAL):
            fail(f'{name} ({master}) of {arguments.def_file} is not in the netlist')
        if threshold(master) is None:
            fail(f'unknown master {master} of {name}: no threshold voltage in its name')
        physical[next(prefix for prefix in PHYSICAL if master.startswith(prefix)), threshold(master)] += 1

    kind = classify(netlist)
    vt = {name: threshold(netlist.cells[name][0]) for name in kind}
    report = None
    if arguments.report:
        report = read_report(arguments.report)
        missing = sorted(set(kind) - set(report))
        if missing:
            fail(f'{len(missing)} standard cells of the netlist are not in {arguments.report}, such as {missing[0]}')
        unknown = sorted(set(report) - set(netlist.cells))
        if unknown:
            fail(f'{len(unknown)} instances of {arguments.report} are not in the netlist, such as {unknown[0]}')

    count = collections.Counter((kind[name], vt[name]) for name in kind)
    library = collections.Counter()
    analysis = collections.Counter()
    for name in kind:
        library[kind[name], vt[name]] += leakage[netlist.cells[name][0]]
        if report:
            analysis[kind[name], vt[name]] += report[name][2]

    # the same cells at one threshold each, for the cost of a swap
    alike = collections.Counter()
    for name in kind:
        stem = netlist.cells[name][0].rsplit('_', 1)[0]
        for suffix, label in THRESHOLDS.items():
            variant = f'{stem}_{suffix}'
            if variant not in leakage:
                fail(f'no {label} version {variant} of {netlist.cells[name][0]} in the Liberty files')
            alike[label] += leakage[variant]

    def line(text):
        print(f'vt classes: {text}')

    labels = list(THRESHOLDS.values())
    total = len(kind)
    by_vt = {label: sum(count[group, label] for group in ORDER) for label in labels}
    line(f'{total} standard cells in {arguments.netlist}: ' +
         ', '.join(f'{by_vt[label]} {label} ({100 * by_vt[label] / total:.1f}%)' for label in labels))
    line(f'{"class":28s} {"SLVT":>6s} {"LVT":>6s} {"RVT":>6s} {"cells":>6s}')
    for group in ORDER:
        cells = [count[group, label] for label in labels]
        line(f'{group:28s} ' + ' '.join(f'{number:6d}' for number in cells) + f' {sum(cells):6d}')
    if sum(count.values()) != total or set(group for group, _ in count) - set(ORDER):
        fail('the classes do not add up to the standard cells')

    tables = [(f'leakage of the Liberty files at {temperature:g} C and {voltage:g} V', library)]
    if report:
        tables.append((f'leakage in {arguments.report}', analysis))
    for title, figures in tables:
        line(f'{title}, in uW:')
        line(f'{"class":28s} {"SLVT":>8s} {"LVT":>8s} {"RVT":>8s} {"all":>8s}')
        for group in ORDER:
            row = [figures[group, label] * 1e6 for label in labels]
            line(f'{group:28s} ' + ' '.join(f'{figure:8.2f}' for figure in row) + f' {sum(row):8.2f}')
        sums = [sum(figures[group, label] for group in ORDER) * 1e6 for label in labels]
        line(f'{"all classes":28s} ' + ' '.join(f'{figure:8.2f}' for figure in sums) + f' {sum(sums):8.2f}')
    for label in labels:
        if by_vt[label]:
            leaked = sum(library[group, label] for group in ORDER)
            line(f'{label}: {by_vt[label]} cells leak {leaked * 1e3:.4f} mW in the Liberty files, '
                 f'{leaked / by_vt[label] * 1e9:.2f} nW a cell')
    line('the same cells all at one threshold in the Liberty files: ' +
         ', '.join(f'{label} {alike[label] * 1e3:.4f} mW' for label in labels) +
         f'; SLVT leaks {alike["SLVT"] / alike["LVT"]:.1f} times LVT and {alike["SLVT"] / alike["RVT"]:.1f} times RVT')
    line('placed cells not in the netlist, which have no Liberty view: ' +
         (', '.join(f'{number} {kind_name} {label}' for (kind_name, label), number in sorted(physical.items())) or 'none'))


if __name__ == '__main__':
    main()
