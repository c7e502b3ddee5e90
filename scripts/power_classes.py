#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys
import time

OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out', 'rdata_out'}
SCAN_INPUT = 'SI'
HOLD_CLASSES = {'scan_input': 'scan inputs', 'memory_input': 'memory inputs', 'functional': 'functional',
                'mixed': 'mixed endpoints', 'none': 'no endpoint'}
TOGGLE_BINS = [(0.0, 'none'), (0.05, 'up to 0.05'), (0.2, 'up to 0.2'), (float('inf'), 'above 0.2')]


def fail(message):
    print(f'power classes: {message}', file=sys.stderr)
    sys.exit(1)


def is_buffer(master):
    return master.startswith(('BUF', 'HB'))


def is_inverter(master):
    return master.startswith(('INV', 'CKINV'))


def is_repeater(master):
    return is_buffer(master) or is_inverter(master)


def is_register(master):
    return master.startswith(('SDF', 'DFF', 'DLL', 'DHL'))


def is_memory(master):
    return master.startswith('fake')


def bits(declaration, name):
    match = re.fullmatch(r'\[(\d+):(\d+)\]', declaration)
    if not match:
        return [name]
    high, low = int(match[1]), int(match[2])
    step = 1 if high >= low else -1
    return [f'{name}[{index}]' for index in range(high, low - step, -step)]


def split_nets(value):
    value = value.strip()
    if value.startswith('{'):
        if not value.endswith('}'):
            fail(f'unread connection {value}')
        return [net.strip().lstrip('\\') for net in value[1:-1].split(',') if net.strip()]
    return [value.lstrip('\\')] if value else []


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header = re.search(r'\bmodule\s+(\w+)\s*\(', text)
        if not header:
            fail(f'no module in {path}')
        start = text.index(');', header.end()) + 2
        end = text.rindex('endmodule')
        self.cells = {}
        self.ports = {}
        self.assigns = {}
        for statement in text[start:end].split(';'):
            statement = ' '.join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ('input', 'output', 'inout'):
                match = re.fullmatch(r'(\w+)\s*(\[\d+:\d+\])?\s*(\S+)', statement)
                if not match:
                    fail(f'unread declaration: {statement}')
                for bit in bits(match[2] or '', match[3]):
                    self.ports[bit] = match[1]
            elif keyword == 'wire':
                if not re.fullmatch(r'wire\s*(\[\d+:\d+\])?\s*\S+', statement):
                    fail(f'unread declaration: {statement}')
            elif keyword == 'assign':
                match = re.fullmatch(r'assign (\S+) = (\S+)', statement)
                if not match:
                    fail(f'unread assign: {statement}')
                self.assigns[match[1]] = match[2]
            else:
                match = re.fullmatch(r'(\w+) (\\\S+|\w+) ?\((.*)\)', statement)
                if not match:
                    fail(f'unread statement: {statement[:120]}')
                master, name, body = match[1], match[2].lstrip('\\'), match[3]
                pins = {}
                rest = re.sub(r'\.(\w+)\s*\(([^()]*)\)', lambda pin: pins.__setitem__(pin[1], pin[2]) or '', body)
                if rest.replace(',', '').strip():
                    fail(f'unread connection of {name}: {rest.strip()[:80]}')
                if name in self.cells:
                    fail(f'instance {name} appears twice')
                self.cells[name] = (master, {pin: split_nets(value) for pin, value in pins.items()})

        # connectivity, with an assigned port as a load of its source
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            fail(f'net {net} has two drivers')
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for target, source in self.assigns.items():
            self.loads[source].append(('', target))

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def output(self, name):
        master, pins = self.cells[name]
        for pin in ('QN', 'Q', 'Y', 'GCLK'):
            if pin in pins and len(pins[pin]) == 1:
                return pins[pin][0]
        return None


# toggle table

def vcd_toggles(path, scope, nets):
    """Value changes of each net in the scope, the first value not counted, and the
    window in ps."""
    scope_path = scope.split('.')
    stack = []
    ids = {}
    vectors = {}
    unit = None
    with open(path, 'rb') as vcd:
        header = []
        for line in vcd:
            header.append(line)
            if line.startswith(b'$enddefinitions'):
                break
        text = b''.join(header).decode()
        match = re.search(r'\$timescale\s+(\d+)\s*(\w+)\s+\$end', text)
        if not match:
            fail(f'no timescale in {path}')
        unit = int(match[1]) * {'s': 1e12, 'ms': 1e9, 'us': 1e6, 'ns': 1e3, 'ps': 1.0, 'fs': 1e-3}[match[2]]
        for token in re.finditer(r'\$(scope|upscope|var)\b(.*?)\$end', text, re.S):
            kind, fields = token[1], token[2].split()
            if kind == 'scope':
                stack.append(fields[1])
            elif kind == 'upscope':
                stack.pop()
            elif stack == scope_path:
                width, code, name = int(fields[1]), fields[2], fields[3]
                if width == 1:
                    ids.setdefault(name, code)
                else:
                    declared = bits(fields[4], name) if len(fields) > 4 else [name]
                    if len(declared) != width:
                        fail(f'vector {name} of width {width} in {path}')
                    vectors[code] = declared
        if not ids:
            fail(f'no signal in scope {scope} of {path}')
        wanted = {}
        for net in nets:
            if net in ids:
                wanted[net] = ids[net]
            elif not any(net in declared for declared in vectors.values()):
                fail(f'net {net} is not in scope {scope} of {path}')

        # Every scalar change is one token of value and code, so the changes are counted per
        # chunk at C speed once the vector lines are cut out, whose code tokens could read as
        # the change of a scalar. Vectors are followed bit by bit, since only ports are vectors.
        counts = collections.Counter()
        vector_values = {}
        vector_changes = collections.Counter()
        first = last = None
        remainder = b''
        while remainder is not None:
            data = vcd.read(1 << 26)
            if data:
                chunk = remainder + data
                cut = chunk.rfind(b'\n') + 1
                chunk, remainder = chunk[:cut], chunk[cut:]
            else:
                chunk, remainder = remainder + b'\n', None
            for stamp in re.finditer(rb'^#(\d+)', chunk, re.M):
                if first is None:
                    first = int(stamp[1])
                last = int(stamp[1])
            for value, code in re.findall(rb'^b([01xzXZ]+) (\S+)', chunk, re.M):
                code = code.decode()
                if code not in vectors:
                    continue
                width = len(vectors[code])
                value = value.decode()
                value = value.rjust(width, '0' if value[0] in '01' else value[0])
                previous = vector_values.get(code)
                if previous is not None:
                    for index, (old, new) in enumerate(zip(previous, value)):
                        if old != new:
                            vector_changes[vectors[code][index]] += 1
                vector_values[code] = value
            counts.update(re.sub(rb'^[bBrR].*\n', b'', chunk, flags=re.M).split())
    if first is None or last <= first:
        fail(f'no time window in {path}')

    toggles = {}
    for net in nets:
        if net in wanted:
            code = wanted[net].encode()
            changes = sum(counts[value + code] for value in (b'0', b'1', b'x', b'z', b'X', b'Z'))
            if changes == 0:
                fail(f'net {net} has no value in {path}')
            toggles[net] = changes - 1
        else:
            toggles[net] = vector_changes[net]
    return toggles, (last - first) * unit


def write_toggles(arguments):
    began = time.time()
    netlist = Netlist(arguments.netlist)
    rows = []
    unconnected = 0
    for name, (master, _) in sorted(netlist.cells.items()):
        if is_register(master):
            net = netlist.output(name)
            if net is None and name.startswith('spare_'):
                unconnected += 1
                continue
            if net is None:
                fail(f'register {name} has no single output')
            rows.append((name, 'register', net))
    for port, direction in sorted(netlist.ports.items()):
        if direction == 'input':
            rows.append((port, 'port', port))
    for name in sorted(netlist.cells):
        if name.startswith('hold'):
            rows.append((name, 'hold', netlist.net(name, 'Y')))
    nets = sorted({net for _, _, net in rows} | {arguments.clock})
    toggles, window_ps = vcd_toggles(arguments.vcd, arguments.scope, nets)
    cycles = window_ps / arguments.period_ps

    # the clock port must change twice a cycle, or the window or period is wrong
    if abs(toggles[arguments.clock] - 2 * cycles) > 2:
        fail(f'{arguments.clock} changed {toggles[arguments.clock]} times in {cycles:.1f} cycles')

    # a register changes at most once a cycle of the fastest clock
    fast = [name for name, kind, net in rows if kind == 'register' and toggles[net] > cycles + 1]
    if fast:
        fail(f'{len(fast)} registers change more than once a cycle, such as {fast[0]}')

    print('name\tkind\tnet\ttransitions\tper_cycle')
    for name, kind, net in rows:
        print(f'{name}\t{kind}\t{net}\t{toggles[net]}\t{toggles[net] / cycles:.6f}')
    print(f'power classes: {len(rows)} toggle rows over {cycles:.2f} cycles of {arguments.period_ps:g} ps '
          f'({unconnected} unused spare registers left out) in {time.time() - began:.0f} s', file=sys.stderr)


# hold buffer table

def forward_loads(netlist, net):
    """First loads past buffers and inverters, with a port as ('', port)."""
    found = [('', net)] if netlist.ports.get(net) == 'output' else []
    for name, pin in netlist.loads.get(net, []):
        if name and is_repeater(netlist.cells[name][0]) and pin == 'A':
            found.extend(forward_loads(netlist, netlist.net(name, 'Y')))
        else:
            found.append((name, pin))
    return found


def launch_point(netlist, net):
    """Register or input port that drives the net through buffers and inverters, else '-'."""
    while True:
        if net in netlist.ports and netlist.ports[net] == 'input':
            return net
        if net not in netlist.driver:
            return '-'
        name, pin = netlist.driver[net]
        master = netlist.cells[name][0]
        if is_register(master):
            return name
        if not is_repeater(master):
            return '-'
        net = netlist.net(name, 'A')


def endpoint_class(netlist, endpoints):
    # A memory pin anywhere makes a memory input, since the macros need the largest hold
    # margins. Scan inputs alone make a scan input, and any other mix is functional.
    masters = [netlist.cells[name][0] if name else '' for name, _ in endpoints]
    if any(is_memory(master) for master in masters):
        return 'memory_input'
    if endpoints and all(is_register(master) and pin == SCAN_INPUT for master, (_, pin) in zip(masters, endpoints)):
        return 'scan_input'
    return 'functional'


def hold_rows(netlist):
    rows = []
    for name, (master, _) in sorted(netlist.cells.items()):
        if not name.startswith('hold'):
            continue
        if not is_buffer(master):
            fail(f'hold cell {name} is a {master}')
        endpoints = forward_loads(netlist, netlist.net(name, 'Y'))
        launch = launch_point(netlist, netlist.net(name, 'A'))
        names = ','.join(f'{cell}/{pin}' if cell else pin for cell, pin in endpoints)
        rows.append((name, master, endpoint_class(netlist, endpoints), names, launch))
    return rows


def write_hold_table(arguments):
    netlist = Netlist(arguments.netlist)
    print('name\tcell\tendpoint_class\tendpoints\tlaunch_flop')
    for row in hold_rows(netlist):
        print('\t'.join(row))


# readers of the kit and the layout

def read_liberty(paths):
    """Pin direction and capacitance in fF of every cell, and the nominal voltage."""
    pins = {}
    voltages = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        unit = 1.0
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with opener(path, 'rt') as library:
            for line in library:
                group = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
                if group and group[1] == 'cell':
                    cell, cell_depth = group[2], depth
                    pins.setdefault(cell, {})
                elif group and cell and not pin:
                    pin, pin_depth = group[2], depth
                    pins[cell].setdefault(pin, {'direction': None, 'capacitance': 0.0})
                elif pin and depth == pin_depth + 1:
                    attribute = re.match(r'\s*(direction|capacitance)\s*:\s*([\w.+-]+)', line)
                    if attribute and attribute[1] == 'direction':
                        pins[cell][pin]['direction'] = attribute[2]
                    elif attribute:
                        pins[cell][pin]['capacitance'] = float(attribute[2]) * unit
                elif not cell:
                    setting = re.match(r'\s*(nom_voltage\s*:|capacitive_load_unit\s*\()\s*([\d.]+)\s*,?\s*(\w*)', line)
                    if setting and setting[1].startswith('nom'):
                        voltages.add(float(setting[2]))
                    elif setting:
                        unit = float(setting[2]) * {'ff': 1.0, 'pf': 1e3}[setting[3].lower()]
                depth += line.count('{') - line.count('}')
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    if len(voltages) != 1:
        fail(f'the Liberty files give nominal voltages {sorted(voltages)}')
    return pins, voltages.pop()


class Parasitics:
    """Wire capacitance in fF of every net of a SPEF, and the RC tree of the nets asked for,
    with coupling capacitance taken to ground as the power analysis takes it."""

    def __init__(self, path, wanted):
        self.total = {}
        self.trees = {}
        names = {}
        unit = 1.0
        net = None
        section = None
        with open(path) as spef:
            for line in spef:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == '*C_UNIT':
                    unit = float(fields[1]) * {'PF': 1e3, 'FF': 1.0}[fields[2].upper()]
                elif key == '*NAME_MAP':
                    section = 'names'
                elif key == '*D_NET':
                    name = self.unescape(names.get(fields[1], fields[1]))
                    self.total[name] = float(fields[2]) * unit
                    net = None
                    if name in wanted:
                        net = {'name': name, 'pins': [], 'caps': collections.Counter(), 'edges': []}
                        self.trees[name] = net
                    section = '*D_NET'
                elif key == '*END':
                    net = section = None
                elif key in ('*CONN', '*CAP', '*RES'):
                    section = key
                elif section == 'names':
                    if key.startswith('*') and len(fields) == 2:
                        names[key] = fields[1]
                    else:
                        section = None
                elif net is None:
                    continue
                elif section == '*CONN' and key in ('*I', '*P'):
                    drives = fields[2] == ('O' if key == '*I' else 'I')
                    net['pins'].append((self.node(fields[1], names), drives))
                elif section == '*CAP' and len(fields) == 3:
                    net['caps'][self.node(fields[1], names)] += float(fields[2]) * unit
                elif section == '*CAP' and len(fields) == 4:
                    # the node of the other net never joins this tree
                    for token in fields[1:3]:
                        net['caps'][self.node(token, names)] += float(fields[3]) * unit
                elif section == '*RES' and len(fields) == 4:
                    net['edges'].append((self.node(fields[1], names), self.node(fields[2], names)))
                else:
                    fail(f'unread SPEF line in {net["name"]}: {line.strip()}')
        missing = set(wanted) - set(self.total)
        if missing:
            fail(f'{len(missing)} nets missing from {path}, such as {sorted(missing)[0]}')

    @staticmethod
    def unescape(name):
        return name.replace('\\', '')

    def node(self, token, names):
        head, _, tail = token.partition(':')
        head = self.unescape(names.get(head, head))
        return f'{head}:{tail}' if tail else head

    def exclusive(self, net_name, sink):
        """Wire capacitance that only the sink's branch of the net carries."""
        net = self.trees[net_name]
        drivers = [node for node, drives in net['pins'] if drives]
        sinks = {node for node, drives in net['pins'] if not drives}
        if sink not in sinks:
            fail(f'{sink} is not a load of {net_name} in the SPEF')
        neighbours = collections.defaultdict(list)
        for one, other in net['edges']:
            neighbours[one].append(other)
            neighbours[other].append(one)
        if not drivers:
            return 0.0
        order = [drivers[0]]
        parent = {drivers[0]: None}
        for node in order:
            for other in neighbours[node]:
                if other not in parent:
                    parent[other] = node
                    order.append(other)
        below = collections.defaultdict(set)
        for node in reversed(order):
            if node in sinks:
                below[node].add(node)
            if parent[node] is not None:
                below[parent[node]] |= below[node]
        return sum(net['caps'][node] for node in order if below[node] == {sink})


def routed_lengths(path):
    """Routed length in um of every net of a DEF, vias and patches not counted."""
    lengths = collections.Counter()
    scale = None
    net = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if scale is None:
                units = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if units:
                    scale = float(units[1])
                continue
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            start = re.match(r'\s*- (\S+)', line)
            if start:
                net = start[1].replace('\\', '')
                lengths[net] += 0.0
            wire = re.match(r'\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \S+ (.*)', line)
            if not wire:
                continue
            previous = None
            for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', re.sub(r'RECT\s*\([^)]*\)', '', wire[1])):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
                lengths[net] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                previous = point
    if scale is None or not lengths:
        fail(f'no routed nets in {path}')
    return lengths


# class split

def read_report(path):
    power = {}
    with open(path) as report:
        lines = report.read().splitlines()
    header = [['Internal', 'Switching', 'Leakage', 'Total'], ['Power', 'Power', 'Power', 'Power', '(Watts)']]
    if len(lines) < 3 or [line.split() for line in lines[:2]] != header or set(lines[2].strip()) != {'-'}:
        fail(f'{path} does not begin with the header of an instance power report')
    for line in lines[3:]:
        fields = line.split()
        try:
            figures = [float(field) for field in fields[:4]]
        except ValueError:
            figures = []
        if len(fields) != 5 or len(figures) != 4:
            fail(f'unread line of {path}: {line.strip()}')
        name = fields[4].replace('\\', '')
        if name in power:
            fail(f'{name} appears twice in {path}')
        power[name] = figures
    return power


def read_table(path, columns):
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if not set(columns) <= set(header):
            fail(f'{path} has columns {header}, expected {columns}')
        rows = []
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                fail(f'unread line {number} of {path}: {line.strip()}')
            rows.append(dict(zip(header, fields)))
    return rows


def read_hold_table(path, netlist):
    """Hold buffers from this script's table or from the scan link census, whose class can
    also be mixed and whose launch column names the register."""
    with open(path) as table:
        census = 'launch_kind' in table.readline().rstrip('\n').split('\t')
    columns = ['name', 'cell', 'class', 'launch'] if census else ['name', 'cell', 'endpoint_class', 'launch_flop']
    hold = {}
    for row in read_table(path, columns):
        name = row['name']
        row = {'cell': row['cell'], 'class': row[columns[2]], 'launch': row[columns[3]]}
        if name not in netlist.cells:
            fail(f'hold buffer {name} is not in the netlist')
        if row['cell'] != netlist.cells[name][0]:
            fail(f'hold buffer {name} is a {netlist.cells[name][0]}, not a {row["cell"]}')
        if row['class'] not in HOLD_CLASSES:
            fail(f'hold buffer {name} has endpoint class {row["class"]}')
        hold[name] = row
    untabled = sorted(name for name in netlist.cells if name.startswith('hold') and name not in hold)
    if untabled:
        fail(f'{len(untabled)} hold buffers are not in {path}, such as {untabled[0]}')
    return hold


def clock_network(netlist, ports):
    above, below, gates = set(), set(), set()
    pending = [(port, above) for port in ports]
    while pending:
        net, side = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            master = netlist.cells[name][0] if name else ''
            if name and is_repeater(master) and pin == 'A' and name not in side:
                side.add(name)
                pending.append((netlist.net(name, 'Y'), side))
            elif master.startswith('ICG') and pin == 'CLK' and name not in gates:
                gates.add(name)
                pending.append((netlist.net(name, 'GCLK'), below))
    return above, below, gates


def scan_links(netlist):
    """Each scan input with the last net on its way back that has other loads too, and the
    load of that net where the scan input's own branch begins."""
    links = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        pin = 'D' if master.startswith(('DLL', 'DHL')) and 'lockup' in name else SCAN_INPUT
        if not is_register(master) or pin not in pins or name.startswith('spare_'):
            continue
        sink = (name, pin)
        net = netlist.net(name, pin)
        repeaters = 0
        while len(netlist.loads.get(net, [])) == 1 and net in netlist.driver:
            driver = netlist.driver[net][0]
            if not is_repeater(netlist.cells[driver][0]):
                break
            repeaters += 1
            sink = (driver, 'A')
            net = netlist.net(driver, 'A')
        links.append({'capture': name, 'net': net, 'sink': sink, 'repeaters': repeaters,
                      'launch': launch_point(netlist, net)})
    return links


def cell_class(name, master, hold, clock):
    above, below, gates = clock
    if name.startswith('spare_') or master.startswith(('TIEHI', 'TIELO')):
        return 'spares and ties'
    if name in hold:
        return 'hold buffers, ' + HOLD_CLASSES[hold[name]['class']]
    if name in gates:
        return 'clock gates'
    if name in above:
        return 'clock tree above the gates'
    if name in below:
        return 'clock tree below the gates'
    if is_register(master):
        return 'flip-flops'
    return 'rest'


def toggle_bin(rate):
    return next(label for limit, label in TOGGLE_BINS if rate <= limit)


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def split_power(arguments):
    netlist = Netlist(arguments.netlist)
    power = read_report(arguments.report)
    missing = sorted(set(netlist.cells) - set(power))
    if missing:
        fail(f'{len(missing)} instances of the netlist have no power figure, such as {missing[0]}')
    unknown = sorted(set(power) - set(netlist.cells))
    if unknown:
        fail(f'{len(unknown)} instances of the report are not in the netlist, such as {unknown[0]}')
    cells = {name: master for name, (master, _) in netlist.cells.items() if not is_memory(master)}
    total = sum(power[name][3] for name in cells)
    period = arguments.period_ps * 1e-12

    # kit
    pins, voltage = read_liberty(arguments.liberty)
    for name, (master, connections) in netlist.cells.items():
        if master not in pins:
            fail(f'no Liberty cell {master} for {name}')
        for pin in connections:
            direction = pins[master].get(pin, {}).get('direction')
            if direction is None or (direction == 'output') != (pin in OUTPUT_PINS):
                fail(f'pin {pin} of {master} is an {direction} in the Liberty files')

    def pin_cap(name, pin):
        return pins[netlist.cells[name][0]][pin]['capacitance'] if name else 0.0

    # toggle table and hold buffers
    rates = {}
    transitions = {}
    for row in read_table(arguments.toggles, ['name', 'kind', 'net', 'transitions', 'per_cycle']):
        rates[row['name']] = float(row['per_cycle'])
        transitions[row['name']] = int(row['transitions'])
    registers = [name for name, master in cells.items() if is_register(master) and netlist.output(name)]
    absent = [name for name in registers if name not in rates]
    if absent:
        fail(f'{len(absent)} registers have no toggle rate, such as {absent[0]}')
    hold = read_hold_table(arguments.hold_table, netlist)

    # classes
    clock = clock_network(netlist, arguments.clock_ports)
    kind = {name: cell_class(name, master, hold, clock) for name, master in cells.items()}
    watts = collections.Counter()
    count = collections.Counter()
    for name, group in kind.items():
        watts[group] += power[name][3]
        count[group] += 1

    # scan-input wire
    # A link's branch begins at the load where its path to the scan input leaves the last
    # net that has other loads too, which is the launching register's output net for a
    # link without repeaters. The branch takes the wire below which no other load lies in
    # the RC tree, and the pin at its start. Its switching power is the driver's switching
    # figure times the branch's share of the net's load (wire and pins), and it is moved out
    # of the driver's class into the scan-input wire. The nets past that load have one load
    # each and stay with the hold buffers or repeaters that drive them.
    links = scan_links(netlist)
    hold_nets = {netlist.net(name, 'Y') for name in hold}
    parasitics = Parasitics(arguments.spef, {link['net'] for link in links} |
                            {netlist.output(name) for name in registers} | hold_nets)

    def net_load(net):
        return parasitics.total[net] + sum(pin_cap(name, pin) for name, pin in netlist.loads.get(net, []))

    moved = collections.Counter()
    even = 0.0
    link_rows = []
    for link in links:
        net = link['net']
        if net not in netlist.driver:
            continue
        driver = netlist.driver[net][0]
        if sum(pin in OUTPUT_PINS for pin in netlist.cells[driver][1]) != 1:
            fail(f'branch net {net} is driven by {driver}, which has more than one output')
        branch = parasitics.exclusive(net, ':'.join(link['sink'])) + pin_cap(*link['sink'])
        figure = branch / net_load(net) * power[driver][1]
        moved[kind[driver]] += figure
        even += power[driver][1] / len(netlist.loads[net])
        link_rows.append((link, driver, branch, net_load(net), figure))
    for group, figure in moved.items():
        watts[group] -= figure
    watts['scan-input wire'] = sum(moved.values())

    # toggle table against the analysis
    # A register's switching figure is half its output load times the square of the supply
    # times its transition rate, so their ratio checks the table against the activity that
    # the analysis read from the same VCD.
    ratios = []
    for name in registers:
        net = netlist.output(name)
        if rates[name] > 0 and net in parasitics.total:
            ratios.append(power[name][1] / (0.5 * net_load(net) * 1e-15 * voltage ** 2 * rates[name] / period))
    if not ratios:
        fail('no register switches in the toggle table')

    # scan-input hold buffers by launch toggle rate
    bins = collections.defaultdict(lambda: [0, 0.0, 0.0])
    compared = differing = 0
    for name, row in hold.items():
        if row['class'] != 'scan_input':
            continue
        launch = row['launch']
        label = toggle_bin(rates[launch]) if launch in rates else 'launch not traced'
        bins[label][0] += 1
        bins[label][1] += power[name][3]
        bins[label][2] += rates.get(launch, 0.0)
        if name in transitions and launch in transitions:
            compared += 1
            differing += transitions[name] != transitions[launch]

    # energy per transition of a hold buffer
    # Each buffer's power over its transition rate gives its energy, taken for the buffers
    # whose load lies within 10% of the median load.
    samples = []
    for name, row in hold.items():
        rate = rates.get(row['launch'], 0.0)
        if row['class'] == 'scan_input' and row['cell'] == arguments.buffer_cell and rate > 0:
            internal, switching = power[name][0], power[name][1]
            samples.append((net_load(netlist.net(name, 'Y')), internal * period / rate, switching * period / rate))
    if not samples:
        fail(f'no {arguments.buffer_cell} hold buffer on a scan input switches')
    typical = median(sample[0] for sample in samples)
    near = [sample for sample in samples if abs(sample[0] - typical) <= 0.1 * typical]

    # energy per transition of the wire
    lengths = routed_lengths(arguments.def_file)
    routed = [net for net, length in lengths.items() if length > 0 and net in parasitics.total]
    all_cap = sum(parasitics.total[net] for net in routed)
    all_length = sum(lengths[net] for net in routed)
    scan_nets = [netlist.net(name, 'Y') for name, row in hold.items() if row['class'] == 'scan_input']
    scan_nets = [net for net in scan_nets if lengths.get(net, 0) > 0]
    scan_cap = sum(parasitics.total[net] for net in scan_nets)
    scan_length = sum(lengths[net] for net in scan_nets)

    # report
    def line(text):
        print(f'power classes: {text}')

    order = ['hold buffers, ' + label for label in HOLD_CLASSES.values()] + [
        'scan-input wire', 'clock tree above the gates', 'clock gates', 'clock tree below the gates',
        'spares and ties', 'flip-flops', 'rest']
    if set(watts) - set(order):
        fail(f'class {sorted(set(watts) - set(order))[0]} has no place in the report')
    line(f'{total * 1e3:.3f} mW of standard cells at full load in {len(cells)} cells')
    for group in order:
        if group not in watts and group.startswith('hold buffers') and group != 'hold buffers, scan inputs':
            continue
        number = f'{len(link_rows):6d} links' if group == 'scan-input wire' else f'{count[group]:6d} cells'
        line(f'{group:30s} {number} {watts[group] * 1e3:8.4f} mW {100 * watts[group] / total:5.1f}%')
        if group == 'hold buffers, scan inputs':
            for label in [label for _, label in TOGGLE_BINS] + ['launch not traced']:
                if label in bins:
                    number, figure, rate_sum = bins[label]
                    line(f'  launch toggles {label:13s} {number:6d} cells {figure * 1e3:8.4f} mW, '
                         f'mean {rate_sum / number:.4f} per cycle')
    added = sum(watts.values())
    line(f'classes add up to {added * 1e3:.3f} mW')

    line(f'{compared - differing} of {compared} scan-input hold buffers switch exactly as their launching register')
    for group in sorted(moved):
        line(f'scan-input wire taken out of {group}: {moved[group] * 1e3:.4f} mW')
    line(f'scan-input wire with every shared net split evenly between its loads instead: {even * 1e3:.4f} mW')
    line(f'{len(links)} scan links, {sum(1 for row in link_rows if row[0]["repeaters"] == 0)} without repeaters')
    ratios.sort()
    line(f'register switching against the toggle table, median ratio {median(ratios):.4f} '
         f'(10% {ratios[len(ratios) // 10]:.4f}, 90% {ratios[9 * len(ratios) // 10]:.4f}) over {len(ratios)} registers')
    internal = median(sample[1] for sample in near)
    switching = median(sample[2] for sample in near)
    line(f'{arguments.buffer_cell} on a scan input at its median load of {typical:.3f} fF: '
         f'{(internal + switching) * 1e15:.3f} fJ per transition ({internal * 1e15:.3f} internal, '
         f'{switching * 1e15:.3f} switching) over {len(near)} of {len(samples)} switching buffers')
    line(f'wire of every routed net: {all_cap / all_length:.4f} fF/um over {all_length:.0f} um, '
         f'{0.5 * all_cap / all_length * voltage ** 2 * 1e3:.1f} aJ per um per transition at {voltage:g} V')
    if scan_length:
        line(f'wire driven by scan-input hold buffers: {scan_cap / scan_length:.4f} fF/um over {scan_length:.0f} um, '
             f'{0.5 * scan_cap / scan_length * voltage ** 2 * 1e3:.1f} aJ per um per transition')

    # scan wire of the links table
    if arguments.links:
        captures = {link['capture'] for link in links}
        wire = switched = 0.0
        rows = read_table(arguments.links, ['launch', 'capture', 'wire_um'])
        for row in rows:
            if row['capture'] not in captures:
                fail(f'link to {row["capture"]} in {arguments.links} is not a scan input of the netlist')
            if row['launch'] not in rates:
                fail(f'link from {row["launch"]} in {arguments.links} has no toggle rate')
            wire += float(row['wire_um'])
            switched += float(row['wire_um']) * rates[row['launch']]
        energy = 0.5 * all_cap / all_length * voltage ** 2 * 1e-15
        line(f'{len(rows)} links of {arguments.links} with {wire:.0f} um of scan wire at a mean launch toggle rate '
             f'of {switched / wire:.4f} per cycle: {energy * switched / period * 1e3:.4f} mW at the wire energy above, '
             f'{energy * switched / wire / period * 1e9:.3f} uW per mm')

    if arguments.links_out:
        with open(arguments.links_out, 'w') as table:
            table.write('capture\tlaunch\trepeaters\tbranch_net\tdriver\tbranch_ff\tnet_ff\tbranch_w\n')
            for link, driver, branch, load, figure in link_rows:
                table.write(f'{link["capture"]}\t{link["launch"]}\t{link["repeaters"]}\t{link["net"]}\t{driver}\t'
                            f'{branch:.4f}\t{load:.4f}\t{figure:.6e}\n')

    # the classes must give the total
    if abs(added - total) > 1e-9:
        fail(f'classes add up to {added * 1e3:.6f} mW, not {total * 1e3:.6f} mW')
    if arguments.log:
        logged = re.search(r'^full load: standard cells ([\d.]+) mW', open(arguments.log).read(), re.M)
        if not logged:
            fail(f'no full-load figure in {arguments.log}')
        if abs(float(logged[1]) - total * 1e3) > 0.0005 + 1e-6:
            fail(f'instances add up to {total * 1e3:.4f} mW, the log gives {logged[1]} mW')


def main():
    parser = argparse.ArgumentParser(prog='power_classes.py')
    commands = parser.add_subparsers(dest='command', required=True)

    toggles = commands.add_parser('toggles')
    toggles.add_argument('netlist')
    toggles.add_argument('vcd')
    toggles.add_argument('--scope', default='gmp_power_tb.bench.dut')
    toggles.add_argument('--clock', default='core_clk')
    toggles.add_argument('--period-ns', type=float, required=True)
    toggles.set_defaults(run=write_toggles)

    hold = commands.add_parser('hold-table')
    hold.add_argument('netlist')
    hold.set_defaults(run=write_hold_table)

    split = commands.add_parser('split')
    split.add_argument('netlist')
    split.add_argument('report')
    split.add_argument('hold_table')
    split.add_argument('toggles')
    split.add_argument('--spef', required=True)
    split.add_argument('--def', dest='def_file', required=True)
    split.add_argument('--liberty', nargs='+', required=True)
    split.add_argument('--log')
    split.add_argument('--links')
    split.add_argument('--links-out')
    split.add_argument('--clock-ports', nargs='+', default=['core_clk', 'cfg_clk'])
    split.add_argument('--buffer-cell', default='BUFx2_ASAP7_75t_R')
    split.add_argument('--period-ns', type=float, required=True)
    split.set_defaults(run=split_power)

    arguments = parser.parse_args()
    if 'period_ns' in arguments:
        arguments.period_ps = arguments.period_ns * 1e3
    arguments.run(arguments)


if __name__ == '__main__':
    main()
